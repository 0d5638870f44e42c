=====================
Release 1.2 metal ECO
=====================

Release 1.2 is release 1.1 with one metal-only change at the top. It adds a
sticky frame-discard flag to ``STATUS`` and raises the revision marks in
``VERSION`` and ``IDCODE`` (see :doc:`interface`). The four cores and every
base layer of the top are unchanged. At release 1.2's commit (3ec510f),
``rtl/``, ``tb/`` and the flow build release 1.1, and ``make`` builds
release 1.2 from that database with the files in ``eco/``. Later commits
hold the patch in ``rtl/`` and ``tb/``, with ``IDCODE`` 0x3005_11D3 for
release 1.3 and 0x4005_11D3 for the mask set after it, so the patch no longer applies there: ``make eco-src`` says
so and that the next metal fix starts from release 1.3's routed top
("The next fix"), and the files below are release 1.2's record, built at its
commit.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``eco/release-1.2.patch``
     - the RTL and testbench change, applied with ``patch -p1`` to a copy
       under ``build/eco/src`` (``make eco-src``)
   * - ``eco/release_check.tcl``
     - the check that the rebuilt database is release 1.1's
   * - ``eco/discard_flag.tcl``
     - the gate-level change on the routed top and its routing
   * - ``eco/report.tcl``
     - length, reach and slow-corner slew of every net that the change
       made or rewired
   * - ``eco/make.mk``
     - the copy, its synthesis, the ECO, its negative test and its report
   * - ``signoff/ldpc_top_eco.toml``
     - the ECO's sign-off, with the top's limits, a ``[frozen]`` table and
       its own goals
   * - ``designs/ldpc_top_eco.json``
     - the patched copy's RTL and bench

Logic
=====

The discard event is at ``u_axis_in``, but only ``FRAMES_DROPPED`` reaches
the register file. Every discard steps the counter by one, so its bit 0
toggles on each discard. A copy of that bit is registered beside the
register file, and a difference between the two sets the flag. The clearing
write is the register file's write strobe for address 0x04.

.. code-block:: text

   discard       = frames_dropped[0] ^ dropped_copy
   status_clear  = write strobe, address 0x04
   flag'         = discard | (flag & !status_clear)
   dropped_copy' = frames_dropped[0]

Both registers are reset by ``rst_n`` through the ``clk`` domain's reset
synchronizer, like the counter. The RTL patch has the same two registers and
the same equations, so that ``equiv`` matches the ECO's netlist register by
register against the patched RTL's synthesis.

``VERSION`` reads 0x02: the term that gives read data bit 0 at address 0x01
has its input tied high, and read data bit 1 gains address 0x01. In the TAP,
the capture term of ``IDCODE`` moves from the next state of ``data_shift``
bit 28 to that of bit 29. Bit 29's shift term also takes Capture-DR, because
the synthesised RTL lets capture win over shift in every state of the
one-hot controller and not only in its legal ones, and ``equiv`` compares
every state.

Gates
=====

Fifteen spare cells of groups 1, 4, 2 and 0 ("Spare cells" in
:doc:`integration`) are used, each in the group nearest to the logic that it
joins. Four existing pins change nets, and no other cell is touched.

