=====================
Flat timing and clock
=====================

Sign-off times the top with the core's Liberty view, so a path that crosses
the boundary of an ``ldpc_core`` partition is timed only up to the core's
pins, and the clock figures of the two levels are composed from those of each
level. The flat checks time the top and its four cores as one design, the
top's netlist with ``u_core0`` to ``u_core3`` linked to the core's netlist and
each level with its extracted parasitics, in one OpenSTA (``sta``) session for
each corner and mode. ``flat.mk`` holds the targets, which write under
``build/verify/flat``.

Inputs
======

The netlists are written from the final databases with
``scripts/export_netlist.tcl``. Each input can be set on the make command
line.

.. list-table::
   :header-rows: 1

   * - input
     - default
     - variable
   * - core database
     - ``build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.odb``
     - ``FLAT_CORE_ODB``
   * - top database
     - ``build/ldpc_top/results/ihp-sg13g2/ldpc_top/base/6_final.odb``
     - ``FLAT_TOP_ODB``
   * - core parasitics, read into each of the four instances
     - ``build/signoff/ldpc_core/parasitics/@CORNER@.spef``
     - ``FLAT_CORE_SPEF``
   * - top parasitics
     - ``build/signoff/ldpc_top/parasitics/@CORNER@.spef``
     - ``FLAT_TOP_SPEF``
   * - constraints
     - ``sdc/ldpc_top.sdc``
     - ``FLAT_SDC``
   * - modes
     - ``func shift capture bist``
     - ``FLAT_MODES``

The slow corner reads the kit's ``slow_1p08V_125C`` views of the cells and
the SRAMs, and the fast corner the cells' ``fast_1p32V_m40C`` and the SRAMs'
``fast_1p32V_m55C``. Only the memories that the netlists instantiate are
read. Note that sign-off times the cells with the copies of these views in
``$FLOW_HOME/platforms/ihp-sg13g2/lib``, which differ from the kit's in some
pin capacitances. On the repaired core alone (fast corner, ``func``, sign-off's
parasitics) the worst hold slack is -0.011 ns with the kit's views and
0.023 ns with the platform's copies, which is the figure that sign-off
reports.

The parasitics are those that sign-off extracts for each level and corner
when it runs on the final database. The files of the
two corners differ only in their capacitance unit, 1.12 pF at the slow
corner and 0.88 pF at the fast. ``@CORNER@`` stands for the corner's name
(``slow_1p08V_125C`` or ``fast_1p32V_m40C``). The flow's ``6_final.spef`` is
not used by default for two reasons. It is extracted once, with nominal RC,
for both corners. And the top's is written before the renaming stage
(``flow/scripts/eco_names.tcl``) gives new names to the nets that carry an
instance's name, so it does not match the final netlist. With it, the
session stops on ``Warning 1652`` for the nodes of the renamed
``clock_delay_*`` nets. Either file can still be named in the variables.

Session
=======

Both scripts load the design in the same way (``scripts/flat_timing.tcl``,
whose first part ``scripts/flat_clock.tcl`` sources):

#. The Liberty views of the corner.
#. Both netlists, linked as ``ldpc_top`` with no black boxes.
#. The top's SPEF, then the core's SPEF once for each instance
   (``read_spef -path u_coreN``).
#. The SDC, with ``SIGNOFF_MODE`` set to the mode as sign-off sets it, and
   ``clock_tree_built`` set. All clocks are propagated.
#. Both SPEF files again.

The order of the parasitics matters. Read after a core's, the top's SPEF
cuts the core's part off every net that crosses the boundary, which then
counts as partly annotated. The second reading follows the SDC because a
port load that is set after the parasitics is timed wrongly until the SPEF
is read again.

A session fails on a missing input file, on any warning or error while the
Liberty, the netlists, the SPEF or the SDC are read (an unknown cell or
module, a SPEF net or pin that the netlist lacks, a constraint that matches
nothing), and when a driver that has loads has no parasitics or only part of
them. A driver without loads, such as an unread input port or the output of
a clock tree's dummy load, needs none.

Flat timing
===========

