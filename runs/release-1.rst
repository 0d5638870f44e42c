==================================================
Release 1.0: make signoff from a clean checkout
==================================================

Each attempt is ``make signoff`` on a fresh clone with an empty build
folder: both levels from RTL to GDS, the core's repair, both sign-off runs in
full, the hand-off views and every own check. The flow runs on 8 threads,
each sign-off on 6. The first two attempts stopped on faults that the flow's
changes had brought in, and each fix landed before the next attempt.

Attempt 1 (d3817c9)
===================

The core's global placement stopped in its repair::

   [ERROR RSZ-0169] Max cap for driver u_post_lo/u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_256x64_c2_bm_bist is unreasonably small 0.000pF.

The flow had just been moved to the Liberty files that sign-off reads. The
platform's copies of the 256x64 and 512x64 memory views differ from the
kit's only in one line, a max_capacitance written in farads (``"6.4e-14"``
where the kit has ``0.064``). The flow now reads the platform's cell views
and the kit's memory views, whose tables are the same.

Attempt 2 (f51966d)
===================

The core was built and repaired in 66 minutes, and its sign-off failed one
item::

   FAIL  electrical   33 of 37 items passed, 482 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_chk_hi/u_macro/A_BIST_ADDR[2] 0.597 ns (at most 0.5952)

The pin is driven by an ``sg13g2_buf_1`` wire buffer over 228 um. The flow's
repair reads the nominal SPEF at both corners and saw 0.544 ns; sign-off
extracts the slow corner at 1.12 times the nominal capacitance. The repair
on the routed database now swaps a small buffer that drives a memory input
past 85% of the limit for ``sg13g2_buf_4`` (5b00612). Run on this attempt's
routed core, it swapped that one buffer::

   [INFO FLW-0962] 1 buffers at memory inputs swapped for sg13g2_buf_4

The top's flow did not start: it inherited the parallel job server of the
sign-off stage, and the flow's makefile asked for a stage's constraint copy
before the stage had run::

   make[3]: *** No rule to make target '.../ldpc_top/base/2_1_floorplan.sdc', needed by '.../ldpc_top/base/2_floorplan.sdc'.

The flow and the own checks now run with ``-j1`` inside that stage
(41a2575).

Attempt 3 (41a2575)
===================

The core was built and repaired again in 74 minutes; its repair swapped the
one wire buffer as above. The core's sign-off stage then ended at once::

   SIGNOFF ERROR: .../signoff/ldpc_core holds files that signoff did not write; give another --out

A sign-off process of attempt 2, which the stop of that attempt had missed,
was still running on the same output path and had written into the new
build folder. It was stopped, its folder removed, and the remaining stages
were run by their own targets in the order of ``make signoff``: the core's
sign-off beside ``make -j1 top-gds``, then ``make signoff-checks`` beside the
top's sign-off, and ``make flat`` last.

.. list-table:: Stages of attempt 3, wall time
   :header-rows: 1

   * - stage
     - started
     - ended
     - minutes
   * - core: synthesis to repaired GDS (8 threads)
     - 02:50
     - 04:04
     - 74
   * - top: views, synthesis to GDS (8 threads)
     - 04:05
     - 04:32
     - 27
   * - core: sign-off (6 threads)
     - 04:05
     - 05:01
     - 56
   * - hand-off views (of the clone, before the top's sign-off)
     - 04:32
     - 04:39
     - 7
   * - own checks: assertions, four-state, scan flush, clocks, BIST with and without faults, power
     - 04:39
     - 05:43
     - 64
   * - top: sign-off (6 threads)
     - 05:01
     - 05:35
     - 34
   * - flat timing and clock
     - 05:35
     - 05:50
     - 15

Flow
----

The core's repair added 64 hold buffers and swapped the one wire buffer at
``u_chk_hi``'s memory input; detailed routing ended with no violation. Fill
took 69,375 cells in the core (199,007 before) and 17,325 at the top
(823,392 before)::

   [INFO FLW-0961] rows trimmed to the stretches that hold cells: 78.6 of 830.2 mm kept
   [INFO DPL-0001] Placed 17325 filler instances.
   [INFO FLW-0960] renamed 7 nets that had the name of an instance
   [INFO ANT-0002] Found 0 net violations.

The top's flow read -0.02 ns at the end of its run, on ``scan_en`` into
``u_core2`` at the functional period: the flow leaves ``scan_en`` free so
that shift paths get hold repair, and sign-off holds it constant in every
mode but ``shift``, whose period is 40 ns.

Layout
------

.. image:: top-layout.png

``ldpc_top`` of attempt 3: the four cores, the spine with its two memories,
and the rows kept only where the top's cells stand. ``core-layout.png``
shows the repaired core and ``top-final-all.png`` the flow's own picture of
the top, both of the same run (``scripts/layout_picture.py`` and the flow's
final report).

Sign-off
--------

Both runs in full, lock included, with ``--record``::

   SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``ldpc_core``
     - ``ldpc_top``
   * - setup slack, slow
     - +0.338 ns
     - +0.644 ns
   * - hold slack, fast
     - +0.016 ns
     - +0.037 ns
   * - port registers from the mean arrival
     - 0.140 ns
     - 0.116 ns
   * - clock slew, typical
     - 68.9 ps
     - 37.5 ps
   * - power, workload, typical
     - 67.22 mW
     - 279.2 mW
   * - static IR drop
     - 0.040% (VDD, 0.48 mV)
     - 0.244% (VDD, 2.93 mV at ``u_core2``), 0.200% (VSS)
   * - DRC, kit deck with extra rules
     - clean, 56 min
     - clean, 34 min
   * - LVS, antenna, electrical
     - clean
     - clean
   * - coverage, lines and branches
     - 98.9%, 98.4%
     - 98.9%, 98.4%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - placed cells, cell area
     - 38,075, 666,270 um2
     - 8,605, 145,110 um2

Against the first full pass, the top's drop fell from 0.764% to 0.244%
(taps on four sides), its setup slack rose from +0.302 to +0.644 ns (the
core's timing model without the clock port's driving cell), and the core's
hold slack fell from +0.023 to +0.016 ns (cell Liberty as sign-off reads it).

Own checks
----------

On the final netlists of this run: RTL assertions (8 core runs, 12 top
runs), four-state reset of RTL and netlists, scan flush (core: ten chains of
519 or 520; top: ten of 2,174), BIST on the netlists (5,129 cycles) and with
injected faults (each faulty memory alone fails), the core's clock, flat
timing and clock, and the power peak all pass::

   FLAT TIMING PASS (8 of 8 reports)
   FLAT CLOCK PASS (8 of 8 reports)
   peak: workload, 395.22 mW, 1.093 times the bist

Flat boundary setup +0.863 ns (core to core, slow) and hold +0.219 ns (core
to top, fast); all paths +0.343 ns and +0.006 ns. ``clk`` flat from the
corner pin 2.847 to 3.307 ns, skew 0.460 ns. Hold buffers 2.55% of the top's
cell area and 1.29% of the core's. After the run, ``make handoff`` built the
views again from the top's sign-off extraction and read them back
(``HANDOFF VIEWS READ BACK``); ``doc/clock_ports.inc`` and
``doc/pin_table.inc`` are written from them.

CI (``.ci/run``) on a fresh clone at a443271 with no home folder ended with
exit 0 in 19 min 34 s.
