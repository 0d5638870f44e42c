==========================================================
Top: antenna leaf, supply grid and a tree hook, signed off
==========================================================

Three builds of the top, each with ``make top-gds`` (8 threads) on the
repaired core of :doc:`core-signoff-2`, each judged by ``signoff run`` in
full. The core was not rebuilt. Every run's figures below are the tool's own.

Build 1: antenna split (f921da4)
================================

Restarted from the clock tree stage with the fanout split of ddd4e26 and
the post-route antenna step. The over-loaded root of
``u_llr_expander.gated_clk`` now feeds four buffers, and electrical's fanout
items pass. Detailed routing left the same ``ring_clk`` leaf over the rule
as in :doc:`top-signoff-2`; the router's own repair had added one diode per
round, none of which counts, since the kit's ``sg13g2_antennanp`` LEF gives
no diffusion area::

   [INFO FLW-0947] clknet_0_u_llr_expander.gated_clk: 32 loads split over 4 buffers
   [INFO FLW-0970] antenna net clknet_5_24__leaf_clock_ring: 2 loads split off at a gap of 234.36 um, clkbuf_5_24__f_clock_ring_split placed at their centre
   [INFO FLW-0972] antenna round 1: 1 nets, 3 nets routed again
   [INFO ANT-0002] Found 0 net violations.

A repair at global route with ``-ratio_margin`` was tried first and found
nothing: that margin does not apply to the cumulative ratio that IHP's
metals carry (200), and the guides read this net at 110.

Sign-off of that layout passed antenna and electrical, but failed ir, since
sign-off now counts each core's own 67.05 mW at its pins::

   FAIL  ir           0 of 2 items passed, 876 s
           fail drop/VSS: 1.1676 % (at most 1), 14 mV at u_core1 (907.48, 1751.98)
           fail drop/VDD: 1.0667 % (at most 1), 12.8 mV at u_core2 (3836.2, 1751.98)

Setup read +0.279 ns (slow) and hold +0.037 ns (fast). The voltage map put 11.6 mV of the 14 mV at the spine's centre line, that
is on the spine's north-south TopMetal1, and 2.4 mV more on the way west.
The run was stopped during its DRC deck.

Build 2: grid (7269bc3)
=======================

TopMetal1 straps 18 um and TopMetal2 straps 15 um on the same 50 um pitch
and centres, taps 60 um wide, and the rails' via stacks to TopMetal1 held to
10 columns. Restarted from the floorplan; the whole build took 31 minutes,
detailed routing 7 of them (25 before), since the narrower stacks leave
Metal2 to Metal5 freer in the spine. Sign-off (``--out
build/signoff/ldpc_top.run3``) passed every check but the DRC deck, which
was still running at the end of this record::

   PASS  ir           2 of 2 items passed, 1523 s
           pass drop/VSS: 0.76442 % (at most 1), 9.17 mV at u_core1 (907.48, 1751.98)
           pass drop/VDD: 0.69283 % (at most 1), 8.31 mV at u_core2 (3836.2, 1751.98)

Setup read +0.177 ns (slow) and hold +0.030 ns (fast).

The project's flat clock check failed on this build::

   clk insertion_min 2.553 u_reorder_buffer.slot_status[27]$_DFFE_PP_/CLK
   clk insertion_max 3.454 u_axis_out.m_axis_tuser[1]$_DFFE_PN0P_/CLK
   FAIL clk skew 0.901 ns is above 0.8 ns

The tree hook's step that makes room on a memory's leaf took any buffered
clock net with room, and hung that register on the level-1 net
``clknet_1_0_0_clock_top_regs``. Sign-off's clocks check passed, since it
judges the port registers only.

Build 3: tree hook (371b523)
============================

The step now takes only leaves of the same tree. Restarted from the clock
tree stage::

   [INFO FLW-0950] 3 registers moved from upper branches to leaves, 0 left where no leaf had room
   [INFO FLW-0943] u_in_buf.u_macro: 4 clock pins on clknet_leaf_10_clock_top_regs with 4 of 32 capture registers
   [INFO FLW-0943] u_reorder.u_macro: 4 clock pins on clknet_leaf_55_clock_top_regs with 4 of 16 capture registers

