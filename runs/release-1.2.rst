Release 1.2: metal ECO at the top, make signoff
================================================

Release 1.2 adds the frame-discard flag to ``STATUS`` and raises ``VERSION``
and ``IDCODE`` by a metal-only change on release 1.1's routed top
(:doc:`../doc/eco`). The trial routes below were made on a copy of release
1.1's build (attempt 7 of ``runs/release-1.1.rst``); the attempts are runs
of ``make signoff`` on fresh clones with empty build folders.

Trial routes
------------

The ECO script was developed on a copy of attempt 7's databases, each trial
a run of ``make eco-route`` (8 threads), and every result was compared net
by net with release 1.1's final DEF.

.. list-table::
   :header-rows: 1

   * - trial
     - routing
     - nets changed besides the touched ones
     - masks changed above Metal4
   * - 1
     - stock incremental global and detailed routing
     - 30, among them the 14 nets of the clock trunk
     - Metal5 and TopMetal1, with their vias
   * - 2
     - detailed routing alone on release 1.1 with no change
     - 17: the 14 trunk nets and 3 neighbours
     - Metal5, TopMetal1
   * - 3
     - trunk's rule taken off while routing
     - trunk kept its shapes, but the clock port's first segment was lost
       (``clk``'s SPEF had no connection, and the final report stopped)
     -
   * - 4
     - every untouched net held as special wires
     - the router could not clear 12 markers where neighbours lie over the
       spares' pins; the access-point write then crashed
     -
   * - 5
     - trunk held as special wires
     - 92: the router read spacing faults at the trunk
     - Metal5, Via4
   * - 6
     - trunk's rule at the technology's spacing, trunk wires kept aside and
       attached again, touched nets on Metal2 to Metal4 globally
     - 6, all on Metal1 to Metal3 at the spares' pins
     - Metal5, Via4 (``frames_dropped[0]`` and ``eco_discard_n``)

Trial 6 is the ECO script. Its sign-off on the trial database passed every
check that does not need the bench (the copy's bench, coverage and mutants
ran separately and passed): ``frozen`` 10 of 10 items, ``equiv`` and
``rtl``, setup +0.176 ns and hold +0.031 ns, power 226.64 mW, drop 0.198%,
DRC and LVS clean, ``nets_rerouted`` 50, no cell added, removed, moved or
resized. A first version of the ``IDCODE`` change left ``equiv`` with one
differing register, ``u_tap.data_shift[29]``: it relied on the TAP's one-hot
state, while the synthesised RTL lets capture win over shift in every state.
One more gate (``spare_0_nand2_0``) made bit 29 exact, and ``rtl``, which
runs from reset, had passed both versions.

Attempt 1 (a691a4d)
-------------------

``make signoff`` on a fresh clone of a691a4d with an empty build folder, in
one invocation from 22:57:01 to 00:10:31 (1 h 13 min 30 s), 8 flow threads
and 6 for each sign-off. No step failed (its log holds no make error), every
level gives SIGNOFF PASS, and the own checks pass on release 1.2's
netlists::

   ldpc_core: SIGNOFF PASS
   ldpc_top: SIGNOFF PASS
   ldpc_top_eco: SIGNOFF PASS

.. list-table:: Stage ends (``build/signoff-stages.txt``)
   :header-rows: 1

   * - stage
     - end
   * - core repaired
     - 23:24:23
   * - top GDS (release 1.1's top, rebuilt)
     - 23:37:24
   * - ECO GDS, the patched RTL's synthesis and the copy
     - 23:38:58
   * - core sign-off
     - 23:44:20
   * - top sign-off, ECO sign-off (side by side)
     - 23:56:15, 23:58:53
   * - hand-off views, from the ECO's database
     - 00:01:23
   * - own checks, power, flat checks
     - 00:01:53, 00:05:27, 00:10:31

The rebuilt top is release 1.1's: the release check read 8,046 placed cells,
141,577.632 um2 and the 112 spares of the table, the top's sign-off figures
equal release 1.1's row for row in ``runs/signoff.csv``, and the ECO's log
gives the same counts as trial 6 (44 nets touched; 89, 15, 12 and 0 markers
in the router's first four passes; no antenna violation; the spare table's
path, printed in full, is given here from the repository's root)::

   [INFO FLW-0974] release check: release 1.1, 8046 placed cells, 141577.632 um2, 112 spares as in doc/spare_table.inc
   [INFO FLW-0978] eco: spare_1_flop_0 is in scan chain 6
   [INFO FLW-0978] eco: spare_4_flop_0 is in scan chain 7
   [INFO FLW-0987] eco: 14 wires of the clock trunk kept aside
   [INFO DRT-0199]   Number of violations = 0.

``make eco-bad-input`` stopped the check on the moved spare, as it must::

   the release check stops on the moved spare, as it must: [WARNING FLW-0972] release check: spare_1_nand2_0 is sg13g2_nand2_1 2495.52 873.18 MX, the table gives sg13g2_nand2_1 2495.04 873.18 MX

The ECO
~~~~~~~

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.1 (``ldpc_top``)
     - release 1.2 (``ldpc_top_eco``)
   * - setup, hold (every mode and corner)
     - +0.190 ns, +0.030 ns
     - +0.176 ns, +0.031 ns
   * - worst setup path
     - ``m_axis_tready`` to ``u_reorder_buffer.slot_reserved[1]``
     - the same path
   * - clock skew, port skew (slow), clock slew (typical)
     - 0.219 ns, 0.050 ns, 36.0 ps
     - 0.220 ns, 0.049 ns, 36.0 ps
   * - static drop, VDD and VSS
     - 0.198%, 0.1653%
     - 0.198%, 0.1655%
   * - power, workload, typical
     - 226.63 mW
     - 226.64 mW
   * - DRC (kit deck, extra rules), LVS, routing markers, antenna
     - clean, clean, 0, clean
     - clean, clean, 0, clean
   * - placed cells, cell area, wire length
     - 8,046, 141,578 um2, 1,170,787 um
     - 8,046, 141,578 um2, 1,173,215 um
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 50 (at most 54): the 44 touched and 6 neighbours
   * - ``[frozen]``
     -
     - 10 of 10: ports, pins, pin order, outline, placement, base layers,
       TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged
   * - equivalence with the patched RTL's synthesis
     -
     - 1,069 of 1,069 registers' next states, 30 of 30 outputs

The 14 ps of setup lost on ``m_axis_tready`` are almost all at the
``sg13g2_nor3_1`` ``_4676_`` on that path, whose output net is not touched
but gained 0.75 fF (69.39 to 70.14 fF) from new wires beside it; at its
slew of 1.38 ns that costs 11 ps there and 1.5 ps in the next buffer::

   2   69.3905    1.3617    1.0935   10.1567 ^ _4676_/Y (sg13g2_nor3_1)      release 1.1
   2   70.1442    1.3760    1.1044   10.1691 ^ _4676_/Y (sg13g2_nor3_1)      release 1.2

The six neighbours that the router moved at the spares' pins are
``_3757_``, ``clknet_4_4__leaf_tck``, ``clknet_4_6__leaf_tck``,
``clknet_leaf_98_clock_top_regs``, ``stored_status[3]`` and
``u_bist_ctrl.cancel``, all changed on Metal1 to Metal3 only.

Masks changed: Metal1 to Metal5 and Via1 to Via4. Inside the window of the
picture below, the wiring differs from release 1.1's by 2.8 um2 on Metal1,
339 on Metal2, 554 on Metal3, 364 on Metal4 and 54 on Metal5 (vias: 1.7,
11.6, 2.7 and 0.1 um2 on Via1 to Via4). Metal5 and Via4 change where
``frames_dropped[0]`` lost its Metal5 crossing and ``eco_discard_n`` took
one.

Each net that the change made or rewired, with its routed wire, the farthest
load from its driver, and the worst slew at its loads at the slow corner on
the flow's extraction (``make eco-report``; Liberty limit 2.5074 ns at every
pin). The spare outputs' longest wires are ``eco_discard_n`` (group 4 to
group 1, 474.5 um, 0.391 ns), ``eco_read_1`` (group 2 to both channels'
read muxes, 423.9 um, 0.367 ns) and ``eco_tap_shift_or_capture`` (group 0
to the TAP, 218.0 um, 0.318 ns); the worst slew of any touched net is
``frames_dropped[0]``'s 0.915 ns over 603.6 um::

   net                                driver                         loads   wire um  reach um   slew ns
   eco_address_1                      spare_2_nor2_0/Y                   1       4.6       2.9     0.119
   eco_address_4_n                    spare_1_inv_0/Y                    2      17.8      13.9     0.184
   eco_address_bits_3_2               spare_2_inv_0/Y                    1      19.4      17.6     0.108
   eco_discard_n                      spare_4_mux2_0/X                   1     474.5     225.4     0.391
   eco_dropped_copy                   spare_4_flop_0/Q                   2      40.2      33.5     0.118
   eco_dropped_n                      spare_4_inv_0/Y                    1      26.9      24.9     0.169
   eco_flag_hold_n                    spare_1_nand2_0/Y                  1       4.1       1.9     0.074
   eco_flag_next                      spare_1_nand2_1/Y                  1      18.2      15.7     0.133
   eco_frame_discarded                spare_1_flop_0/Q                   3      62.0      40.3     0.150
   eco_read_1                         spare_2_inv_1/Y                    2     423.9     199.6     0.367
   eco_read_1_n                       spare_2_nor2_1/Y                   1      21.2      16.1     0.152
   eco_status_clear                   spare_1_nor2_0/Y                   1      14.9      16.7     0.128
   eco_status_clear_n                 spare_1_inv_1/Y                    1      20.0      18.6     0.059
   eco_status_read_7                  spare_1_mux2_0/X                   2     130.9     121.2     0.193
   eco_tap_shift_or_capture           spare_0_nand2_0/Y                  1     218.0     206.5     0.318
   frames_dropped\[0\]                u_axis_in.frames_dropped\[0\]$_DFFE_PN0P_/Q     7     603.6     358.2     0.915
   _3692_                             _7757_/Y                           8     219.8     115.2     0.711
   net3395                            place3396/X                        7     474.7     263.9     0.673

How far each gate lies from the logic that it joins, as the distance from
the spare cell's centre to the nearest and the farthest existing cell on its
nets (``spare_1_inv_1`` and ``spare_1_nand2_1`` join only other spares):

.. list-table::
   :header-rows: 1

   * - spare cell
     - nearest (um)
     - farthest (um)
   * - ``spare_1_flop_0`` (flag)
     - 16
     - 94
   * - ``spare_1_inv_0``, ``spare_1_nor2_0``
     - 72, 92
     - 138, 115
   * - ``spare_1_nand2_0``, ``spare_1_mux2_0``
     - 35, 47
     - 35, 123
   * - ``spare_4_flop_0`` (copy), ``spare_4_inv_0``, ``spare_4_mux2_0``
     - 21, 180, 43
     - 257, 270, 247
   * - ``spare_2_inv_0``, ``spare_2_nor2_0``, ``spare_2_nor2_1``, ``spare_2_inv_1``
     - 138, 126, 131, 200
     - 162, 147, 131, 200
   * - ``spare_0_nand2_0``
     - 185
     - 315

Group 4's farthest cells are the counter bit's own loads 250 um north.
Groups 0, 1, 2 and 4 lie within 300 um of the register file and the TAP:
the register file's read logic lies between groups 0 and 1 (y 780 to 980
um), and the TAP beside group 1.

