=================
Integration notes
=================

``ldpc_top`` is delivered to the modem's top level as a hard block, with its
layout, netlists, timing models, constraints and parasitics. This page
describes those views and the conditions that the block places on its
neighbours. The behaviour at the ports and
the TAP registers is defined in :doc:`interface`, and the floorplan, pin
rules and supply grid in :doc:`implementation`. The figures below are those
of release 1.2's run of ``make signoff`` (3ec510f), recorded in
``runs/release-1.2.rst``.

Revisions
=========

Release 1.2 is release 1.1 with a metal-only change at the top
(:doc:`eco`). The cores, the outline, the pins, the placement and every
mask from TopVia1 up are the same, so a floorplan or package drawn for
release 1.1 takes release 1.2 unchanged. Release 1.3, the next mask set,
is built on all layers from the RTL that holds release 1.2's change, with
the same outline, pins and floorplan; its scan chains, and so its scan
patterns, differ from release 1.2's, and its clock latencies are release
1.2's within 0.05 ns at every corner (below). The ``IDCODE`` version tells
the three apart. The next mask set, a new layout for a 130 MHz core clock,
reads ``IDCODE`` 0x4005_11D3 and ``VERSION`` 0x02.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
     - release 1.3
   * - ``VERSION`` (0x01)
     - 0x01
     - 0x02
     - 0x02
   * - ``IDCODE``
     - 0x1005_11D3
     - 0x2005_11D3
     - 0x3005_11D3
   * - ``STATUS`` bit 7
     - reads 0, writes ignored
     - frame-discard flag, cleared by a write to ``STATUS``
     - as release 1.2
   * - scan chains
     - 2,174 flip-flops each
     - 2,175 in chains 6 and 7, 2,174 in the others
     - 2,175 in chains 0 and 1, 2,174 in the others; the output slice is
       one run of chain 9
   * - mean port-register arrival of ``clk``, slow, typical, fast
     - 3.07, 1.99, 1.38 ns
     - 3.07, 1.99, 1.38 ns
     - 3.11, 1.98, 1.35 ns
   * - mean port-register arrival of ``ring_clk``, slow, typical, fast
     - 3.50, 2.22, 1.52 ns
     - 3.50, 2.22, 1.52 ns
     - 3.54, 2.22, 1.51 ns
   * - spare groups of the top
     - 8, at the medians of the spine's cells
     - 8 (15 cells used)
     - 9, one beside each unit's registers
   * - changed masks
     -
     - Metal1 to Metal5, Via1 to Via4
     - all

A neighbour that keeps release 1.2's latency clocks at most 0.036 ns
earlier than release 1.3's port registers (``clk`` at the slow corner) and
at most 0.033 ns later (``clk`` at the fast corner). The second table
under "Clocks and port timing" gives, from release 1.3's layout, how much
later and earlier each port group allows.

Views
=====

``make handoff`` writes every view afresh to ``build/handoff/LEVEL/`` from
the final databases of both levels, the repaired core
(``build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.odb``) and
the top, and then reads each view back. Release 1.2's views are made at
its commit, from the ECO on release 1.1's database
(``build/ldpc_top/results/ihp-sg13g2/ldpc_top/eco/6_final.odb``); at later
commits ``make handoff`` reads the top built from ``rtl/``
(``build/ldpc_top/results/ihp-sg13g2/ldpc_top/base/6_final.odb``). MODE is ``func``, ``shift``, ``capture`` or
``bist``, and CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or
``fast`` (1.32 V, -40 C, memories at -55 C).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ldpc_top/ldpc_top.gds``
     - layout, top cell ``ldpc_top``
   * - ``ldpc_top/ldpc_top.lef``
     - abstract: outline, pins with antenna gate and diffusion areas,
       blockages of the used layers
   * - ``ldpc_top/ldpc_top.v``, ``ldpc_core/ldpc_core.v``
     - netlists with scan chains and clock trees
   * - ``LEVEL/LEVEL_MODE_CORNER.lib``
     - timing model of one mode and corner (``func``, ``shift`` and
       ``capture`` of the top, ``func`` and ``shift`` of the core)
   * - ``LEVEL/LEVEL_MODE_CORNER.sdc``
     - constraints of one mode as the timer reads them at that corner
   * - ``LEVEL/LEVEL.spef``
     - parasitics of the flow's extraction of the final layout

Layout
------