Global routing: no overflow, Metal2 at 16.6% of its reduced capacity.
Detailed routing: no violation after 7 minutes, no antenna net, so the
post-route antenna step had nothing to do.

``signoff run signoff/ldpc_top.toml -j 8 --record`` was started in full at
2999064 on the layout of 371b523. Every check but ``drc`` had passed within
40 minutes (setup +0.302 ns, hold +0.032 ns, IR 0.764%, LVS 12 of 12). The DRC deck gives the kit's extra rules to the top, since it
has under 10,000 cells of its own (``decks.extra_rules = false`` holds only
above that, so 469569c was undone in 2999064), and runs their six parts flat
on one thread each. On the same grid (build 2, ``--out
build/signoff/ldpc_top.run3``) the main rules (front, back, wells) and the
extra parts 1, 2 and 5 found nothing; part 1 took 80 minutes against 12 on
the core, and parts 0 and 4, 87 and 93 minutes on the core, had not ended
after 90 minutes. At that ratio they need about ten hours, past the deck's
own time-out of 180 minutes times ``patience = 3`` and past a working
session, so the full run was stopped and ``drc`` stands in
``signoff/pending`` as a ``tool:`` row. Every other check then ran once more
in one run with ``--record`` (``--only`` with all of them, SIGNOFF PARTIAL),
and ``drc`` in a run of its own (``--out build/signoff/ldpc_top.drc``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, coverage, mutants
     - pass: 5,118 cells (buffers and ties aside); coverage 98.7% of lines
       and 98.2% of branches; mutants 30 of 30 and 20 of 20 in control logic
   * - equiv, rtl
     - pass: 980 of 980 macro inputs, with ``u_core0/scan_in*`` held at 0
       on both sides (f43e0e2)
   * - gatesim, crossings
     - pass: 24 of 24; 18 of 18
   * - slack, corners, constrained, exceptions, sdc
     - pass: setup +0.302 ns (slow, ``s_axis_tlast``), hold +0.032 ns
       (fast, ``ring_in_mark``), every mode
   * - clocks
     - pass: port registers 0.096 ns from the mean (slow), clock slew
       36.91 ps (typical)
   * - electrical, antenna
     - pass
   * - power, ir
     - pass: 277.5 mW with the cores (typical); drop 0.764% (VSS) and
       0.693% (VDD) against 1.0%
   * - placement, grid, macros, routing, parasitics
     - pass: routing 0 violations, 0 opens and 0 shorts over 8,126 signal nets
   * - lvs
     - pass, 12 of 12: 832,027 instances, 8,257 nets and 98 ports compared;
       the core a black box, passed in its own run
   * - levels, goals
     - pass: the core's run says PASS
   * - record
     - 15 figures written to ``runs/signoff.csv``; the run read the
       pending row of the record that this commit removes, and failed on it
       alone; ``--only size,design,placement,record`` then passed, 5 of 5
   * - drc
     - open, ``tool:`` row in ``signoff/pending``. In the run of its own
       (started 21:00, 4 lanes): main rules front, back and wells no marker
       (wells 1,645 s, back 569 s), extra parts 2, 3 and 5 no marker within
       50 minutes, part 1 no marker after 75 minutes; parts 0 and 4 still
       running after 100 minutes

Own checks on this layout
=========================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``fourstate-netlists``
     - FOURSTATE PASS, 600 cycles
   * - ``scanshift`` (top)
     - SCAN SHIFT PASS, ten chains of 2,174
   * - ``bist-netlist``
     - BIST PASS, ``BIST_CYCLES`` 5,129
   * - ``power``
     - workload 396.40 mW, BIST 362.48 mW: the workload is the peak
   * - ``flat-timing``
     - FLAT TIMING PASS (8 of 8); boundary setup +0.836 ns, hold +0.205 ns
   * - ``flat-clock``
     - FLAT CLOCK PASS (8 of 8); ``clk`` 2.936 to 3.406 ns, skew 0.470 ns;
       hold buffers 2.67% (top), 1.84% (core)

Pictures
========

``top-layout.png`` (``scripts/layout_picture.py``) and ``top-final-all.png``
(the flow's own final picture, ``final_all``, scaled to 1,200 pixels) showed
the layout of 371b523 until :doc:`release-1` drew them again from its own
layout; the earlier pictures are in the history of those files.
