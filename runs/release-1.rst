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
     - CORE_END
     - CORE_MIN
   * - hand-off views (of the clone, before the top's sign-off)
     - 04:32
     - 04:39
     - 7
   * - own checks: assertions, four-state, scan flush, clocks, BIST with and without faults, power
     - 04:39
     - CHECKS_END
     - CHECKS_MIN
   * - top: sign-off (6 threads)
     - TOP_START
     - TOP_END
     - TOP_MIN
   * - flat timing and clock
     - FLAT_START
     - FLAT_END
     - FLAT_MIN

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