Every constrained path is timed as the SDC constrains it, derates,
uncertainty and exceptions included. The worst setup and hold slack is
reported for each group below. Setup covers all late checks (setup,
recovery, the bounds on crossings and resets), and hold all early checks.

.. list-table::
   :header-rows: 1

   * - group
     - paths
   * - ``top_to_core``
     - from a flip-flop, latch or SRAM of the top, or an input port, to a
       flip-flop, latch or SRAM of any core
   * - ``core_to_top``
     - from any core to a flip-flop, latch or SRAM of the top, or an output
       port
   * - ``core_to_core``
     - from any core through an output pin of a core to any core, such as
       the scan chains that run from one core into the next
   * - ``all``
     - every path of the design, those inside the cores and inside the top
       included

A session passes when no slack is negative and both ``top_to_core`` and
``core_to_top`` hold at least one path. ``core_to_core`` may be empty in a
mode. The report (``timing.CORNER.MODE.rpt``) gives the slack and both ends of
each group's worst path, then the full paths with the clock tree expanded.
``flat-timing`` tabulates the eight reports in ``timing.txt`` and fails when
any of them is missing or fails.

The port budgets of the SDC count from the mean clock arrival at the
registers (``at_mean_arrival``). In the flat session that mean is taken
over the registers of all five netlists, while sign-off of the top takes it
over the top's registers alone. Paths from and to the ports are therefore
timed against another reference register than at sign-off, and their slack
can differ from the top's sign-off figures.

Flat clock
==========

The clock figures follow the rules of ``scripts/clock_insertion.tcl``, on
the flat design. The derates of the SDC are removed, so every figure is a
nominal delay. The sinks of ``clk`` are every flip-flop and latch clock pin
on ``clk`` and every clock pin of the 18 SRAMs (``A_CLK``, ``A_BIST_CLK``,
and ``B_CLK`` and ``B_BIST_CLK`` of the two-port memories), at the top and
in all four cores. Insertion is the arrival at a sink, counted from the
``clk`` port, and skew is the largest less the smallest insertion of one
corner and mode. A sink behind an inverting branch is counted from the clock
edge that reaches it first. ``ring_clk`` and ``tck``, which clock only
registers of the top, are measured in the same way.

The limits of the clock insertion check apply: insertion of ``clk``, skew of
each of the three clocks, and the area of the hold buffers against the
standard cells of each level. The insertion of ``ring_clk`` and ``tck`` is
reported without a limit, because the specification counts insertion from
the corner pin. Hold buffers are the instances named ``holdN`` by the flow's
hold repair, and cell areas are the Liberty areas of all cells but the
memories, fillers and decaps. A sink without an arrival fails the check, as
does a clock that reaches no register.

Bad inputs
==========

``flat-bad-input`` runs the timing session twice at the fast corner in
``func``, and fails unless both runs fail for the stated reason.

.. list-table::
   :header-rows: 1

   * - input
     - expected failure
   * - ``tests/cases/flat_core0_clock_late.sdc``: the top's SDC, with
       derates of 2.0 on the clock buffers (``clkbuf_*``) and clock nets
       (``clknet_*``) of ``u_core0``, so that its registers are clocked late
       by about the core's internal latency
     - negative hold slack in ``top_to_core``
   * - a core SPEF that does not exist
     - ``missing input``

Running
=======

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``flat-netlists``
     - writes ``ldpc_core.v`` and ``ldpc_top.v`` from the databases
   * - ``flat-timing``
     - the netlists, then a timing session for each corner and mode,
       ``FLAT_JOBS`` (4) at a time, and the table
   * - ``flat-clock``
     - the netlists, then a clock session for each corner and mode, and the
       table
   * - ``flat``
     - both
   * - ``flat-bad-input``
     - the two bad inputs above

The scripts also time a single level. Without ``FLAT_CORE_NETLIST`` the
netlist in ``FLAT_TOP_NETLIST`` is linked alone, as the design named by
``FLAT_DESIGN``, and only the group ``all`` is reported. A top linked alone
reads the core's Liberty view from ``FLAT_LIBERTY``.

Results
=======

