==============
Implementation
==============

Both levels are built with OpenROAD-flow-scripts on the IHP SG13G2 kit, with
the project's own Tcl hooks for the floorplan, scan, power grid and clock.
The kit's own LEF and Liberty views are used throughout (``flow/scripts/kit.mk``),
so that the flow times what sign-off times. Each level is timed at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners together.

Core floorplan
==============

The core is sized from its synthesized netlist. The floorplan hook
(``flow/ldpc_core/floorplan.tcl``) removes the ABC buffers, swaps every
flip-flop for its scan twin, counts one tie cell for every tied pin (the flow
gives each its own until global placement, see Tie cells), and sets a core of
52% utilization, macros included,
inside a 3:2 die. The margins are 7.68 um across (16 sites) and 7.56 um up (two
rows), so that the rows and the 0.48 by 0.42 um tracks start on the die's
grid.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after scan replacement (synthesis of e43cb22)
     - 569,336 um2
   * - four SRAMs
     - 372,500 um2 (93,181 + 49,488 + 150,102 + 79,720)
   * - core at 52%
     - 1,652.16 x 1,096.20 um
   * - die
     - 1,667.52 x 1,111.32 um (1.500:1) at RTL freeze; 1,667.04 x 1,111.32 um
       in release 1.0, one site narrower, since synthesis now reads the
       platform's cell Liberty
   * - band between the SRAM rows
     - 786 um, 746 um clear of keep-outs
   * - strip east of the SRAM rows
     - 411 um
   * - cell density outside keep-outs
     - 41%

The posterior memories (``u_post_lo``, ``u_post_hi``) sit along the north
edge in orientation R0, so their pins, all on the macro's bottom edge, face
south into the datapath band. The check-message memories (``u_chk_lo``,
``u_chk_hi``) sit along the south edge mirrored (MX), with their pins facing
north. Each pair starts at the west edge, the 64-bit macro first, with a 20 um
channel to the 32-bit one, so both pairs span 7.68 to 1,228.8 um and the 96
bits of a word lie in the same columns north and south. The macro hook
(``flow/ldpc_core/macros.tcl``) finds the memories by master name and fails
unless there is exactly one of each.

Global placement runs at a target density of 0.62 (``PLACE_DENSITY``). The
cells fill 41% of the area outside the keep-outs on average. The higher
target lets the placer pack the datapath around the memories' pin rows, and
still leaves 38% of each bin for the buffers of later repair.

Every memory has a 20 um keep-out (a placement blockage, clipped to the core),
and the rows are cut under it, because the dense pin row on the macro's
bottom edge needs free Metal2 and Metal3 to escape. Each side of the die is
11% longer than the 1,500 by 1,000 um of the plan, since the synthesized core
has 27,837 cells (ABC buffers aside) rather than 17,000.

Core pins
=========

All 162 signal pins are on the east edge, on Metal3, 1.0 by 0.3 um, spread
evenly from 10 um above the core's south edge to 10 um below its north edge
(6.7 um apart, on the 0.42 um track grid). From north to south the order is
``load_*``, ``unload_*``, ``cfg_*``, ``stat_*``, ``bist_*`` and ``scan_*``,
each bus in bit order, with ``clk`` and ``rst_n`` at mid-height. The order
follows the top's data flow, where the input buffer and dispatcher lie north
of the reorder buffer and the TAP and BIST control at the south end. The pins
are fixed at the floorplan, so global placement sees them from its first
iteration.

Core power grid
===============

The supply is VDD and VSS. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are
joined to VDD, and ``VSS!`` to VSS.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch
   * - Metal1
     - cell rails
     - 0.44 um, every row
   * - Metal5
     - straps over each SRAM, across its Metal4 supply pins
     - 2.2 um, a VDD and VSS pair every 12.6 um
   * - TopMetal1
     - straps from south to north over the whole core, the block's supply pins
     - 4.0 um, a pair every 49.2 um

The rails reach TopMetal1 by via stacks at every crossing. Metal5 straps are
not laid over the logic band, since pdngen could not then place the stacks of
the rails below them (PDN-0179), and the rails need nothing more. A rail
between two TopMetal1 straps of its net, 49.2 um apart, carries at most the
current of 24.6 um of a row. At the core's signed-off 54.2 mW of release 1.1
(67.2 mW in release 1.0), all of it taken in the rows outside the memories,
that is under 3 uA, and the Metal1 drop stays below 0.1 mV, so the grid's
drop is set by the via stacks and by the top, whose TopMetal2 straps join
these pins. Sign-off measured 0.025% on VDD and 0.020% on VSS in release 1.1
(0.040% in release 1.0), against the core's share of the drop limit of 0.6%
(7.2 mV).

Core clock
==========

``clk`` enters at mid-height on the east edge. The clock gates of the RTL (27
``sg13g2_slgcp_1`` behind ``clock_gate``, test enable on ``scan_en``) are
sinks of the root tree with their own subtrees. The budget from the core's
``clk`` pin to its registers and SRAM clock pins is 2.2 ns of the 5.1 ns
insertion limit.