The GDS is the flow's final stream of the top, with the four cores merged
from the core's own GDS as the cell ``ldpc_core``, placed four times. The
six memory macros and the standard cells are the kit's cells under their
own names (``RM_IHPSG13_1P_256x64_c2_bm_bist`` and so on), so the stream
holds their full layout, and each is drawn exactly as in the kit's GDS, on
every layer.

The flow's stream step adds the shapes of a second file's cell to a cell of
the same name, and the kit's memory files share the names of their inner
cells, 100 of which they draw differently. ``RSC_IHPSG13_CDLYX1`` and
``RM_IHPSG13_1P_COLCTRL2`` of the 512x32 memory, for example, carry shapes
on layer 235/4, a boundary marker, which the other memories' do not. Both
levels therefore stream the kit's cells from one file that ``make
kit-cells`` writes from the kit's own files (``flow/scripts/kit_cells.py``,
``build/kit/kit_cells.gds``). An inner cell that every file draws alike
stands in it once, under its own name. Each form of a cell that two files
draw differently takes the name of the first memory whose file holds that
form, for example ``RSC_IHPSG13_CDLYX1_1P_512x32_c2_bm_bist``, and a parent
of a renamed cell is renamed in the same way. The core's GDS is merged into
the top's through a copy in which the kit's cells are references to that
file's and the core's other cells carry the prefix ``ldpc_core_``
(``flow/ldpc_top/core_gds.py``). Every empty row holds
filler cells. The layout has no metal density fill, because the flow does
not run the fill step (``USE_FILL`` is not set).

Netlists
--------

``ldpc_top.v`` holds the module ``ldpc_top``, in which ``u_core0`` to
``u_core3`` are instances of ``ldpc_core``. ``ldpc_core.v`` holds that
module. Both are read and ``ldpc_top`` is linked. No module name is defined
in both files, and the read-back checks it. Fill and decap cells, which have
no signal pin, are left out of both netlists.

Timing models and constraints
-----------------------------

Each model is written with one corner loaded, because with several the fast
model would take the slow corner's clock-to-output. The models are written
from the resolved constraints with every ``set_driving_cell`` removed,
because the driving cell of the clock port would add its delay to every
arc. The integrator's own clock driver is therefore counted once. Clocks are
propagated, so every arc includes the block's clock tree.

Models are written for ``func``, ``shift`` and ``capture``, since the
modem's top level times functional operation, scan shift from the tester
and at-speed capture. ``bist`` has no model of its own: its constraints are
the same as those of ``func`` (same clocks, ``scan_mode`` and ``scan_en``
low), and ``make handoff`` fails if the two resolved SDC files differ. The
top's models take the core's models of the same corner, the ``shift`` model
in ``shift`` and the ``func`` model otherwise, because the core is
constrained alike in ``func``, ``capture`` and ``bist``.

The SDC files are written by OpenSTA's ``write_sdc`` after the project's
constraints are read for one mode, and source nothing. Port delays in the
project's constraints count from the mean clock arrival at the port
registers, which the timer resolves to a reference pin at each corner, so
each corner has its own file. The driving cells (``sg13g2_buf_4``) stay in
these files.

Parasitics
----------

Each level has one SPEF, from the flow's extraction of the final database at
nominal RC. The top's SPEF covers the top's own nets, with each core as an
instance, and the core's SPEF is read once for each core
(``read_spef -path u_core0 ldpc_core.spef`` and so on). The top's SPEF must
be written after the net renaming of ``flow/scripts/eco_names.tcl``. A SPEF
whose names do not match the netlist fails the read-back.

Read-back
---------

``make handoff`` fails on a view that is missing, empty or unreadable, and on
any error or warning in a session other than OpenSTA's note that two clocks
have no common period.

.. list-table::
   :header-rows: 1

   * - tool
     - reads
     - fails when
   * - KLayout (``flow/handoff/check_views.py``)
     - the GDS
     - the top cell is not ``ldpc_top`` alone, ``ldpc_core`` is not placed
       four times or is empty, a memory cell is missing
   * - KLayout (``scripts/check_kit_cells.py``)
     - the GDS, the kit's GDS of the standard cells and the six memories
     - a kit cell in the GDS, flattened, differs from the same cell
       flattened from the kit's GDS on any layer of either file: its
       XOR, its labels or its count of shapes
   * - Python (``flow/handoff/check_views.py``)
     - both netlists, the abstract
     - a module is defined twice or in both files, ``ldpc_core`` is not
       instantiated four times, a signal pin lacks ``ANTENNAGATEAREA`` or
       ``ANTENNADIFFAREA``
   * - OpenROAD (``flow/handoff/check_layout.tcl``)
     - the kit's LEF, the abstract, both netlists
     - the abstract has no block ``ldpc_top`` or a signal pin without an
       antenna gate area, linking fails, the four cores differ, the
       netlist's ports differ from the abstract's signal pins
   * - OpenSTA (``flow/handoff/check_timing.tcl``)
     - each level's netlist, SPEF, every SDC file and every model
     - a name in a SPEF or SDC is not found, a model lacks the cell, its
       pins differ from the ports, or it has no arcs
   * - ``diff``
     - the pin table below against the final database
     - ``doc/pin_table.inc`` is out of date (``make pin-table`` rewrites it)