The checks ran on the top's routed database of 371b523 and the repaired
core of 488b76c that it was built on, each with sign-off's parasitics of
that database (runs ``core-signoff-2`` and ``top-signoff-3``). All 16
sessions read their inputs without a warning, and every driver with loads
is annotated (1,817 drivers). The flat design holds 1,089 sequential cells
at the top and 5,208 in each core. Both checks pass.

.. list-table:: Flat timing, worst slack (ns)
   :header-rows: 1

   * - corner, modes
     - check
     - ``top_to_core``
     - ``core_to_top``
     - ``core_to_core``
     - ``all``
   * - slow, ``func``, ``capture``, ``bist``
     - setup
     - 3.442 to 3.629
     - 1.977
     - 0.836
     - 0.236
   * - slow, ``shift``
     - setup
     - 16.384
     - 17.868
     - 16.488
     - 13.215
   * - slow, every mode
     - hold
     - 0.819
     - 0.685
     - 5.504 (21.157 in ``shift``)
     - 0.088
   * - fast, every mode but ``shift``
     - setup
     - 6.588 to 6.643
     - 3.271
     - 2.798
     - 2.757
   * - fast, ``shift``
     - setup
     - 18.521
     - 18.923
     - 18.451
     - 14.171
   * - fast, every mode
     - hold
     - 0.205
     - 0.285
     - 4.751 (20.404 in ``shift``)
     - 0.008

The worst setup path of the slow corner lies inside ``u_core2``, from the
phase flip-flop of an inverse transform stage to its butterfly. The worst
hold path of the fast corner lies inside ``u_core2`` too, from
``u_update/post_write_data[92]`` to ``A_DIN[28]`` of ``u_post_hi``, 8 ps,
where sign-off of the core alone reads +0.023 ns with the platform's
Liberty.
Across the boundary the tightest setup path runs from the lockup latch at
the end of ``u_core1``'s chain 8 to a scan input in ``u_core2`` (+0.836 ns),
and the tightest hold paths are ``u_llr_expander.load_data[93]`` to
``u_core2/load_data_pin[93]`` (+0.205 ns) and ``u_core2/u_ctrl/unload_valid``
to ``u_unload_arbiter.hold_data[32]`` (+0.285 ns).

.. list-table:: Flat clock (ns), equal in every mode
   :header-rows: 1

   * - corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``ring_clk`` insertion
     - ``ring_clk`` skew
     - ``tck`` insertion
     - ``tck`` skew
   * - slow
     - 2.936 to 3.406
     - 0.470
     - 3.573 to 3.605
     - 0.033
     - 0.565 to 0.620
     - 0.055
   * - fast
     - 1.368 to 1.560
     - 0.192
     - 1.536 to 1.565
     - 0.029
     - 0.238 to 0.268
     - 0.029

``clk`` has 21,710 sinks (21,670 register clock pins and 40 SRAM clock
pins). The earliest sink of the slow corner is
``u_core0/u_delay.difference_stage[738]`` at 2.936 ns, the latest the
top's ``u_dispatcher.core_sequence[2]`` at 3.406 ns. Hold buffers are 238
cells and 3,886 of 145,329 um2 (2.67%) at the top, and 758 cells and 12,378
of 672,879 um2 (1.84%) in each core.

The build before 371b523 read 2.553 to 3.454 ns and 0.901 ns of skew, over
the 0.8 ns target, because the tree hook had moved
``u_reorder_buffer.slot_status[27]`` from a memory's leaf onto an upper
branch, ``clknet_1_0_0_clock_top_regs``.
Sign-off's clocks check passed on that build, since it judges the port
registers only.

On the core alone, with the same database and parasitics, this script gives
the figures of ``scripts/clock_insertion.tcl`` at the slow corner: 2.016 to
2.414 ns and 651 hold buffers after clock tree synthesis, and 1.863 to
2.245 ns and 672 hold buffers on the routed core before its repair. The cell
areas differ by under 0.01%, since this script takes the Liberty area and
that one the LEF area.

Both bad inputs fail as they must. The late clock of ``u_core0`` gives
``FAIL hold top_to_core slack -0.2587 ns`` (from
``u_llr_expander.load_valid[0]`` to ``u_core0/load_valid_pin``), and the
missing SPEF stops the session with ``missing input``.