.. image:: top-eco-1.2.png

The changed wiring (red) over release 1.1's layout, in the window x 2,350
to 2,660 um and y 680 to 1,160 um, drawn from attempt 1's final DEFs by
``make eco-picture`` (``eco/region_picture.py``). About 85% of the changed
area lies in the window; the rest is the part of ``frames_dropped[0]`` and
of the scan enable and reset nets that runs out of it.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result on release 1.2's netlists
   * - scan flush (``make scanshift``, the ECO's log as stitching log)
     - chains 6 and 7 of 2,175, the others 2,174, ratio 1.0005, all shift
   * - four-state reset
     - pass on the RTL and on the netlists, 600 ``clk`` cycles
   * - BIST through the TAP, ``IDCODE`` 0x2005_11D3
     - all 18 memories done and passed, ``BIST_CYCLES`` 5,129
   * - BIST with stuck-at and coupling faults
     - exactly the faulty memories fail
   * - flat timing, every mode and corner
     - boundary setup +0.822 ns (core to core, slow), boundary hold +0.273
       ns (top to core, fast), all paths +0.123 ns and +0.005 ns
   * - flat ``clk``, slow corner
     - 2.823 to 3.331 ns, skew 0.507 ns
   * - power peak
     - workload 342.31 mW against 309.76 mW under BIST of all memories
   * - hand-off views, read back
     - pass (``HANDOFF VIEWS READ BACK``)

The ECO's sign-off also ran the patched bench (12 runs, all pass, 61.94
Mb/s and 5,129 BIST cycles), coverage (98.92% of lines, 98.40% of branches)
and mutants (30 of 30 and 20 of 20 caught) on the patched RTL, and its gate
simulation of the synthesised and final netlists.