``make handoff-bad-input`` runs the checks on copies of the views with one
file spoiled each, and fails unless every copy fails for its own reason.

.. list-table::
   :header-rows: 1

   * - spoiled file
     - reported
   * - the abstract before antenna annotation
     - ``pin clk of ... has no antenna gate area``
   * - ``ldpc_top_func_slow.lib`` cut after 20,000 bytes
     - ``ldpc_top_func_slow.lib line 643, unterminated string constant``
   * - ``ldpc_top.spef`` removed
     - ``ldpc_top.spef is missing or empty``
   * - the core's GDS in place of the top's
     - ``has top cells ['ldpc_core'], not ldpc_top alone``
   * - ``sg13g2_buf_1`` drawn twice on the same shapes
     - ``sg13g2_buf_1 has shapes ...`` (``check_views.py``) and
       ``sg13g2_buf_1 differs from ... on layer 8/0: 28 shapes against 14``
       (``check_kit_cells.py``)
   * - a core netlist that also defines ``ldpc_top``
     - ``module names in both netlists: ldpc_top``
   * - the pin table with ``clk`` renamed
     - ``doc/pin_table.inc differs from ...``

Pin order
=========

Every pin of the final layout is listed below, edge by edge (south, east,
north, west), and along each edge from west to east or from south to north.
Coordinates are in um from the die's southwest corner. The rules that place
them are under "Top pins" in :doc:`implementation`. The table is written
from the final database by ``scripts/pin_table.tcl`` (``make pin-table``).

.. include:: pin_table.inc

Clocks and port timing
======================

``clk`` enters at the southwest corner, ``ring_clk`` and ``tck`` on the
south edge. The port budgets (given under "Port timing" in :doc:`interface`)
count from the mean clock arrival at the block's own port registers. The
neighbours (the demapper, the deframer, the ring neighbours and the tester)
must therefore clock their registers at that latency, measured from their
own clock root as the block's is from its clock pin.

A neighbour clocked later than that latency takes setup margin from the
block's inputs and hold margin from its outputs. One clocked earlier takes
hold margin from the inputs and setup margin from the outputs. The first
table below gives the mean arrivals of sign-off's timing of the final
layout, which are the same in every mode. The second gives the allowed
mismatch of each port group, which is its worst slack in the direction
concerned, at any corner.

.. include:: clock_ports.inc

Setup binds at the slow corner and hold at the fast corner, and hold is the
same in every mode. The figures are the worst over all four modes and three
corners, from the ``.margins`` files that ``make handoff`` writes with
each SDC file (in ``build/handoff/ldpc_top/work/``), in a run that read
sign-off's extraction of each corner (``HANDOFF_TOP_TIMING_SPEF``). Both
tables are written from those files and sign-off's report by
``scripts/integration_tables.py`` (``make integration-tables``). The worst
input setup slack in the second table is the figure that sign-off reports.
``scan_mode`` and ``scan_en`` are constant in every mode and have no timed
path. The resets have no budget: each is bounded to one period
of its own clock from its port, as "Top port budgets" in
:doc:`implementation` states.

Early clocks are the tighter direction: the stream and ring inputs allow
about a fifth of a nanosecond at the fast corner (second table), so a
neighbour that clocks its output registers earlier than the block's latency
must add delay on that data.

Resets
======

``rst_n``, ``ring_rst_n`` and ``trst_n`` must each be low at power-up, as
"Resets" in :doc:`interface` requires. ``trst_n`` is the TAP's only reset,
so it must come from the chip's power-on reset, or from a tester that drives
it low at power-up, and must not be tied high.

Spare cells
===========

