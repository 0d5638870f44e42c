Main's third layout
===================

Main's second layout (:doc:`main-layout-2`) and every release before it
lay the top's supply ring as 7 um rails 2 um apart on TopMetal2 along the
north and south edges. The kit's rule TM2.bR asks 5 um beside a TopMetal2
line wider than 5 um over a parallel run of more than 50 um, so each edge
broke it over the whole die width (``ldpc_top:drc:rule/TM2.bR``, two
markers, centred at 2,367.84, 12.68 um and 2,367.84, 2,357.38 um). The
kit's deck, run here on its TopMetal2 table alone, marks a line beside a
wide one only where that line is itself no wider than 5 um, and the
sign-off's drc passed the layout. This record
gives the mend, a first run that stopped, and the final run.

Own deck
--------

The top's sign-off runs ``signoff/decks/topmetal2_wide_space.drc`` (item
``own/topmetal2_wide_space``), which checks wide TopMetal2 against wide and
against every line. ``make wide-space-bad-input`` shows it marking exactly
the two bad pairs of ``tests/cases/topmetal2_wide_space.py`` and none of
the three good ones; the kit's TopMetal2 table marks none of those pairs,
and marks a 4 um line 2 um beside a 7 um one. On a GDS of the TopMetal2
wires of 03cc870's floorplan (below), with the ring's rails drawn back at
the second layout's coordinates, the own deck marks two edge pairs centred
on the two points above:

.. code-block:: text

   edge-pair: (6.577,11.68;4729.103,11.68)|(4724.52,13.68;11.16,13.68)
   edge-pair: (11.16,2356.38;4724.52,2356.38)|(4729.103,2358.38;6.577,2358.38)

The deck was not run on the second layout's own GDS, which is gone.

First run: rails 5 um apart
---------------------------

At 03cc870 the rails were 5 um apart and the ring band grew from 20 to
25 um, with the straps' offsets held to the die's origin. pdngen on a test
die put the straps where they were. ``make signoff`` of 03cc870 on a fresh
clone with an empty build folder built the core and signed it off (SIGNOFF
PASS, figures as in :doc:`main-layout-2`), and the top's tree stage
stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: cts.tcl, 90 GRT-0116

The stop is in an incremental global route of the clock match
(``flow/scripts/clock_delay.tcl``); the full route before it ends without
overflow. The band took a row from the north and south margins, and the
placement changed with it. A full route of the same state, reporting each
extra iteration, lists in its last report only ``_1375_``, from a gate
north of ``u_in_buf`` to a wire buffer south of it, across the memory's
column at x = 2,325.6 um, which has no vertical capacity; the incremental
route's own overflow is not reported by the router.

Mend
----

At 8d93961 the band, the rows and the straps' offsets are again those of
the second layout. The ring's TopMetal2 rails are 5 um wide (not wider than
the rule's 5 um) and 2 um apart, 6 um from the rows, so that the outer
rail's edge and the TopMetal1 straps and rails that reach it lie 4.68 um
inside the die, as before. TopMetal1's rails stay 7 um. The taps are 60 by
5 um. On 8d93961's floorplan the own deck reads no marker, and pdngen gives
the same four via warnings as before.

Final run
---------

``make signoff`` of 8d93961 ran in one invocation on the clone of the first
run, its top's build removed and the core's kept (core inputs equal): core
repaired 03:53 UTC (the core's repair and stream run again), core sign-off
04:13, top GDS 05:31, top sign-off 05:54. The core's figures equal the
first run's, and the top's timing, cells and clocks equal the second
layout's figure for figure; only the ring's drop moved.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ldpc_core``
     - ``ldpc_top``
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed); ``own/topmetal2_wide_space`` passes
   * - setup, hold (ns)
     - +0.363, +0.0305
     - +0.318, +0.0126 (``shift``, fast); ``func`` hold +0.050
   * - worst data slew, slow (ns)
     - within 0.75
     - 0.653 (``wire7545/A``)
   * - port skew, clock skew (ns)
     - 0.254, 0.574
     - 0.391, 0.529
   * - mean port-register arrival, slow, typical, fast (ns)
     -
     - ``clk`` 3.090, 1.967, 1.339; ``ring_clk`` 3.524, 2.213, 1.500
   * - clock network, total power (mW)
     - 6.76, 54.80
     - 2.66, 226.43
   * - static IR drop
     - 0.028%
     - 0.707% on VSS (8.48 mV at ``u_core1``), 0.618% on VDD; second
       layout 0.624% and 0.565%
   * - placed cells, cell area (um2)
     - 34,379, 601,229
     - 9,116, 159,694

The drop rises by about 1 mV with the narrower rails, since the current of
the taps enters the spine's TopMetal1 straps through the rails' via arrays,
now 5 um deep instead of 7. The top's 1.0% share is then reached at about
77 mW a core.

Own checks on this run's netlists pass: scan flush of every chain (21,789
flip-flops in the top's chains of 2,178 and 2,179), four-state
runs, clock figures, BIST with and without injected memory faults, and
every kit cell in both GDS files; ``make power`` gives a peak of 344.70 mW.
Flat timing of both netlists passes (8 of 8 reports), as does flat clock
(``clk`` 2.974 to 3.612 ns, 0.639 ns skew at the slow corner), both as on
the second layout:

.. code-block:: text

   corner  mode     setup all  hold top_to_core  hold core_to_top  hold all
   slow    func     0.012      0.561             0.981             0.067
   fast    func     2.582      0.150             0.404             0.019
   fast    shift    14.097     0.150             0.404             0.013
   FLAT TIMING PASS (8 of 8 reports)

The run ended at 06:31 UTC with both verdicts SIGNOFF PASS. The own deck,
run alone on the final top GDS, also reads no marker.

``runs/top-layout-main-4.png`` is this run's top.