.. list-table::
   :header-rows: 1

   * - net
     - spare cell
     - function
     - inputs
   * - ``eco_frame_discarded``
     - ``spare_1_flop_0``
     - the flag
     - ``eco_flag_next``
   * - ``eco_address_4_n``
     - ``spare_1_inv_0``
     - not address 0x04
     - read decode of address 0x04 (``_3692_``)
   * - ``eco_status_clear``
     - ``spare_1_nor2_0``
     - write strobe of address 0x04
     - inverted write strobe (``_2181_``), ``eco_address_4_n``
   * - ``eco_status_clear_n``
     - ``spare_1_inv_1``
     - inverse
     - ``eco_status_clear``
   * - ``eco_flag_hold_n``
     - ``spare_1_nand2_0``
     - not (flag and not clear)
     - flag, ``eco_status_clear_n``
   * - ``eco_flag_next``
     - ``spare_1_nand2_1``
     - discard or hold
     - ``eco_discard_n``, ``eco_flag_hold_n``
   * - ``eco_status_read_7``
     - ``spare_1_mux2_0``
     - read data bit 7, for both channels: the flag at 0x04, else the old
       bit (``_3513_``)
     - ``eco_address_4_n``, flag, old bit
   * - ``eco_dropped_copy``
     - ``spare_4_flop_0``
     - ``frames_dropped[0]`` one cycle late
     - ``frames_dropped[0]``
   * - ``eco_dropped_n``
     - ``spare_4_inv_0``
     - inverse
     - ``frames_dropped[0]``
   * - ``eco_discard_n``
     - ``spare_4_mux2_0``
     - no discard (XNOR of the counter bit and its copy)
     - copy, ``frames_dropped[0]``, ``eco_dropped_n``
   * - ``eco_address_bits_3_2``
     - ``spare_2_inv_0``
     - address bit 3 or bit 2
     - decode of address bits 3:2 = 00 (``_2189_``)
   * - ``eco_address_1``
     - ``spare_2_nor2_0``
     - address 0x01
     - inverted decode of bits 6:4 = 0 and 1:0 = 01 (``_3502_``),
       ``eco_address_bits_3_2``
   * - ``eco_read_1_n``
     - ``spare_2_nor2_1``
     - not (old read bit 1 or address 0x01)
     - old read bit 1 (``_3740_``), ``eco_address_1``
   * - ``eco_read_1``
     - ``spare_2_inv_1``
     - read data bit 1, for both channels
     - ``eco_read_1_n``
   * - ``eco_tap_shift_or_capture``
     - ``spare_0_nand2_0``
     - not Shift-DR, or Capture-DR, for bit 29's shift term
     - ``u_tap.state[2]``, not Capture-DR (``net3089``)

.. list-table:: Pins that change nets
   :header-rows: 1

   * - pin
     - from
     - to
     - effect
   * - ``_7813_/B1``
     - ``_3502_``
     - ``spare_1_hi_0`` (tie high)
     - read bit 0 loses address 0x01
   * - ``_7923_/B1``
     - ``_3827_`` (not Capture-DR, or ``IDCODE``)
     - ``net3089`` (not Capture-DR)
     - ``data_shift[28]`` loses the ``IDCODE`` capture
   * - ``_7915_/B1``
     - ``net3089``
     - ``_3827_``
     - ``data_shift[29]`` gains it
   * - ``_7915_/A2``
     - ``_1609_`` (not Shift-DR)
     - ``eco_tap_shift_or_capture``
     - capture wins over shift at bit 29

The flag is clocked by ``clknet_leaf_84_clock_top_regs``, reset by
``net3153`` and stitched after ``u_bist_ctrl.bist_cycles[15]`` in chain 6.
The copy is clocked by ``clknet_leaf_49_clock_top_regs``, reset by
``net3176`` and stitched after ``u_reorder.read_data[13]`` in chain 7. Each
leaf drives at most 7 sinks afterwards, and chains 6 and 7 grow from 2,174
to 2,175 flip-flops.

The existing nets are taken by name only with the driver and load count of
release 1.1, and the script stops on any other.

Procedure
=========

``make eco-gds`` copies the top's routed database (``base/6_final.odb``) to
flow variant ``eco`` and runs ``eco/discard_flag.tcl`` in it:

#. The release check (``eco/release_check.tcl``) holds the database to
   release 1.1: 8,046 placed cells and 141,577.632 um2 of cell area, as
   release 1.1's sign-off counts them, and every spare's master, position
   and orientation as in ``doc/spare_table.inc``. It stops on any
   difference. ``make eco-bad-input`` moves ``spare_1_nand2_0`` by one site
   in a copy and requires the check to stop on it.
#. The global router starts in incremental mode, on Metal2 to Metal4.
#. The gates above are connected, and the chain lengths that stitching
   reported are written to the log with the two chains that gained a
   flip-flop, for the scan flush.