Each level holds groups of spare cells for metal-only fixes (see "Spare
cells" in :doc:`implementation`). Every input is tied, low except ``RESET_B``,
and every output is open, so a fix rewires only metal. A fix at the top uses
the top's spares, and one inside a core changes all four copies. The table
gives each spare's lower left corner in um, in the frame of its own level
(for a core, from the core's southwest corner). It is written from the final
databases by ``scripts/spare_table.py`` (``make spare-table``).

.. include:: spare_table.inc

Scan
====

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, for ``i`` from 0 to
9. It passes the top's own segment, then chain ``i`` of ``u_core0``,
``u_core1``, ``u_core2`` and ``u_core3`` in that order, and ends on a top
flip-flop next to the south pins. In release 1.3, chains 0 and 1 are
2,175 flip-flops long and the others 2,174, as the scan flush of its final
netlists measures them; the output slice's 17 flip-flops
are one run of chain 9, and 58 links over 300 um have an ``sg13g2_buf_8``
beside their driver. Release 1.2's chains 6 and 7 were 2,175 long and the
others 2,174. The scan flush (``make scanshift`` with the top's settings,
see "Scan shift" in :doc:`verification`) shifts every chain of the final
netlists through.

.. list-table:: Release 1.3
   :header-rows: 1

   * - chain
     - length (flush of the final netlists)
     - flip-flops in each core
   * - 0, 1, 2, 3, 4, 5, 6, 7, 8, 9
     - 2,175, 2,175, then 2,174 each
     - 520, 519, 520, 519, 519, 520, 519, 520, 519, 519

The top's segments hold 966 flip-flops in all, with two lockup latches in
each chain.

A lockup latch (``sg13g2_dllrq_1``) ends every segment that leaves a clock
tree: the top's segment where it changes from ``clk`` to ``ring_clk`` and
again before it enters ``u_core0``, and each core's chain before its
``scan_out``. The TAP's flip-flops are not scanned.

.. list-table::
   :header-rows: 1

   * - condition
     - shift
     - capture
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk`` and ``ring_clk``
     - one 25 MHz clock on both pins, in phase
     - ``clk`` at 115 MHz, ``ring_clk`` at 20 MHz
   * - ``rst_n``, ``ring_rst_n``
     - held high
     - held steady by the tester (they reach the flip-flops directly)
   * - ``trst_n``
     - held high, the TAP idle
     - held high, the TAP idle

In shift, ``scan_in`` is changed a quarter period before the rising edge and
``scan_out`` is read in the low phase of the clock, as in the flush run. A
full load takes 2,175 shift cycles, 87 us at 25 MHz.

Memory self-test
================

The TAP's instructions, the ``IDCODE`` value and the ``BIST_SELECT`` and
``BIST_STATUS`` registers are defined under "Test access port" in
:doc:`interface`, and the block's behaviour during a run under "BIST
procedure" there. The sequence below runs March C- on a set of memories and
reads the result. ``tck`` runs at 10 MHz, ``tms`` and ``tdi`` change on its
falling edge, and ``tdo`` is read on its rising edge. Bits are listed in
time order, one for each ``tck`` cycle.

Two scans from Run-Test/Idle back to Run-Test/Idle are used:

.. list-table::
   :header-rows: 1

   * - scan
     - ``tms``
     - ``tck`` cycles
     - states
   * - instruction, 4 bits
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - 10
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR (4 bits, the last
       leaving to Exit1-IR), Update-IR, Run-Test/Idle
   * - data, L bits
     - 1 0 0, then L - 1 zeros and a 1, then 1 0
     - L + 5
     - Select-DR-Scan, Capture-DR, Shift-DR (L bits, the last leaving to
       Exit1-DR), Update-DR, Run-Test/Idle

``tdi`` is 0 outside the shifted bits. During shift, bit ``k`` goes out on
``tdi`` in the cycle whose rising edge shifts it in, and ``tdo`` read at
that edge is bit ``k`` of the captured register.

.. list-table::
   :header-rows: 1

   * - step
     - action
     - ``tdi`` during shift, bit 0 first
     - ``tdo`` expected, bit 0 first
   * - 1
     - ``rst_n``, ``ring_rst_n`` and ``trst_n`` low for 20 ``tck`` cycles
       with ``tms`` high and every clock running, then released in that
       order; 4 more cycles with ``tms`` high, then one with ``tms`` low to
       Run-Test/Idle
     -
     -
   * - 2
     - data scan of 32 bits (``IDCODE``, selected by Test-Logic-Reset)
     - 32 zeros
     - 0x2005_11D3 (release 1.1: 0x1005_11D3, release 1.3: 0x3005_11D3,
       next mask set: 0x4005_11D3)
   * - 3
     - instruction scan, ``BIST_SELECT``
     - 0 0 1 0
     - 1 0 1 0
   * - 4
     - data scan of 19 bits; Update-DR requests the run
     - mask bits 0 to 17, then 1
     -
   * - 5
     - instruction scan, ``BIST_STATUS``
     - 1 0 1 0
     - 1 0 1 0
   * - 6
     - data scans of 53 bits, repeated until bit 36 reads 0
     - 53 zeros
     - bit 36 is 1 and all others 0 while the request is pending or the run
       goes on
   * - 7
     - the last scan of step 6
     -
     - bits 17:0 done, 35:18 fail, 36 zero, 52:37 ``BIST_CYCLES``

A memory has passed when its done bit is 1 and its fail bit 0. A memory not
in the mask reads 0 in both. With the mask 0x3FFFF (``tdi`` 1 in all 19
bits) all 18 memories run together, the run takes 5,129 ``clk`` cycles
(``BIST_CYCLES``, 44.6 us at 115 MHz, under the specification's limit of
12,000). In the testbench run the poll that first read bit 36 clear ended
6,118 ``clk`` cycles after the request. Each poll takes 58 ``tck`` cycles
(5.8 us).

The run is granted only once the block is quiet, so the input stream must be
able to finish a frame and the deframer must take the output, as
:doc:`interface` states. With the input idle and ``m_axis_tready`` high it
starts at once.

This exact sequence, with the mask 0x3FFFF, is ``bist_top_tb`` in
``scripts/bist_netlist_tb.v`` built without ``BIST_FAULTS``, which adds
memory faults and a second run. ``make bist-netlist`` runs it on the final
netlists of both levels and ``make bist-rtl`` on the RTL, and both printed
``BIST_CYCLES 5129`` and ``BIST PASS`` on the layout above. The top-level
testbench's ``bist`` test uses the same scans, but loads ``BIST_STATUS``
again before every read and interleaves register ring accesses, so it is not
a replay of this sequence.

Supply
======

``VDD`` and ``VSS`` each have six taps on TopMetal2, each 60 by 5 um, three
on the north edge and three on the south edge, over the spine. Their
positions are in the pin table. The modem's top level feeds the block from
those edges alone. The static drop is limited to 2% per rail at 1.25 times
the peak power, shared as 0.6% in the core and 1.0% at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - peak power, whole block: the low-SNR workload at the iteration limit
     - 226.4 mW (four cores at 54.80 mW and the top's own logic)
     - sign-off of ``ldpc_top``, each core at its own figure (see :doc:`power_peak`)
   * - power of one core, workload
     - 54.80 mW
     - sign-off of ``ldpc_core``, gate-level activity
   * - worst static drop, top, at the workload's power
     - 0.707% on VSS (8.48 mV, at ``u_core1``), 0.618% on VDD
     - sign-off of ``ldpc_top``
   * - worst static drop, core, at the workload's power
     - 0.028% (0.34 mV)
     - sign-off of ``ldpc_core``

These figures are main's (``runs/main-layout.rst``). Releases 1.0 to 1.3
have twelve taps a rail, three on each side of the die, and their drop at
the top is under 0.25%.

All 18 memories under BIST draw less than the workload by sign-off's own
method (:doc:`power_peak`).

Open items and estimates
========================

Both levels and the ECO passed sign-off in the run behind these figures
(``SIGNOFF PASS``, record ``runs/release-1.2.rst``). What the views leave to
the integrator:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - metal fill
     - Not in the GDS. The integrator's fill must keep the top's routing
       and pins clear.
   * - the GDS's kit cells
     - Each is drawn exactly as in the kit's GDS. Release 1.3's GDS as
       its own run streamed it was not (see `Layout`_ and
       ``runs/gds-kit-cells.rst``): the hand-off GDS of release 1.3 is its
       rebuild's databases streamed by ``make stream`` at 1bae3d1.
   * - glitch power
     - Counted neither by sign-off nor by ``make power``. The top's drop
       leaves a wide margin to the top's 1.0% (see `Supply`_).

These figures are estimates:

* The top's sign-off timing, clock latencies, power and IR drop read each
  core as its abstract (the core's Liberty model, with its own power at its
  pins). The flat timing of both netlists together (``make flat``, see
  :doc:`flat_checks`) checks the boundary and the clock across it.
* The top's timing models take the core's models, not its netlist.
* The extraction rules of the kit are nominal only. Sign-off takes the
  slow corner at 1.12 and the fast at 0.88 times their capacitance, and so
  do the hand-off's models and port tables, which read sign-off's
  extraction.

No figure rests on a typical-only memory model: the kit has slow, typical
and fast Liberty views of all six macros.
