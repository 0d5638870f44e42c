====
Runs
====

Each row is one flow run that decided something, with its record beside this
file. Timing is the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns
of setup uncertainty, from placement parasitics and ideal clocks until the
clock tree is built. Area is the standard cells and SRAMs placed in the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - area (um2)
     - commit
   * - :doc:`core-first-synthesis`
     - ``ldpc_core``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 852,104
     - d273a44
   * - :doc:`core-place-1` (first)
     - ``ldpc_core``
     - detailed placement
     - -0.27
     - -8.76
     - -0.67
     - not routed
     - not routed
     - 960,446
     - d273a44, flow without setup repair
   * - :doc:`core-place-1` (second)
     - ``ldpc_core``
     - detailed placement
     - -1.21
     - -364.51
     - -0.67
     - not routed
     - not routed
     - 972,648
     - 8684fb0, flow without setup repair
   * - :doc:`core-place-2`
     - ``ldpc_core``
     - detailed placement
     - -0.09
     - -1.72
     - -0.66
     - not routed
     - not routed
     - 972,800
     - 8684fb0, flow with setup repair
   * - :doc:`core-cts-1`
     - ``ldpc_core``
     - clock tree and repair
     - -0.04
     - -0.10
     - +0.02
     - not routed
     - not routed
     - 1,038,467
     - 8684fb0, flow with setup repair
   * - :doc:`core-grt-1`
     - ``ldpc_core``
     - global route
     - -0.05
     - -0.45
     - no violation
     - 0
     - not routed
     - 1,052,699
     - 8684fb0, flow with setup repair
   * - :doc:`core-place-3`
     - ``ldpc_core``
     - global route
     - -0.03
     - -0.05
     - no violation
     - 0
     - not routed
     - 1,046,666
     - c502dc0, flow with setup repair and scan port buffers
   * - :doc:`top-place-1` (first)
     - ``ldpc_top``
     - detailed placement
     - +0.11
     - 0.00
     - -0.76
     - not routed
     - not routed
     - 312,838
     - c502dc0, top flow uncommitted, slice left to the placer
   * - :doc:`top-place-1` (second)
     - ``ldpc_top``
     - detailed placement
     - -0.09
     - -0.09
     - -0.76
     - not routed
     - not routed
     - 312,969
     - c502dc0, top flow uncommitted, slice at the east edge
   * - :doc:`top-place-1` (third)
     - ``ldpc_top``
     - detailed placement
     - +0.01
     - 0.00
     - -0.70
     - not routed
     - not routed
     - 326,943
     - c502dc0, top flow uncommitted, scan flip-flops, slice and its buffers at the east edge
   * - :doc:`top-place-1` (fourth)
     - ``ldpc_top``
     - detailed placement
     - -0.04
     - -0.04
     - -0.70
     - not routed
     - not routed
     - 326,894
     - c502dc0, top flow uncommitted, as the third with the ``m_axis_tready`` buffer moved
   * - :doc:`top-place-1` (fifth)
     - ``ldpc_top``
     - detailed placement
     - +0.01
     - 0.00
     - -0.71
     - not routed
     - not routed
     - 326,737
     - c502dc0, top flow uncommitted, as the fourth with the ``m_axis`` pins on the channel
   * - :doc:`core-gds-1`
     - ``ldpc_core``
     - GDS, sign-off timing and layout
     - +0.313
     - 0.00
     - -0.071
     - 0
     - 0 (router), DRC deck not run
     - 1,046,677 (674,186 of cells)
     - c502dc0, flow with setup repair and scan port buffers
   * - :doc:`core-gds-2`
     - ``ldpc_core``
     - GDS, sign-off stopped during DRC
     - +0.466
     - 0.00
     - -0.028 (fast corner)
     - 0
     - 0 (router)
     - 1,042,591
     - b60973f, flow of c502dc0 with the SRAM clocks on the register tree (hooks uncommitted)
   * - :doc:`top-cts-1` (first tree)
     - ``ldpc_top``
     - clock tree (test session)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - fcf36d2, top flow uncommitted, one root for all top sinks, a buffer every 100 um
   * - :doc:`top-cts-1` (slice branch)
     - ``ldpc_top``
     - clock tree and repair
     - -0.18
     - -0.82
     - +0.05 (-3.21 in ``shift``)
     - not routed
     - not routed
     - not measured
     - fcf36d2, top flow uncommitted, slice branch, delay cells at the roots
   * - :doc:`top-cts-1` (shift repair)
     - ``ldpc_top``
     - clock tree and repair
     - -0.60
     - -2.54
     - +0.05 (+0.01 in ``shift``)
     - not routed
     - not routed
     - not measured
     - fcf36d2, top flow uncommitted, ring_clk matched, shift-mode hold repair, ring_clk first in the segments
   * - :doc:`top-cts-1` (new core views)
     - ``ldpc_top``
     - clock tree and repair
     - -0.06
     - -0.13
     - +0.05 (+0.02 in ``shift``)
     - not routed
     - not routed
     - 346,836
     - fcf36d2, top flow uncommitted, ring_clk last in the segments, delays matched on placement parasitics
   * - :doc:`top-cts-1` (match on global routes)
     - ``ldpc_top``
     - global route
     - -0.08
     - -0.25
     - +0.06 (+0.04 in ``shift``)
     - 0
     - not routed
     - 350,376
     - fcf36d2, top flow uncommitted, delays matched on global routes, shift-mode hold repair at global route
   * - :doc:`core-eco-1`
     - ``ldpc_core``
     - repair on the routed database, GDS, full sign-off
     - +0.461
     - 0.00
     - +0.035 (fast corner)
     - 0
     - 0 (router), 0 (deck)
     - 1,043,313
     - b60973f RTL, flow as committed in 133c0b2 (``flow/ldpc_core/eco_route.tcl``)
   * - :doc:`top-route-1` (first)
     - ``ldpc_top``
     - detailed route and extraction, final report stopped on the supply check
     - +0.25
     - 0.00
     - +0.02 (-0.05 in ``shift``)
     - 0
     - 0 (router), DRC deck not run
     - 350,420
     - fcf36d2 RTL, top flow as committed in a361bae but for the clock roots in R0 on mirrored rows
   * - :doc:`top-route-1` (second)
     - ``ldpc_top``
     - GDS
     - +0.23
     - 0.00
     - +0.02 (-0.05 in ``shift``)
     - 0
     - 0 (router), DRC deck not run
     - 350,409
     - fcf36d2 RTL, top flow as committed in a361bae
   * - :doc:`top-signoff-1`
     - ``ldpc_top``
     - sign-off of the GDS (timing, layout, logic; decks not finished)
     - +0.108
     - 0.00
     - +0.007
     - 0
     - 0 (router), deck not finished
     - 142,238 (standard cells only)
     - a361bae, with the net renaming of 133c0b2
   * - :doc:`core-signoff-2`
     - ``ldpc_core``
     - rebuilt from an empty build folder, repaired, GDS, full sign-off
     - +0.554
     - 0.00
     - +0.023 (fast corner)
     - 0
     - 0 (router), 0 (deck)
     - 1,045,350
     - layout of 488b76c, sign-off at 43ee261
   * - :doc:`top-signoff-2`
     - ``ldpc_top``
     - rebuilt on the repaired core, GDS, full sign-off
     - +0.346
     - 0.00
     - +0.017 (fast corner)
     - 0
     - 0 (router), deck not finished
     - 146,144 (standard cells only)
     - layout of 4da8bbf, sign-off at 4da8bbf
   * - :doc:`top-signoff-3` (build 1)
     - ``ldpc_top``
     - rebuilt from the clock tree, GDS, sign-off stopped in DRC (ir failed)
     - +0.279
     - 0.00
     - +0.037 (fast corner)
     - 0
     - 0 (router), deck not finished
     - not recorded
     - layout of f921da4, antenna split and fanout split
   * - :doc:`top-signoff-3` (build 2)
     - ``ldpc_top``
     - rebuilt from the floorplan, GDS, sign-off but DRC (flat clock skew failed)
     - +0.177
     - 0.00
     - +0.030 (fast corner)
     - 0
     - 0 (router); main rules and extra parts 1, 2, 5 clean
     - not recorded
     - layout of 7269bc3, wider straps and taps
   * - :doc:`top-signoff-3` (build 3)
     - ``ldpc_top``
     - rebuilt from the clock tree, GDS, every check; drc in a run of its own, extra parts 0 and 4 not finished
     - +0.302
     - 0.00
     - +0.032 (fast corner)
     - 0
     - 0 (router); main rules and extra parts 1, 2, 3, 5 clean
     - 144,472 (standard cells only)
     - layout of 371b523, sign-off at 2999064
   * - :doc:`top-drc-profile`
     - ``ldpc_top``
     - layout of 371b523 refilled widest first on rows cut to their cells (test variant); drc in a run of its own
     - not timed
     - not timed
     - not timed
     - 0
     - 0, kit deck with extra rules, 28.5 min
     - not measured
     - 82f335b (trim and fill of the flow)
   * - :doc:`release-1` (attempt 1)
     - ``ldpc_core``
     - global placement, stopped by RSZ-0169
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - d3817c9
   * - :doc:`release-1` (attempt 2)
     - ``ldpc_core``
     - repaired GDS, sign-off: electrical failed on one memory pin; the top did not start
     - see record
     - see record
     - see record
     - 0
     - 0
     - see record
     - f51966d
   * - :doc:`release-1` (attempt 3)
     - ``ldpc_core``
     - repaired GDS, full sign-off: SIGNOFF PASS
     - +0.338
     - 0.00
     - +0.016 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - 666,270 (cells), 372,491 (memories)
     - 41a2575, make signoff from a clean checkout
   * - :doc:`release-1` (attempt 3)
     - ``ldpc_top``
     - GDS, full sign-off: SIGNOFF PASS
     - +0.644
     - 0.00
     - +0.037 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - 145,110 (cells)
     - 41a2575, make signoff from a clean checkout
   * - :doc:`core-cts-2`
     - ``ldpc_core``
     - clock tree and its repair, ten trees on the release 1.0 placement and the chosen one on release 1.1's
     - +0.14
     - 0.00
     - +0.031
     - not routed
     - not routed
     - 956,509 before repair (1,029,470 in release 1.0)
     - ccb26d5 to bab0c6f
   * - :doc:`release-1.1` (attempt 1)
     - ``ldpc_core``
     - repaired GDS, full sign-off: SIGNOFF FAIL (electrical: 12 clock fanout, 1 memory pin slew)
     - +0.305
     - 0.00
     - +0.024 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - 591,787 (cells), 372,491 (memories); 54.22 mW
     - bab0c6f, make signoff from a clean checkout
   * - :doc:`release-1.1` (attempt 1)
     - ``ldpc_top``
     - GDS, full sign-off: SIGNOFF FAIL (slack, clocks, levels)
     - -0.058
     - -0.06
     - -0.026 (slow corner)
     - 0
     - 0 (kit deck with extra rules)
     - 131,493 (cells); 223.47 mW
     - bab0c6f, make signoff from a clean checkout
   * - :doc:`release-1.1` (attempt 2)
     - ``ldpc_core``
     - stopped during synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 1e49107
   * - :doc:`release-1.1` (attempt 3)
     - ``ldpc_core``
     - repaired GDS, sign-off: parasitics failed on five clock delay nets named like their cells; stopped during the top's placement
     - +0.528 (flow)
     - 0.00
     - +0.025 (flow)
     - 0
     - not run
     - not measured
     - 7c62311
   * - :doc:`release-1.1` (attempt 4)
     - ``ldpc_core``
     - repaired GDS, full sign-off: SIGNOFF PASS
     - +0.282
     - 0.00
     - +0.015 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - 590,447 (cells), 372,491 (memories); 54.22 mW
     - 4dc041c, make signoff from a clean checkout
   * - :doc:`release-1.1` (attempt 4)
     - ``ldpc_top``
     - GDS, full sign-off: SIGNOFF FAIL (slack: one memory data hold path; electrical: one fanout of 13)
     - +0.190
     - 0.00
     - -0.003 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - 141,451 (cells); 226.63 mW
     - 4dc041c, make signoff from a clean checkout
   * - :doc:`release-1.1` (attempt 5)
     - ``ldpc_core``
     - stopped after placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 4a77228
   * - :doc:`release-1.1` (attempt 6)
     - ``ldpc_core``
     - stopped during synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 8b07d38
   * - :doc:`release-1.1` (attempt 7)
     - ``ldpc_core``
     - repaired GDS, full sign-off: SIGNOFF PASS
     - +0.282
     - 0.00
     - +0.015 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - 590,447 (cells), 372,491 (memories); 54.22 mW
     - 9d221ea, make signoff from a clean checkout: release 1.1
   * - :doc:`release-1.1` (attempt 7)
     - ``ldpc_top``
     - GDS, full sign-off: SIGNOFF PASS
     - +0.190
     - 0.00
     - +0.030 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - 141,578 (cells); 226.63 mW
     - 9d221ea, make signoff from a clean checkout: release 1.1
   * - :doc:`release-1.1` (attempt 8)
     - ``ldpc_top``
     - GDS, sign-off: SIGNOFF FAIL (clocks: port skew 0.567 ns at the output slice); the change was taken back
     - +0.348
     - 0.00
     - +0.014 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - 141,191 (cells); 226.17 mW
     - cee9141, make signoff from a clean checkout
   * - :doc:`release-1.2` (trial 6)
     - ``ldpc_top``, ECO
     - metal ECO on a copy of release 1.1's database, GDS; sign-off without the bench passed
     - +0.176
     - 0.00
     - +0.031 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - 141,578 (cells, none added); 226.64 mW; 50 nets rerouted
     - a691a4d's ECO script, on attempt 7 of release 1.1
   * - :doc:`release-1.2` (attempt 1)
     - ``ldpc_core``, ``ldpc_top``, ``ldpc_top_eco``
     - GDS, full sign-off of all three: SIGNOFF PASS
     - +0.282, +0.190, +0.176
     - 0.00
     - +0.015, +0.030, +0.031 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - ECO: 141,578 (cells, none added); 226.64 mW; 50 nets rerouted
     - a691a4d, make signoff from a clean checkout
   * - :doc:`release-1.2` (attempt 2)
     - ``ldpc_core``, ``ldpc_top``, ``ldpc_top_eco``
     - GDS, full sign-off of all three: SIGNOFF PASS, every figure as in attempt 1
     - +0.282, +0.190, +0.176
     - 0.00
     - +0.015, +0.030, +0.031 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - ECO: 141,578 (cells, none added); 226.64 mW; 50 nets rerouted
     - 3ec510f, make signoff from a clean checkout: release 1.2
   * - :doc:`rtl-1.3-flow-1.1`
     - ``ldpc_core``, ``ldpc_top``
     - GDS, full sign-off of both: core SIGNOFF PASS, top SIGNOFF FAIL on one pin over the maximum capacitance (a 1.87 mm scan link)
     - +0.282, +0.081
     - 0.00
     - +0.015, +0.035 (fast corner)
     - 0
     - 0 (kit deck with extra rules)
     - top: 142,494 (cells); 227.21 mW
     - 146aba1, make signoff from a clean checkout: the next mask set's RTL on release 1.1's flow
   * - :doc:`rtl-1.3-base-layer-1` (core)
     - ``ldpc_core``
     - routed and repaired, sign-off: every check but ``record`` (setup better than recorded)
     - +0.611
     - 0.00
     - +0.013
     - 0
     - 0 (kit deck with extra rules)
     - 601,870 (cells); 55.18 mW
     - eb50f65, the 0.75 ns data slew limit
   * - :doc:`rtl-1.3-base-layer-1` (top)
     - ``ldpc_top``
     - clock tree and repair, placement parasitics
     - +0.035
     - 0.00
     - +0.050 after 290 hold buffers (-0.726 before, at ``u_in_buf``'s data inputs)
     - not routed
     - not routed
     - not measured
     - 51a100d, release 1.3's stitching, spare groups and tree
   * - :doc:`release-1.3` (attempt 1)
     - ``ldpc_core``, ``ldpc_top``
     - GDS, full sign-off of both: core SIGNOFF PASS; top SIGNOFF FAIL on slack, electrical (routed repair's ``sg13g2_buf_1`` on the channel crossings) and goals (clock power 2.740 mW, mean arrivals 0.16 to 0.36 ns early)
     - +0.549, -3.790
     - not compared
     - +0.008, +0.014
     - 0
     - 0 (kit deck with extra rules)
     - core: 600,380 (cells), 54.93 mW; top: 155,512 (cells), 226.91 mW
     - 476da02, make signoff from a clean checkout
   * - :doc:`release-1.3` (trials 2 to 8)
     - ``ldpc_top``
     - routed from the tree stage on a copy of attempt 1's build, ``signoff run --only``
     - see the record
     - not compared
     - see the record
     - 0
     - trial 5: 7,277 Metal2 areas under the minimum
     - trial 5: clock network 2.569 mW
     - ea42daf to 6c3ef80
   * - :doc:`release-1.3` (attempt 2)
     - ``ldpc_core``, ``ldpc_top``
     - GDS, full sign-off of both: core SIGNOFF PASS; top SIGNOFF FAIL on one slew pin (0.782 ns at ``wire8802/A``), ``clk``'s fast mean arrival open
     - +0.549, +0.303
     - not compared
     - +0.008, +0.051
     - 0
     - 0 (kit deck with extra rules)
     - core: 600,380 (cells), 54.93 mW; top: 155,327 (cells), 226.74 mW, clock network 2.57 mW
     - 62c875b, make signoff from a clean checkout (release 1.3 is attempt 3's)
   * - :doc:`release-1.3` (trial 12)
     - ``ldpc_top``
     - GDS from attempt 2's global route; ``electrical``, ``slack``, ``clocks``, ``routing``, ``antenna`` run
     - +0.304
     - not compared
     - +0.051
     - 0
     - 0 (router); deck not run
     - worst data slew 0.686 ns
     - 5c899f2
   * - :doc:`release-1.3` (attempt 3)
     - ``ldpc_core``, ``ldpc_top``
     - GDS, full sign-off of both: core SIGNOFF PASS; top SIGNOFF OPEN on ``clk``'s listed fast mean arrival (1.3272 ns against 1.3289), every check passed
     - +0.549, +0.304
     - not compared
     - +0.008, +0.051
     - 0
     - 0 (kit deck with extra rules)
     - core: 600,380 (cells), 54.93 mW; top: 155,695 (cells), 226.73 mW, clock network 2.56 mW
     - 0680953, make signoff from a clean checkout (release 1.3 is attempt 4's)
   * - :doc:`release-1.3` (trial 13)
     - ``ldpc_top``
     - GDS from attempt 3's placement, the tree's common path sized; ``signoff run --only timing,power``
     - +0.177
     - not compared
     - +0.017
     - 0
     - 0 (router); deck not run
     - ``clk`` 2.965, 1.887, 1.285 ns; port skew 0.661 ns; clock network 2.61 mW; not adopted
     - 23e02be with the tree stage changed
   * - :doc:`release-1.3` (trials 14 and 15)
     - ``ldpc_top``
     - as trial 13, matched 0.38 and 0.40 ns later; ``signoff run --only timing,power``
     - +0.271, +0.322
     - not compared
     - +0.052, +0.056
     - 0
     - 0 (router); deck not run
     - ``clk`` slow 3.081 and 3.179 ns, fast 1.330 and 1.376 ns; trial 14's ``ring_clk`` 1 to 8 ps early; not adopted
     - 37f2063 with the tree stage changed
   * - :doc:`release-1.3` (trial 17)
     - ``ldpc_top``
     - GDS from trial 15's tree stage, the routed clock balance; ``signoff run --only timing,power``
     - +0.172
     - not compared
     - +0.040
     - 0
     - 0 (router); deck not run
     - ``clk`` 3.108, 1.979, 1.346 ns, every goal's figure within
     - 88e1384
   * - :doc:`release-1.3` (attempt 4)
     - ``ldpc_core``, ``ldpc_top``
     - GDS, full sign-off of both: SIGNOFF PASS at both levels, every goal met
     - +0.549, +0.172
     - not compared
     - +0.008, +0.040
     - 0
     - 0 (kit deck with extra rules)
     - core: 600,380 (cells), 54.93 mW; top: 155,619 (cells), 226.74 mW, clock network 2.58 mW
     - 88e1384, make signoff from a clean checkout: release 1.3
   * - :doc:`release-1.3` (trunk check)
     - ``ldpc_top``
     - one pass of the detailed router on attempt 3's final database, the trunk held
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers on the trunk, no net redrawn; 1,439 with the rule widened to 2 um
     - unchanged
     - 37f2063
   * - :doc:`timing-130`
     - ``ldpc_core``, ``ldpc_top``
     - release 1.3's final databases timed at 7.692 ns (``make study-130``): ``signoff run --only timing,power``, flat timing, own endpoint sessions
     - -0.454, -0.831 (flat -0.962)
     - -54.72, -3.835 (flat -214.26)
     - +0.008, +0.040 (flat +0.003)
     - 0
     - not run
     - unchanged; 62.10 mW a core, 256.30 mW at the top
     - 7b6bff6 on attempt 4's build of 88e1384
   * - :doc:`extraction`
     - ``ldpc_top``
     - no flow stage: attempt 4's final database read with the flow's extraction and with sign-off's parasitics, the routed balance's measurement exercised alone
     - +0.168 on sign-off's capacitance (+0.422 nominal), flow's mode
     - not compared
     - +0.040 (+0.054 nominal)
     - not routed again
     - not routed again
     - ``clk`` 3.1080 and 1.3465 ns read by the flow, as at sign-off (3.1738 and 1.3185 ns before its offsets); not rebuilt
     - 85683d4 on 88e1384's database
   * - :doc:`extraction` (rebuilt)
     - ``ldpc_top``
     - release 1.3's rebuild routed again from ``5_1_grt`` with 1bae3d1's routed repair, then ``signoff run`` in full
     - +0.216
     - 0
     - +0.056
     - 0
     - 0 (sign-off's DRC clean)
     - 156,278; SIGNOFF PASS, every goal met; ``clk`` 3.0991, 1.9739 and 1.3385 ns, the flow's log 3.099 and 1.338 ns
     - 88e1384 with 1bae3d1's routed repair scripts
   * - :doc:`top-repeat`
     - ``ldpc_core``, ``ldpc_top``
     - ``make signoff`` of 1bae3d1 (first run) and the top again from synthesis through the routed repair (second run); release 1.3 rebuilt by ``make signoff`` of 88e1384
     - +0.313 (main), +0.236 (release 1.3)
     - 0
     - +0.051 (main), +0.042 (release 1.3)
     - 0
     - 0 (sign-off's DRC clean)
     - main's top 9,009 cells, SIGNOFF FAIL on four goals (``clk`` slow 3.1714, ``ring_clk`` slow 3.4439 and typical 2.1650 ns, clock network 2.769 mW); the two runs' DEF the same at six stages
     - 1bae3d1; 88e1384
   * - :doc:`gds-kit-cells`
     - ``ldpc_core``, ``ldpc_top``
     - release 1.3's rebuilt final databases streamed again (``make stream``), kit cells compared, ``signoff run --only drc,lvs``
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 at both levels (DRC and LVS pass)
     - unchanged; every kit cell matches the kit's GDS; only layer 235/4 differs from the old stream
     - 1bae3d1 on 88e1384's rebuild
   * - :doc:`main-layout`
     - ``ldpc_core``, ``ldpc_top``
     - main's RTL (three faults mended) and six supply taps a rail: ``make signoff`` twice, then the top again from its tree stage and from its routed repair
     - +0.363 (core), +0.155 (top)
     - 0
     - +0.007 (core), +0.057 (top)
     - 0
     - 0 (sign-off's DRC clean)
     - core 34,374 cells, SIGNOFF PASS; top 9,146 cells, SIGNOFF OPEN on one data slew (``wire8905/A`` 0.7566 ns); earlier runs failed core hold (-0.049 ns), ``ring_clk``'s goal and top shift hold
     - 1e953ac, d4ab6ae, 1abe8ad, 42bd492
   * - :doc:`main-layout-2`
     - ``ldpc_core``, ``ldpc_top``
     - ``make signoff`` of 426abc8 from a clean clone (core signed off, top stopped at its routed repair on GRT-0228), then the top from its routed repair at 646ae6a (same stop) and 93ea822
     - +0.363 (core), +0.477 (top)
     - 0
     - +0.0305 (core), -0.025 in ``shift`` (top)
     - 0
     - 0 (sign-off's DRC clean)
     - core 34,379 cells, SIGNOFF PASS; top 9,105 cells, SIGNOFF FAIL on one ``shift`` hold path and a stale crossing entry (renamed at ce76abd); worst data slew 0.585 ns
     - 426abc8, 646ae6a, 93ea822
   * - :doc:`main-layout-2`, run of the final commit
     - ``ldpc_core``, ``ldpc_top``
     - ``make signoff`` of 8e3021f from a clean clone, in one invocation (b295ae9's run stopped at the top's routed repair, where hold repair left the shift path); the top's sign-off again on the same build at a61f027
     - +0.363 (core), +0.318 (top)
     - 0
     - +0.0305 (core), +0.0126 in ``shift`` (top)
     - 0
     - 0 (sign-off's DRC clean)
     - core 34,379 cells, SIGNOFF PASS; top 9,116 cells, FAIL on the stale pending row only, then SIGNOFF PASS; worst data slew 0.653 ns; flat timing passes (+0.012 ns setup, +0.013 ns hold)
     - b295ae9, 8e3021f, a61f027
   * - :doc:`main-layout-3`
     - ``ldpc_core``, ``ldpc_top``
     - ``make signoff`` of 03cc870 from a clean clone (TopMetal2 ring rails 5 um apart in a 25 um band: core signed off, top stopped at its tree stage on GRT-0116), then ``make signoff`` of 8d93961 (5 um rails 2 um apart in the 20 um band) on the same clone, the top's build removed
     - +0.363 (core), +0.318 (top)
     - 0
     - +0.0305 (core), +0.0126 in ``shift`` (top)
     - 0
     - 0 (sign-off's DRC clean, own TopMetal2 wide-line deck clean)
     - core 34,379 cells, SIGNOFF PASS; top 9,116 cells, SIGNOFF PASS; static drop 0.707% (0.624% with 7 um rails); flat timing passes (+0.012 ns setup, +0.013 ns hold)
     - 03cc870, 8d93961