#. The 44 nets whose pins changed lose their wires and are routed again,
   globally and then in detail (``eco/route_step.tcl``).
#. The antenna check must pass without repair, since a diode would be a new
   cell, and the router must leave no marker.

The flow's final report and GDS steps then run on variant ``eco``.

The detailed router rips up and redraws the clock trunk's 14 nets, which
carry a non-default rule of doubled spacing, wherever it runs: with no
change at all it redrew all 14 and three neighbours. Release 1.1 is checked
to the technology's spacing, so the rule takes that spacing while the router
runs. The router still writes those nets back with other widths at their
tapers and without the clock port's first segment, so each keeps its own
wire aside, detached, while the router works on a copy, and gets it back
afterwards.

Masks
=====

The change needs Metal1 to Metal5 and Via1 to Via4. Metal5 and Via4 change
only because ``frames_dropped[0]``, which gains three loads, crossed the
spine on Metal5 and is routed again, and ``eco_discard_n`` takes one Metal5
segment. TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 1.1's, and
the ECO's sign-off holds them in ``[frozen]`` with ports, pins, pin order,
outline, placement and the base layers.

``nets_rerouted`` is bounded by 54: the 44 nets that the change touches (15
new nets of spare outputs, 19 existing nets that gain or lose a pin, and the
10 ties of the used spares) and up to 10 neighbours whose wires cross the
used spares' pins. The trial route moved 6. Holding the other nets as
special wires of their own was tried and left: with every untouched net held,
the router could not clear 12 markers where neighbours lie over the spares'
pins, and with the trunk's nets held it read spacing faults at the trunk and
moved 92 nets.

The next fix
============

The next metal fix starts from release 1.3's routed top
(``base/6_final.odb`` of a ``make`` at release 1.3's commit) with the same
steps:

.. list-table::
   :header-rows: 1

   * - step
     - on release 1.3
   * - release check
     - ``check_release $block doc/spare_table.inc 1.3`` holds the database
       to release 1.3's 8,954 placed cells and 155,619.274 um2 of cell area,
       as its sign-off counts them (``eco/release_check.tcl``)
       and to the committed spare table, which is release 1.3's;
       ``make eco-release-check`` runs it on the rebuilt top, and
       ``make eco-bad-input`` requires it to stop on a spare moved by a site
   * - routing
     - ``eco_route $block $before hold`` (``eco/route_step.tcl``): the
       touched nets are routed again with the trunk held and its rule as
       drawn (``flow/ldpc_top/trunk_hold.tcl``): its 14 nets off their pins
       with their wires detached, and each of its shapes blocked, grown by
       what the rule's spacing adds to the layer's, so that the router keeps
       every other net at the rule's spacing and cannot redraw the trunk.
       The router reads a routed wire of a non-default rule at the layer's
       default width, so that an unheld trunk reads as same-net spacing
       faults at its jogs and is redrawn; ``make top-trunk-check`` runs the
       same hold on the unchanged top
   * - shown on release 1.3
     - on attempt 4's top (``runs/release-1.3.rst``) the check ran with
       release 1.3's figures and passed (``release 1.3, 8954 placed cells,
       155619.274 um2, 126 spares``); on attempt 3's top it had passed
       and stopped on the copy with ``spare_1_nand2_0`` moved by a site; the
       hold, one pass of the router and the release ran on it in
       ``make top-trunk-check`` on attempts 3 and 4 (no marker, no net
       redrawn, the trunk's wires back as drawn; its bad input on attempt 3, the rule widened to 2 um, read 1,439
       markers on the trunk); the routing step with a change and
       ``nets_rerouted`` have not been run on release 1.3, since no fix is
       made
   * - accounting
     - ``nets_rerouted`` in the fix's own sign-off configuration, bounded by
       the nets that the change touches and the neighbours whose wires cross
       the used spares' pins, as in ``signoff/ldpc_top_eco.toml``