The tree is designed for the loads that each level drives, not left to the
tree builder's stock choice of ``sg13g2_buf_16`` throughout. In release 1.0
that choice gave 1,331 buffers of 4.8 pF drive, each loaded by about 0.04 pF,
and 429 dummy loads, and the clock network drew 19.2 of the core's 67.2 mW.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - rule
   * - leaf
     - ``sg13g2_buf_2``, sized up where the slew needs it
     - clusters of at most 8 sinks (the kit's fanout limit) within 60 um
   * - trunk, root and repeaters
     - ``sg13g2_buf_8``
     - a buffer at least every 200 um, long clock nets repaired
   * - balance
     - ``sg13g2_buf_8`` delay chains of the tree builder
     - between gated and free branches
   * - dummy loads
     - none
     - ``-dont_use_dummy_load``

The arguments are ``CTS_ARGS`` in ``flow/ldpc_core/config.mk``. The tree
builder moves each clock gate into its subtree, and the gates end 5 to 175 um
from the centre of their registers. Each subtree of a gate that clocks 72
registers is built as an H-tree without clustering, with leaves of four or five
sinks, and the builder gives those leaves ``sg13g2_buf_8``. Twelve of these
subtrees span less than the buffer distance, and their root buffer drives all
16 leaves, over the fanout limit. After the tree,
``flow/scripts/split_clock_fanout.tcl`` gives any clock buffer over the limit
a twin on the same input, which takes the eastern half of its loads (the
top's tree uses the same step). Then
``flow/scripts/size_clock_leaves.tcl`` sets every leaf buffer (one
that drives clock pins alone) to ``sg13g2_buf_2`` and then sizes any buffer of
the tree up one step at a time, to ``sg13g2_buf_4``, ``_8`` or ``_16``, until
the slew at its pins is within 150 ps at the slow corner on placement
parasitics. That is about 100 ps at the typical corner, where sign-off allows
150 ps, and routing adds about a quarter.

The tree builder's balance between gated and free branches is coarse with
these cells: in the first build, the subtrees of the three largest gates
(``u_delay``, ``u_ctrl``, ``u_update`` even) reached their registers about
0.43 ns before the free registers, and the core's registers spread over
0.77 ns at the slow corner. Delay cells are therefore put in front of each
clock gate's clock pin until the mean arrival of its registers is within one
step of the free registers' mean (``match_delay`` in
``flow/scripts/clock_delay.tcl``, which the top uses for its roots and gate).
Setup and hold are then repaired.

The SRAM clock pins are kept away from the tree builder. Left to it, they get
a macro tree of their own, balanced against the registers by chains of delay
buffers, and their clock arrives up to 0.5 ns after the registers that feed
their inputs. On top of the macros' hold time of about 0.9 ns at the slow
corner, that costs hundreds of delay cells. The flow therefore disconnects
every clock pin of the four macros (``A_CLK`` and ``A_BIST_CLK``, one net in
each wrapper) before the tree is built (``flow/ldpc_core/detach_sram_clocks.tcl``)
and hangs them on the register tree afterwards (``flow/ldpc_core/post_cts.tcl``).
Each macro joins the leaf net that clocks most of its wrapper's ``read_data``
registers, so that the macro and its capture registers share the last buffer.
A leaf carries at most 8 sinks, so room for the two pins is made on that leaf
by moving the registers farthest from the macro's clock pin to the nearest
leaf of the same tree. The constraints are
then read again, and setup and hold are repaired with the macros on the tree.

Scan is inserted by the project's own scripts. Every flip-flop is swapped for
its scan twin at the floorplan, before the power grid, because
``scan_replace`` crashes on this kit once the grid exists, and ``SCE`` is
joined to ``scan_en`` at once. After global placement the flops are stitched
into ten chains by location (``flow/scripts/scan_stitch.tcl``). The flops are
cut into ten horizontal bands of equal count, and each chain runs west along
the upper half of its band and back east along the lower half, so that both
ends lie near the scan pins. The chains differ by at most one flop (519 and
520 of the 5,194 flops). Each chain ends in a lockup latch
(``sg13g2_dllrq_1``, ``RESET_B`` tied high) on the clock of its last flop,
which drives ``scan_out[i]``, because at the top the chain continues on
another clock tree. Each ``scan_in`` and ``scan_out`` pin gets an
``sg13g2_buf_2`` port buffer at stitching, since the flow buffers only the
ports that the RTL already used. No chain ends on a synchronizer's first
stage.

Tie cells
=========

The flow's floorplan step gives every tied pin a tie cell of its own, and most
tied pins are the ``RESET_B`` pins of scan flip-flops without reset, since the
kit's scan flip-flop has that pin. Release 1.0 held 5,330 tie cells in each
core, 14% of its placed cells, and 875 at the top. After global placement and
scan stitching, ``flow/scripts/share_ties.tcl`` gathers the pins of each
constant at both levels into groups and keeps one tie cell for each group, at
the row site nearest the group's median.

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - reason
   * - pins on one tie
     - at most 8
     - the kit's ``default_max_fanout``, since the tie cells declare no limit
   * - distance from the tie's output to each pin
     - at most 30 um at global placement
     - a full net holds at most about 240 um of wire and eight pins of 5 fF,
       some 80 fF against the 300 fF ``default_max_capacitance``

The hook reads the result back and stops the flow if a tie drives more than 8
pins, lies farther than 30 um from one of them, or a tied pin is left on no
kept tie. Legalization then moves some pins further, up to about 43 um. The
hook leaves the spare cells' own ties alone. ``make core-bad-input`` moves a
ninth pin onto a full tie and shows that the check rejects it.

.. list-table::
   :header-rows: 1

   * - level
     - tied pins
     - tie cells, release 1.0
     - tie cells, release 1.1
   * - ``ldpc_core``
     - 5,330
     - 5,330
     - 855
   * - ``ldpc_top``
     - 874
     - 875
     - 156

Spare cells
===========

Both levels keep spare cells for metal-only fixes. They are added by the flow
(``flow/scripts/spare_cells.tcl``) after scan stitching and before detailed
placement, and not in the RTL, so coverage, mutants and equivalence are
untouched. Each group is ten cells around one point, with its own ties.

.. list-table::
   :header-rows: 1

   * - cell
     - count in a group
     - inputs
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``CLK``, ``D``, ``SCD``, ``SCE`` tied low, ``RESET_B`` tied high
   * - ``sg13g2_nand2_1``
     - 2
     - tied low
   * - ``sg13g2_nor2_1``
     - 2
     - tied low
   * - ``sg13g2_inv_1``
     - 2
     - tied low
   * - ``sg13g2_mux2_1``
     - 1
     - tied low
   * - ``sg13g2_buf_1``
     - 1
     - tied low
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - at most 8 pins each

Outputs are left open, and every cell and net is named ``spare_<group>_*``.
Every spare except the flip-flops is held against repair. The flip-flops are
left free, because the tree builder stops on a held flip-flop (ODB-0370), and
their tied clock pin keeps them off the tree and off the scan chains. The
project's flow check (``flow/scripts/check_flow.tcl``) accepts an unclocked
register only where its clock pin is tied low, and ``make core-bad-input``
shows it failing on a spare flip-flop whose clock pin is left open.
Release 1.2's metal ECO uses 15 of the top's spares, in groups 0, 1, 2 and
4 (:doc:`eco`); the other 65 stay tied and in place.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - share of placed cells
     - placement
   * - ``ldpc_core``
     - 32
     - 320 and 128 ties
     - about 1%
     - an even grid over the datapath band (22 groups, 4 rows) and the strip
       east of the memories (10 groups), 185 um apart, at least 150 um
   * - ``ldpc_top``
     - 8
     - 80 and 32 ties
     - about 1%
     - in the spine beside the units, at the medians of eight equal shares of
       the spine's placed cells, at least 50 um apart

Each spare's position is listed in the integration notes.

Core routing and repair
=======================

The core routes on Metal2 to Metal5 with the global-route adjustments of
``flow/ldpc_core/fastroute.tcl``. Setup and hold are repaired at global route
with a hold margin of 0.03 ns, and antennas by diodes at global and at
detailed routing. Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only,
because the kit's decap cells break M1.b.

Global-route parasitics underestimate the long wires to the SRAM pins, which
lie along one edge of each macro, up to 785 um long. Paths to those pins that pass at
global route can therefore miss hold by a few tens of picoseconds, or the
macros' 0.5952 ns slew limit, once extracted. They are repaired on the routed
database by ``flow/ldpc_core/eco_route.tcl`` (``make core-eco``, flow variant
``eco``). The script reads the routed database with its extracted parasitics
at both corners, repairs slew and hold with the flow's margins, and routes
again only the nets whose pins changed or moved. A small buffer that drives a
memory input is then swapped for ``sg13g2_buf_4`` where the slew there is
past 85% of the limit, or where the repair made or changed the net, whose
extracted parasitics are then missing or stale. Routing changes the
repaired nets' wires, and a memory's hold time rises as its input slew
falls, so the routed core is then extracted as sign-off extracts (the kit's
rules, the capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one) and hold is repaired again, for up to four rounds, each routed
before the next (FLW-997). The repair can leave a memory input short of its
margin without adding a cell, because a buffer there sharpens the slew and
the memory's hold time rises by about as much as the buffer adds. Each
endpoint under the margin with over 1 ns of setup slack therefore gets an
``sg13g2_dlygate4sd1_1`` in front of it (FLW-956) ahead of the repair in
each round. Flat timing reads hold inside a core about 13 ps worse than the
core alone, which the 0.03 ns margin covers. The final report and GDS of
variant ``eco`` are the core's sign-off layout.

Core port budgets
=================

Every core input is registered at its pin, and every output comes from a
register, and the top's side of each path is also a register. The 8.695 ns
period is therefore split once between the top's wire and the core's own
path, and the two levels use the same split.

.. list-table::
   :header-rows: 1

   * - ports
     - core delay (max, min)
     - core's own share
     - top's share
   * - ``rst_n``, ``load_*``, ``cfg_*``, ``bist_run``, ``bist_select``
     - input 5.2 ns, 0.0 ns
     - 3.495 ns
     - 5.2 ns
   * - ``unload_*``, ``stat_*``, ``bist_done``, ``bist_fail``
     - output 5.2 ns, 0.0 ns
     - 3.495 ns
     - 5.2 ns
   * - ``scan_*``
     - 25% of the period (2.17 ns, or 10 ns in ``shift``), 0.0 ns
     - 75%
     - 25%

Inside the core, an input path is a port buffer, at most about 300 um of wire
and a scan flop's setup, about 0.9 ns at the slow corner against the 3.495 ns
share less 0.26 ns of uncertainty. An output path is a flop's clock-to-output
and a port buffer, about 0.8 ns. The top's share covers its own register,
about 2 mm of buffered wire along the spine to the farthest core pin, and its
own 0.26 ns of uncertainty. The top therefore constrains its paths toward the
cores with 3.495 ns for the core's side. The minimum delays of 0.0 ns put
every hold margin inside each level. All budgets count from the mean clock
arrival at the port registers, which the constraints take from
``at_mean_arrival`` once the tree is built.

Constraints by mode
===================

One file, ``sdc/ldpc_core.sdc``, serves every mode. Sign-off sets
``SIGNOFF_MODE``; the flow sets nothing and gets ``func``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``scan_en``
   * - ``func``
     - 8.695 ns
     - 0
   * - ``shift``
     - 40 ns
     - 1
   * - ``capture``
     - 8.695 ns
     - 0
   * - ``bist``
     - 8.695 ns
     - 0
   * - flow (``func`` timing)
     - 8.695 ns
     - free

In sign-off ``scan_en`` is held by case analysis. The flow leaves it free,
so that it repairs hold on the shift paths along with the functional ones,
at the functional period. ``scan_mode`` reads nothing inside the core, whose
reset comes from the top's synchronizer, so the modes that differ only in
``scan_mode`` (``func`` and ``capture``) time the same paths here.

Both levels' files take the ``clk`` period outside ``shift`` from
``CLK_PERIOD_NS`` when it is set (a Tcl or environment variable), and from
8.695 ns otherwise. Only studies of another grade set it, in their own
sign-off configurations (``signoff/*_130.toml``).

Every mode has 0.26 ns of setup and 0.05 ns of hold uncertainty, derates of
5% early and late on cells and nets, ``sg13g2_buf_4`` driving every input,
20 fF on every output, and a fanout limit of 8. The core needs no false or multicycle path. The flow
reads the file again after clock tree synthesis (``flow/scripts/post_cts.tcl``,
with ``SKIP_CTS_REPAIR_TIMING``), so that the port delays take their reference
pins from the built tree before timing repair.

Top floorplan
=============

The top is built around a 2 by 2 array of the hardened core. The floorplan
hook (``flow/ldpc_top/floorplan.tcl``) reads the core's size from its
abstract LEF and derives the die from it:

* height = 2 x 60 um margin + 2 x core height + 25 um channel;
* width = 2 x height, for the 2:1 outline;
* spine = width - 2 x 60 um - 2 x core width, and at least 1,150 um.

Both are rounded up to whole sites and rows. Before the die is set, the same
hook swaps every flip-flop outside the TAP for its scan twin
(``flow/scripts/scan_replace.tcl``), since the TAP stays under ``tck`` and
``trst_n``. The placed core abstract was
1,667.52 by 1,111.32 um, so the die is 4,735.68 by 2,370.06 um and the spine
is 1,280.64 um wide. The core of release 1.0 is one site narrower, and the
spine keeps its width. The 60 um margin holds the supply ring in its outer
20 um (the rows start 20 um inside the die edge) and 40 um of rows for port
buffers and the clock trunk.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left (um)
   * - ``u_core0``
     - ``ldpc_core``
     - R0
     - 60.00, 60.00
   * - ``u_core1``
     - ``ldpc_core``
     - R0
     - 60.00, 1,196.32
   * - ``u_core2``
     - ``ldpc_core``
     - MY
     - 3,006.72, 1,196.32
   * - ``u_core3``
     - ``ldpc_core``
     - MY
     - 3,006.72, 60.00
   * - ``u_in_buf.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - 2,024.64, 2,086.56
   * - ``u_reorder.u_macro``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - R0
     - 2,157.60, 1,115.10

The core's signal pins are on the east edge of its master, so the east
column is mirrored (MY) and all four pin edges face the spine. The channel
between the north and south cores is exactly 25 um. It is a hard placement
blockage, and the rows under it are removed (``flow/ldpc_top/rows.tcl``), so
that the power grid has no rails to feed there. The macro hook
(``flow/ldpc_top/macros.tcl``) finds the cores by instance name and the two
memories by master name, and fixes all six before the flow's macro placer
runs, which then has nothing left to place.

``u_in_buf`` is centred in the spine with its top edge level with the top of
the array, and ``u_reorder`` is centred on the die's centre. Both are in R0,
so their pins, all on the macro's bottom edge, face south toward the logic
that reads them (the expander and the output side). Each memory has a 10 um
keep-out with its rows removed, for the pin escape and the supply via stacks.

The top's own logic is placed without regions. The north pins and
``u_in_buf`` draw ``axis_in`` and the expander to the north end, the core pins
and ``u_reorder`` draw the dispatcher and unload arbiter to the centre, and
the south pins draw the ring node, register file and TAP to the south end.
The one exception is the output register slice of ``axis_out`` (the 17
flip-flops that drive ``m_axis_*``; ``m_axis_tuser[7]`` is tied low). Left to
the placer it sits in the spine, 2 mm from its pins. After global placement
``flow/ldpc_top/output_slice.tcl`` moves each of these flip-flops, with its
output buffer, beside its pin in the east margin, and the input buffer of
``m_axis_tready`` beside that pin, and detailed placement legalizes them. The
long wire through the channel then lies inside the cycle from the reorder
buffer and not in the port budget. A placement region was tried first, and
the global placer diverged on it (GPL-0304).

Signal routing uses Metal2 to TopMetal1. The global router's capacity is
reduced by 0.65 on Metal2, 0.5 on Metal3 and 0.15 above
(``flow/ldpc_top/fastroute.tcl``), and the tracks are the cells' 0.48 by
0.42 um grid on Metal1 to Metal5 (``flow/scripts/make_tracks.tcl``).

The outputs of the slice and ``m_axis_tready`` cross the east channel, which
holds no rows, so a crossing of about 1.7 mm is driven by one buffer at
each end. Every signal net whose pins span 1 mm or more (half perimeter) is
routed by the non-default rule ``wide_long``: 0.6 um wide at 0.42 um
spacing on Metal2 to Metal5, which takes two tracks as a double-width wire
would, and cuts the wire's resistance to a third for little more
capacitance (``flow/ldpc_top/long_nets.tcl``, FLW-957). The rule is set
once, before global routing: a run that also set it inside the routed
repair's incremental sessions stopped in the global router on an edge
usage of 65,146 against a limit of 3,400 (GRT-0228), a count that had
passed below zero.

Top pins
========

The pins are placed by ``flow/ldpc_top/pins.tcl`` at the floorplan, on the
routing tracks, and fixed. Each group is a row in the order of the table,
buses in bit order, centred where stated.

.. list-table::
   :header-rows: 1

   * - ports, in order
     - edge
     - layer, size
     - position and pitch
   * - ``clk``, ``rst_n``
     - south
     - Metal2, 0.2 by 1.0 um
     - from 70 um east of the southwest corner, 10 um apart
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - north
     - Metal2, 0.2 by 1.0 um
     - centred on the spine, 8 um apart
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tready``
     - east
     - Metal3, 1.0 by 0.2 um
     - centred on the channel between ``u_core3`` and ``u_core2``, 4 um apart
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_data``, ``ring_in_mark``, ``ring_out_data``,
       ``ring_out_mark``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``tdo_en``
     - south
     - Metal2, 0.2 by 1.0 um
     - centred on the spine, 8 um apart

The hook fails if a port pattern matches nothing or a signal port is left
without a pin. The supply taps are described under `Top power grid`_.

Top power grid
==============

The supply is VDD and VSS on TopMetal1 and TopMetal2. The memories'
``VDD!`` and ``VDDARRAY!`` pins are joined to VDD and ``VSS!`` to VSS, and
the cores' own ``VDD`` and ``VSS`` pins (TopMetal1 straps) are joined to the
nets of the same name (``flow/ldpc_top/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch
   * - TopMetal1 and TopMetal2
     - ring in the die's outer 20 um, TopMetal2 along the north and south
       edges, TopMetal1 along the east and west edges
     - TopMetal1 7 um a rail, 2 um apart, 2 um from the rows; TopMetal2 5 um
       a rail (the kit asks 5 um beside a TopMetal2 line wider than 5 um over
       a run of more than 50 um, TM2.bR), 2 um apart, 6 um from the rows, its
       outer edge 4.68 um inside the die
   * - Metal1
     - cell rails
     - 0.44 um, every row
   * - TopMetal1
     - straps from south to north in the spine and margins, which carry the
       current from the taps
     - 18 um, a VDD and VSS pair every 50 um
   * - TopMetal2
     - straps from west to east across the whole die, crossing the cores'
       TopMetal1 supply pins
     - 15 um, a pair every 50 um (60% of the die; the kit allows 70%)
   * - TopMetal1
     - straps over each top memory, on its Metal4 supply stripes
     - 7.2 um, a pair every 17.68 um

The rails reach TopMetal1 by via stacks at every crossing, held to 10 via
columns, since the spine's cells draw little and a stack as wide as the strap
would block Metal2 to Metal5 under it. Over the cores the
top lays no TopMetal1, since the core's abstract blocks that layer. A
TopMetal1 strap whose track crosses the cores is left only as short pieces in
the margins and channels. A grid of its own (``core_array``) adds the TopMetal2 to
TopMetal1 vias onto the cores' supply pins.

The memories' supply pins are Metal4 stripes 4.42 um wide on a 17.68 um
pitch, VDD and VSS alternating, but the stripes of the right half of each
macro are offset by a fraction of the pitch from those of the left half
(by about 3 um). The strap width is half the pitch less one
TopMetal1 spacing (17.68 / 2 - 1.64 = 7.2 um), and the straps are centred on
the mean position of the two halves, so every strap overlaps the stripes of
its own net in both halves by about 4.3 um and never reaches the other net's.
The offset and pitch are read from the macro's ``VDD!`` pins. Via stacks join
the straps to the stripes and to the TopMetal2 straps above. pdngen reports
four crossings in the memories' control columns where a strap overlaps a
pin by less than a via, and leaves them without one. ``check_power_grid`` finds every shape of both nets connected.

The taps are six per rail on TopMetal2, three on the north edge and three
on the south edge (``flow/ldpc_top/supply_taps.tcl``). Each is a pin 60 um
long, the size of a bump, and 5 um wide, on that net's ring rail over the spine, at 300 um
steps from the spine's centre line, VDD 50 um west and VSS 50 um east of each
step. The current runs north and south on the spine's TopMetal1 straps and
then east and west on the TopMetal2 straps to the cores.

.. list-table::
   :header-rows: 1

   * - taps
     - power of a core
     - static drop
   * - north and south, 10 um straps, 30 um taps
     - 67.05 mW (sign-off's, release 1.0)
     - 1.17% on VSS at ``u_core1``, 11.6 mV of its 14 mV at the spine's
       centre line (estimate)
   * - north and south, the straps above
     - 67.05 mW (sign-off's, release 1.0)
     - 0.76% on VSS, 0.69% on VDD (estimate)
   * - north and south, the straps above
     - 96.6 mW (``make power``)
     - 1.07%, cores only (estimate)
   * - north and south, the straps above, 5 um TopMetal2 ring rails
       (main's third layout)
     - 54.80 mW (sign-off's)
     - 0.707% on VSS (8.48 mV, at ``u_core1``), 0.618% on VDD (at
       ``u_core2``), sign-off; 0.624% and 0.565% with 7 um rails

The estimates are from ``analyze_power_grid`` on the layout of 371b523 with
the layer resistances of the kit and each core's power placed at its
instance, the top's own cells left out. The last row is sign-off's, with
each core at its own figure (``runs/main-layout-3.rst``). The top's share
of the limit is 1.0%, which the drop reaches at about 77 mW a core.

Top clock
=========

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``, ``capture``, ``bist``
     - ``shift``
   * - ``clk``
     - 8.695 ns
     - 40 ns
   * - ``ring_clk``
     - 50 ns
     - 40 ns, in phase with ``clk``
   * - ``tck``
     - 100 ns
     - 100 ns

One file, ``sdc/ldpc_top.sdc``, serves every mode. Sign-off sets
``SIGNOFF_MODE`` and the constraints hold ``scan_mode`` and ``scan_en`` by
case analysis (0 and 0 in ``func`` and ``bist``, 1 and 1 in ``shift``, 1 and
0 in ``capture``). The flow sets no mode. It times the functional periods
with both test controls free, so that its repair also covers the paths that
only ``shift`` and ``capture`` use. Every mode has 0.26 ns of setup and
0.05 ns of hold uncertainty, and derates of 5% early and late on cells and
nets.

The three clocks are unrelated outside ``shift``. Every path between two of
them ends on the first stage of a ``sync_2ff`` or on a register that such a
synchronizer qualifies. Each pair of clocks in each direction is therefore
bounded by ``set_max_delay -ignore_clock_latency`` at the faster clock's
period (8.695 ns with ``clk``, 50 ns between ``ring_clk`` and ``tck``), with
hold removed by ``set_false_path -hold``. In ``shift`` the tester drives
``clk`` and ``ring_clk`` in phase, so the paths between them are timed as
ordinary paths there and only ``tck`` stays bounded.

``clk`` enters on the south edge at the southwest corner. Its trunk is built
before clock tree synthesis by ``flow/ldpc_top/clock_trunk.tcl``: six
``sg13g2_buf_16`` at equal steps of 670 um, east along the middle of the south
margin's rows from the corner pin and north up the spine's centre line to a
split 30 um below the keep-out of ``u_reorder``. At the split one
``sg13g2_buf_16`` drives each core's ``clk`` pin and one more (the feed)
drives the top's own sinks. The trunk and branch nets have a non-default rule
of 1 um width on Metal2 to Metal5 (1.64 um on TopMetal1) at double spacing, and
are held against repair. The branches to ``u_core1`` and ``u_core2`` are about
200 um longer than those to ``u_core0`` and ``u_core3``, because the split
cannot sit in the keep-out at the die's centre.

The feed serves two roots. ``clock_top_root`` carries the spine, and a branch
through the channel between ``u_core3`` and ``u_core2``, with one buffer at
the channel's mouth, carries the output slice in the east margin
(``clock_slice_root``). Both roots are fixed, because the tree builder
otherwise clones a root for distant groups of sinks. The tree builder then
runs only on the nets below the roots, with clusters of 8 and a buffer at
least every 200 um, and without clock net repair, which would buffer the held
branch through the channel. ring_clk gets a root of its own beside its pin,
and tck a tree from its pin. Releases 1.1 and 1.2 kept the tree builder's
``sg13g2_buf_16`` below the roots. From release 1.3 the top's tree is built
as the core's: clusters of at most 8 registers within 60 um on
``sg13g2_buf_2`` leaves, no dummy load, every buffer sized up by the slew at
its pins, a memory's clock leaf at least ``sg13g2_buf_4``, and the upper
level that drives only leaf buffers started at ``sg13g2_buf_4`` (all upper
levels at ``sg13g2_buf_4`` made the sinks 0.22 ns later than their target).
The tree's common path, its root and the two levels below that every top
sink passes, is sized to 0.10 ns of slew (``clock_top_root`` becomes an
``sg13g2_buf_16``): delay into a heavy net scales most from the fast corner
to the slow one, and with it the tree scales 2.31 times instead of 2.35, so
that the port registers' mean arrival can hold release 1.2's at all three
corners.
Its clock network draws 2.58 mW against release 1.1's 5.45 mW
(``runs/release-1.3.rst``, attempt 4).

After the tree, ``flow/ldpc_top/post_cts.tcl`` brings the top's sinks to the
cores' latency. The core's own latency at each corner is measured on its
database (``flow/ldpc_top/core_clock.tcl``), and delay cells are added in
front of the feed, then of each root and each clock gate, until the mean
arrival of the sinks below is within the smallest step of the mean arrival
at the cores' ``clk`` pins plus the middle of the core's range, plus
0.40 ns. The feed is matched on the root's sinks, since the slice's are
matched after it on their own root. The match works on a global route made
for it, because placement parasitics take the trunk's wide wire for a thin
one and put the cores' pins about 0.8 ns late; global routes in turn make the
top's tree slower than the extraction does, by 0.38 ns in release 1.3's
first run and by up to 0.06 ns more or less from one delay chain to the
next. Each match stops at or short of its target, adding the largest delay
cells first and then smaller ones down to ``sg13g2_buf_1``, and then resizes
its cells, one at a time, to land nearest short of the target.

The routed repair then balances the mean port-register arrivals of ``clk``
and ``ring_clk`` on the extraction (``flow/ldpc_top/route_repair.tcl``). It extracts as sign-off
does, with the kit's rules and the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one, and takes sign-off's own mean
(``mean_clock_arrival``, every register and latch of the clock, midway
between early and late), so on release 1.3's final top it reads sign-off's
figures exactly (``runs/extraction.rst``). For ``clk`` the feed, its delay
cells and the buffers that the top's root drives are resized, for
``ring_clk`` the ring's root, its delay cells and the buffers below it. Each
round resizes one cell of each clock, or up to four while a clock lies more
than 30 ps outside its bounds, and is routed and extracted before the next,
for up to eight rounds, until the slow, typical and fast means lie at least
10 ps inside release 1.2's 0.05 ns. The flow has no typical corner, so the
typical mean is read between the fast and slow ones at release 1.2's
proportion. The log gives each clock's resizings and means (FLW-967) and the
means after the routed check (FLW-968). The whole routed repair, hold and the slew check included, reads
this extraction.
Delay sits on the common path, so the derates between the top's registers
cost little. Up to release 1.3's attempt 3 the output slice was set up to
0.25 ns later than the rest, because its inputs cross the channel
(``m_axis_tready`` twice); with the common path sized, sign-off puts its
branch about 0.14 ns later against the rest than the flow does, and a lag of
0.25 or 0.05 ns set the port skew at 0.661 or 0.498 ns, so it is matched
with the rest. ring_clk is matched at the fast corner to 1.514 ns, where its
slow and fast means both lie within 0.05 ns of release 1.2's, and the paths
between the ring node and the register file, which are timed in phase in
``shift``, are repaired for hold in that mode.

``s_axis_tready``'s register takes ``s_axis_tvalid`` and ``s_axis_tlast``
through 17 gates of the framing rule in the same cycle. Flat timing counts
their input delay from a core register, which lies about 0.45 ns after the
top's port registers once the routed balance has set those, so the register
is clocked up to 0.45 ns after the target of the top's other sinks by delay
cells in front of its clock pin, about 0.25 ns after their mean at
sign-off. Its own output and the paths that it
starts keep over 3 ns, and it stays within the 0.5 ns of port skew.

The SRAMs' ``CLK`` and
``BIST_CLK`` pins are taken off the tree before synthesis and hung afterwards
on the leaf net that clocks most of their read-data registers. Other
registers on that leaf move to the nearest leaf of the same tree with room,
to keep the fanout limit of 8; an upper branch is no leaf (one register moved
there was clocked 0.66 ns early, and the flat clock skew read 0.901 ns). Before that, any register that the tree builder hung on
an upper branch beside the next level's buffers moves to the nearest leaf
of its tree with room, since it would be clocked a level or two early; where
every leaf is full it stays and is named in a warning. A clock buffer left
over the fanout limit is split over as many buffers on the same input as the
limit needs.

The constraints are then read again with the tree built, the design is
repaired for slew, capacitance, setup and hold at both corners with a hold
margin of 0.05 ns, and hold is repaired once more in ``shift``
(``flow/ldpc_top/shift_hold.tcl``). The flow's own mode bounds the paths
between clk and ring_clk as crossings, while in ``shift`` they are ordinary
paths between two trees that share no common path, so the derates alone
cost about 0.45 ns there. The crossing exceptions are removed, the
constraints are read in ``shift`` for one hold repair, and the flow's mode is
restored. Global routing repeats that hold repair on its own parasitics
and routes the new buffers (``flow/ldpc_top/post_global_route.tcl``).

.. list-table::
   :header-rows: 1

   * - figure (nominal delays)
     - slow
     - fast
   * - core's own latency, ``clk`` pin to registers (routed core)
     - 1.86 to 2.25 ns
     - 0.85 to 1.02 ns
   * - insertion, flat, sign-off's extraction
     - 2.94 to 3.41 ns
     - 1.37 to 1.56 ns
   * - skew, flat, sign-off's extraction
     - 0.47 ns
     - 0.19 ns
   * - hold buffers, routed
     - 238 cells, 2.7% of the cell area
     -

The flat figures come from ``flat-clock`` (:doc:`flat_checks`), which times
the top's netlist with four copies of the core's, each with sign-off's
parasitics, from the corner pin to all 21,710 register and SRAM clock pins
(run ``top-signoff-3``). The limits are 5.1 ns and 0.8 ns.

Top scan
========

Each of the ten chains starts at ``scan_in[i]``, runs through the top's
segment ``i``, enters ``u_core0`` and passes ``u_core3`` in order, since the
RTL joins the cores' chains in series, and ends on a top flip-flop near the
south pins that drives ``scan_out[i]``. The segments are stitched after global
placement (``flow/ldpc_top/stitch.tcl``). The chains are ordered by their
``scan_in`` pins from west to east, and each takes a column of the ``clk``
flip-flops, walked north and back south, and then a twelfth of the 120
``ring_clk`` flip-flops at the spine's south end. A lockup latch
(``sg13g2_dllrq_1``, ``RESET_B`` tied high) follows the change from ``clk`` to
``ring_clk`` and ends every segment. The last flip-flop of each chain is the
``clk`` flip-flop nearest its ``scan_out`` pin, passing over synchronizer
stages, and no group ends on a synchronizer's first stage. The TAP's 103
flip-flops are not scanned.

The segments are sized against the core's chains, which abstract.tcl traces in
the core's database, so that every full chain has the same count. The
traced figures of the placed top (``make top-chains``) are:

.. list-table::
   :header-rows: 1

   * - chain
     - top segment
     - each core
     - last flip-flop
     - full chain
   * - 0, 2, 5, 7
     - 93
     - 520
     - 1
     - 2,174
   * - 1, 3, 4, 6, 8, 9
     - 97
     - 519
     - 1
     - 2,174

A chain is 2,174 flip-flops long and takes 2,174 shift cycles, 87 us at
25 MHz.

Top routing
===========

Signal routing uses Metal2 to TopMetal1 with the capacity reductions given
under `Top floorplan`_. The core's abstract has no antenna figures, so before
global routing ``flow/ldpc_top/global_route.tcl`` puts an
``sg13g2_antennanp`` beside each core input (in the spine, 2 um from the pin)
and beside each gate that a core output drives, 671 in all, and legalizes
them. The flow then repairs antennas after global and detailed routing. The
trunk's hold against repair is released before detailed routing
(``flow/ldpc_top/detail_route.tcl``), because the antenna repair after it may
need to put a diode on a trunk net. The empty rows are filled with
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.

Global routing has no overflow, with Metal2 at 18% of its reduced capacity
and the layers above at 12% or less. Detailed routing converges to no
violation in about 17 iterations, and the antenna repair after it adds a
handful of diodes before routing again. The kit's ``sg13g2_antennanp`` has
no diffusion area in its LEF, so ``check_antennas`` credits no diode, and
jumpers go in only at global route, where the guides read about half the
routed length. One ring_clk leaf came out of routing at a ratio of 206
against 200: a Metal2 run of 240 um joined three registers at the south edge
to a fourth and hung on one clock pin until Metal3. After detailed routing,
``flow/ldpc_top/antenna_eco.tcl`` splits any clock leaf still over the rule
at the widest gap between its loads: the far group gets a copy of the leaf
buffer on the same input net, each buffer moves to its group's centre, and
the three nets are routed again (FLW 970, 972; FLW 973 names a net left
over). The GDS holds the core's own GDS as the cell ``ldpc_core``, with
the kit's cells as references to those of the kit's cells file that both
levels stream from (``core_gds.py``, ``flow/scripts/kit_cells.py``; see
"Layout" in :doc:`integration`).

Before that split, ``flow/ldpc_top/route_repair.tcl`` repairs the routed top
in the same way as the core's routed repair (procedures shared in
``flow/scripts/routed_repair.tcl``), inside the detailed routing step
(``flow/ldpc_top/post_route.tcl``): it extracts the routed nets, reads the
parasitics at every corner, makes each buffer of the clock tree whose pins
read over 0.20 ns of slew at the slow corner one size stronger (FLW-948,
about 0.12 ns at the typical corner against the limit of 0.150, since the
tree stage sizes on placement parasitics and a leaf that detours can read
twice its estimate), repairs slew and fanout, repairs hold at a
margin of 0.05 ns in ``func`` and then in ``shift`` (``shift_hold.tcl``, as
after the tree), and routes again only the nets whose pins changed or moved,
with antenna repair after. It then extracts the routed top again and makes
each buffer or inverter that drives a slew violation (with the margin) two
sizes stronger (up to ``sg13g2_buf_16``), and one that drives more than
210 fF of data net the 16 size at once (a port's input buffer two sizes),
and routes their nets again, in up to eight rounds that end on a check that
changes nothing. A gate or a core output that drives such a violation gets an
``sg13g2_buf_8`` beside it for all its loads (FLW-959). Each round also
reads hold in ``func`` and in ``shift``; where either is under 0.010 ns it
repairs hold in both at the 0.05 ns margin and puts an
``sg13g2_dlygate4sd1_1`` in front of each endpoint that the repair leaves
under the margin with over 1 ns of setup slack (FLW-956, as in the core's
routed step), since the repair can leave one without adding a cell
(RSZ-0064, the register file's acknowledge into the ring node's
synchronizer, which ``shift`` times in phase). The rounds are
needed because a buffer that repair puts on a
routed net is sized as if its new net had no wire (release 1.3, attempt 1:
five ``sg13g2_buf_1`` on the 1.7 mm channel crossings at 524 fF and
3.4 ns). The 210 fF leave room for the coupling that a rerouted neighbour
adds to a crossing (0.11 to 0.14 pF in attempt 2, whose last round sized
and routed with no check after, so that an ``sg13g2_buf_8`` read 0.782 ns
at sign-off). In
release 1.1's first clean run without it, the
repair at global route had left a wire buffer on ``u_core2``'s
``unload_valid`` driving 12 mux selects and a buffer (13 against the kit's
fanout limit of 8), and hold at ``u_reorder``'s data inputs read +0.019 ns in
the flow and -0.003 ns at sign-off at the fast corner. On that layout the
step fixed one fanout and three slew violations, added five hold buffers and
routed 26 nets again.

Top port budgets
================

.. list-table::
   :header-rows: 1

   * - ports
     - clock, edge
     - input delay (max, min)
     - output delay (max, min)
   * - ``s_axis_*``
     - ``clk``, rising
     - 3.5 ns, 0.0 ns
     - 3.5 ns, 0.0 ns
   * - ``m_axis_*``, 50 fF load
     - ``clk``, rising
     - 3.9 ns, 0.0 ns
     - 3.9 ns, 0.0 ns
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, rising
     - 25% of the period, 0.0 ns
     - 25% of the period, 0.0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``, rising
     - 25 ns, 0.0 ns
     - 25 ns, 0.0 ns
   * - ``tms``, ``tdi``
     - ``tck``, rising
     - 50 ns, 0.0 ns
     -
   * - ``tdo``, ``tdo_en``
     - ``tck``, falling
     -
     - 50 ns, 0.0 ns

Every input is driven by an ``sg13g2_buf_4`` and every port carries 20 fF
unless stated. ``tdo`` and ``tdo_en`` are launched on the falling edge of
``tck`` and their output delay counts from the falling edge, so the TAP's
output registers must be falling-edge registers. The three resets have no
budget. Each is bounded from its port by ``set_max_delay`` at one period of
its own clock (``rst_n`` 8.695 ns, or 40 ns in ``shift``, ``ring_rst_n``
50 ns, ``trst_n`` 100 ns), with hold removed, since each is asserted
asynchronously and released through a synchronizer of its domain, or, with
``scan_mode`` set, straight to the registers.

The budgets count from the mean clock arrival at the block's own port
registers, which the constraints take from ``at_mean_arrival`` once the tree
is built. The neighbours (the demapper, the deframer, the register ring and
the tester) must therefore clock their registers at that same latency, at
each corner. The latencies of the final layout and the mismatch that the
budgets allow are given in the integration notes once the top is routed.