The test command (``.ci/run``), from a fresh clone with an empty ``HOME``:
exit 0 in 11 min 25 s on 6f57470, and in 10 min 39 s on e09efc4, which
holds these results; both applied the patch and passed the ECO
configuration's lock, design and bench checks beside release 1.1's.

Attempt 2 (3ec510f), the release
--------------------------------

3ec510f adds one stop to the ECO script: it ends with an error when
``check_antennas`` finds a violation, since a repair by diode would add a
cell (attempt 1 had only logged the count, 0). ``make signoff`` on a fresh
clone of 3ec510f with an empty build folder ran in one invocation from
00:28:13 to 01:55:08 (1 h 26 min 55 s, the machine's flow steps slower than
in attempt 1) and printed ``make signoff exit 0``. Every level gives
SIGNOFF PASS, and every sign-off figure of the three reports equals attempt
1's, as do ``runs/signoff.csv``, the ECO's net report and the integration
notes' clock table, which the clone left unchanged::

   ldpc_core: SIGNOFF PASS
   ldpc_top: SIGNOFF PASS
   ldpc_top_eco: SIGNOFF PASS
   make signoff exit 0

.. list-table:: Stage ends
   :header-rows: 1

   * - stage
     - end
   * - core repaired, top GDS, ECO GDS
     - 01:00:31, 01:14:41, 01:16:30
   * - core, top and ECO sign-off
     - 01:21:22, 01:35:20, 01:37:30
   * - hand-off, own checks, power, flat checks
     - 01:40:31, 01:45:14, 01:49:17, 01:55:08

The own checks gave the same results as in attempt 1: both scan flushes,
both four-state runs and all seven BIST runs pass, flat timing and flat clock
pass on 8 of 8 reports, the peak is the workload at 342.31 mW, the release
check stops on the moved spare, and the hand-off views read back.

The test command on b86048e, which holds attempt 2's results, from a fresh
clone with an empty ``HOME``: exit 0 in 11 min 36 s.
