Timing at 7.692 ns on release 1.3
=================================

The 130 MHz grade runs ``clk`` at 7.692 ns in ``func``, ``capture`` and
``bist``. This record times release 1.3's own final databases (attempt 4 of
:doc:`release-1.3`, 88e1384) at that period with nothing else changed: no
RTL, no layout, the same extraction, the same port budgets of the
specification, uncertainty, derates and clock limits. It says what fails,
where, why, and what the grade will need. All figures come from ``make
study-130`` on commit 7b6bff6, run on a copy of attempt 4's build folder,
with 4 threads.

How the period is set
---------------------

Both constraint files take the ``clk`` period from ``CLK_PERIOD_NS`` (a Tcl
or environment variable) and default to 8.695 ns, so the flow and every
committed configuration read as before. Shift keeps 40 ns. The study
configurations ``signoff/ldpc_core_130.toml`` and
``signoff/ldpc_top_130.toml`` are copies of the levels' own with the
variable set in each mode and their own design descriptions
(``designs/ldpc_core_130.json``, ``designs/ldpc_top_130.json``), whose
``period_ns`` and ``target_ns`` are 7.692. The locked limits keep 8.695 ns as
the longest period, which 7.692 ns meets, and sign-off's ``sdc`` check
passed at both levels (42 and 44 items). ``signoff validate`` reads every
configuration under ``signoff/``. Sign-off ran at 7.692 ns without any change
to a locked file or to the command, so no stand-in session was needed.

To show that release 1.3 reads as before, ``signoff run --only timing`` of
``signoff/ldpc_core.toml`` and ``signoff/ldpc_top.toml`` was run on the same
copy with the constraint files of f917461, which this record's runs use
too. It gave +0.549 and +0.172 ns of setup and +0.008 and +0.040 ns of
hold, and the constraints as sign-off read them back
(``effective.sdc``) are identical to attempt 4's in all four modes at both
levels.

Everything that scales with the period scales as in release 1.3: the scan
budget stays 25% of the period (1.923 ns), and the reset bounds and the
bounds on the crossings with ``clk`` are one ``clk`` period. The input and
output stream budgets (3.5 and 3.9 ns), the ring and TAP budgets, the
uncertainty, the derates and the clock limits are absolute and do not move.

The core's own port budget is set the way ``signoff/ldpc_core.toml``
derives it at 8.695 ns. The top's share (5.2 ns) covers the top's launch
register, about 2 mm of buffered wire along the spine and its own 0.26 ns of
uncertainty, none of which scales with the period, and the core gets the
rest: 2.492 ns of 7.692 ns where it had 3.495 ns. The core's constraints
therefore keep their input and output delays of 5.2 ns, and only the period
changes. The core's reset tree fails this split (below), while the flat
timing of the same paths passes by 3.5 ns, so the split is a choice for the
grade to make again, not a property of the layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it times
     - outcome
   * - sign-off, ``--only timing``
     - each level alone, the top with the core's Liberty view, every mode
       and corner
     - both FAIL on ``slack`` only; every other timing check passes
       (``sdc``, ``clocks``, ``electrical``, ``constrained``,
       ``exceptions``, ``corners``, ``parasitics``)
   * - sign-off, ``--only power``
     - the workload at 7.692 ns, typical corner
     - both pass; the top counts each core at its own 7.692 ns figure
   * - flat timing (``flat.mk``)
     - both final netlists in one session, slow and fast, ``func``,
       ``capture`` and ``bist``
     - FLAT TIMING FAIL, all on the input stream; boundary paths pass
   * - own sessions (``scripts/study_timing.tcl``)
     - every endpoint of the core alone, the top alone and the flat design,
       slow (setup) and fast (hold), three modes
     - the histograms and groups of the tables below

The own sessions read sign-off's netlists and extractions of the study runs
and the same constraints. On the core they agree with sign-off to the
picosecond. On the top alone they read the port paths 9 to 10 ps better than
sign-off does (-0.821 against -0.831 ns), so one endpoint at -0.004 ns in
sign-off passes there; the tables keep the own figures, and sign-off's are
quoted where they differ.

Setup and hold
--------------

Sign-off's worst setup and hold, before and after, are the first table of
the generated tables below. At 7.692 ns:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - setup TNS
     - failing setup endpoints
     - recovery
     - hold, fast
   * - ``ldpc_core`` (sign-off)
     - -0.454 ns
     - -54.72 ns
     - 420 of 10,879
     - -0.199 ns, 19 of 300, -1.728 ns
     - +0.008 ns
   * - ``ldpc_top`` (sign-off)
     - -0.831 ns
     - -3.835 ns
     - 14 of 2,695
     - +3.187 ns (own session)
     - +0.040 ns
   * - flat (``flat.mk``)
     - -0.962 ns
     - -214.26 ns (own session)
     - 1,644 of 45,881 (own session)
     - +3.034 ns (``capture``)
     - +0.003 ns

The three modes time the same paths. ``scan_mode`` reads nothing in the
core, and at the top ``capture`` adds only the reset bypass, so ``func``,
``capture`` and ``bist`` give the same setup figures at every level. Hold
does not move: the core's +0.008 ns, the top's +0.040 ns and the flat
+0.003 ns are release 1.3's to the picosecond, since hold is checked on one
edge and nothing in its paths depends on the period.

The histograms give endpoint slack at 7.692 ns in 0.1 ns steps. A period of
8.0 ns (125 MHz) adds 8.0 - 7.692 = 0.308 ns to every slack that is timed
against a ``clk`` edge, so the endpoints that fail at 8.0 ns are those below
-0.308 ns; the tables count them exactly, and count those below -1.003 ns
(none) as a check against release 1.3, which passes at 8.695 ns. The shift is
not exact for the scan ports and the bounded crossings, whose budgets follow
the period, nor for the lockup latches, which open on the falling edge and
gain half of it, but none of them is near zero. At 8.0 ns, 25 of the core's
endpoints fail, 5 of the top's and 91 in the flat design.

Where it fails
--------------

Every failing endpoint at both levels and in the flat design falls in three
groups.

.. list-table::
   :header-rows: 1

   * - class
     - core alone
     - top alone
     - flat
     - worst path
   * - control fanout
     - 420, -0.454 ns
     - none
     - 1,625, -0.450 ns
     - ``u_inverse`` stage 0 ``phase`` to a butterfly's ``low_cost``
   * - port
     - none
     - 13, -0.821 ns
     - 19, -0.962 ns
     - ``s_axis_tvalid`` to ``u_axis_in.s_axis_tready``
   * - reset
     - 19, -0.199 ns
     - none
     - none
     - ``rst_n`` to ``u_bist`` address registers
   * - memory read
     - +0.061 ns
     - +0.008 ns
     - +0.008 ns
     - ``u_in_buf`` port B, ``u_chk_lo`` in each core
   * - memory write and address
     - +4.849 ns
     - +3.795 ns
     - +3.795 ns
     -
   * - datapath stage
     - +0.876 ns
     - +3.244 ns
     - +0.867 ns
     - ``u_update`` to ``u_syndrome``
   * - boundary
     -
     - +1.012 ns
     - +0.753 ns
     - ``u_core1`` idle to ``u_dispatcher``
   * - scan
     - +0.696 ns
     - +0.884 ns
     - +0.608 ns
     - a core's lockup latch to the next core's scan input
   * - BIST
     - +1.227 ns
     - +1.313 ns
     - +1.055 ns
     - a core's idle to ``u_bist_ctrl.bist_cycles``

A class is decided from each endpoint's worst path by
``scripts/study_slack.py``: recovery and removal are reset; a scan input,
scan port or lockup latch is scan; a path that starts or ends in
``u_bist``, ``u_bist_ctrl`` or ``u_tap``, or ends on a memory's BIST pin, is
BIST; a start on a memory's data output is a memory read, an end on a memory
pin a memory write or address; a port at either end is a port path; a path
between partitions (or a pin of the core's view at the top) is a boundary
path; a register that launches the worst path of 16 endpoints or more is
control fanout; the rest are datapath stages. The failing control-fanout
endpoints all start at the eight ``phase`` registers of the two transforms
(``g_half.g_stage[s].phase`` in ``u_forward`` and ``u_inverse``), 122 in
``u_forward`` and 298 in ``u_inverse`` in the core. At the top, seven
endpoints fail in ``u_axis_in`` and six in ``u_axis_out``.

Memory reads
~~~~~~~~~~~~

Every memory output drives one register at its pins, so each memory's read
capture is one path, listed for all 18 memories in the generated tables. All
pass, and none has room:

.. list-table::
   :header-rows: 1

   * - memories
     - macro
     - clock to output, slow
     - read slack at 7.692 ns
   * - ``u_in_buf``, port B
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 6.974 ns
     - +0.008 ns
   * - ``u_chk_lo`` of each core
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6.807 ns
     - +0.061 ns
   * - ``u_chk_hi`` of each core
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     -
     - +0.158 ns
   * - ``u_post_hi`` of each core
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     -
     - +1.396 ns
   * - ``u_post_lo`` of each core
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     -
     - +1.570 ns
   * - ``u_reorder``, port B
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     -
     - +1.611 ns

The clock-to-output figures include the 5% derate. No logic change moves
them. What is left is the clock: in release 1.3's tree the worst capture
register of ``u_chk_lo`` is clocked 0.427 ns before its memory (1.988
against 2.415 ns, on different last buffers), and that of ``u_in_buf``
0.396 ns before (2.884 against 3.280 ns)::

   0.005    2.415 ^ u_chk_lo/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   6.807    9.222 ^ u_chk_lo/u_macro/A_DOUT[45] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.015    9.680 ^ u_chk_lo/read_data[45]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.061   slack (MET)

The plan's rule that a memory's clock pin and its capture registers share
the last clock buffer is not met for these bits. Met, it gives each of
these reads about 0.4 ns, which the grade will need, since a new placement
can lose the 8 to 61 ps that remain now. The fix is in the flow (the
capture registers on the memory's leaf, or a stated delay on their clock),
not in the RTL.

Control fanout in the transforms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``BUTTERFLIES`` = 4 each transform stage keeps one ``phase`` register,
which selects the half of the pairs that the stage's four butterflies work
on. It drives 72 operand select lines and two clock gates through a tree of
five buffers, which takes 1.38 ns, before a butterfly's sum or difference
(``log_add``, 5.7 ns) reaches its register::

   0.372    2.534 v u_inverse/g_half.g_stage[0].phase$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.287    2.820 v u_inverse/fanout14379/X (sg13g2_buf_2)
   0.290    3.917 v u_inverse/place13180/X (sg13g2_buf_1)
   0.465    6.742 ^ u_inverse/_07138_/Y (sg13g2_xnor2_1)
   0.183    9.614 ^ u_inverse/_07251_/Y (sg13g2_nand2_1)
  -0.454   slack (VIOLATED)

The buffer tree's wires are 32 to 396 um, and the largest data slew on the
path is 0.495 ns at ``_07138_``. The launch register is clocked at 2.162 ns
and the capture register, behind the stage's clock gate, at 2.073 ns. The
fix is RTL inside the pipeline table: a copy of ``phase`` for each
butterfly (or each bank), reset and toggled like the others, so that no
copy drives more than about 20 selects, or selects precomputed one cycle
earlier from the same count. Either costs no cycle: the read, write and
loop cycles of the pipeline table stay, the core's bench figures stay at
7,598 cycles a frame and 1,026 an iteration (limits 8,600 and 1,100), and
24 registers are added in each core. A pipeline register inside the
transform is not an option. One more cycle moves the posterior writes from
odd to even cycles, where the reads are; two make the check loop 35 cycles
against the 34 allowed, move the stop decision past the next iteration's
first write, and add a two-cycle stall at every layer boundary, since each
bypassed read (write one cycle after the read) would then have to wait
(about 1,042 cycles an iteration and 7,710 a frame).

Input stream
~~~~~~~~~~~~

``s_axis_tready`` is registered, but its next value depends on
``s_axis_tvalid`` and ``s_axis_tlast`` of the same cycle through the beat
counter, the end-of-frame test, the slot state and the hold between frames.
From the input buffer at the north pins, the path crosses 812 um of wire to
the spine and 15 cells, two of them buffers::

   3.500    6.754 ^ input external delay
   0.315    7.115 ^ input893/X (sg13g2_buf_4)
   0.259    7.374 v _5016_/Y (sg13g2_nand2_2)
   0.214   10.766 v _5271_/Y (sg13g2_a221oi_1)
  -0.821   slack (VIOLATED)

The counters ``frames_in`` and ``frames_dropped`` fail on the same terms
(-0.704 ns at sign-off). The interface holds ``s_axis_tready`` to this rule,
so a skid buffer is not an option. The fix is RTL and floorplan: the
``s_axis_tready`` register and the input's first registers beside the north
pins, at most two gates from ``s_axis_tvalid`` and ``s_axis_tlast``, with
every other term precomputed in registers for both values of each, and the
frame counters driven from a registered copy of the beat. This costs no
cycle of the stream; the counters change one cycle later, which no bench
figure reads. The pin-to-register budget is 7.692 - 3.5 - 0.26 - 0.32 =
about 3.6 ns.

Output stream
~~~~~~~~~~~~~

``m_axis_tready`` enables the output register slice and the frame counters
in ``u_axis_out``, and misses by 0.206 ns at ``m_axis_tdata[5]`` at the top
alone (0.216 ns at sign-off, 0.347 ns in the flat session). The slice's
registers stand at the east edge, but the logic that loads them does not:
the ready crosses 1,765 um from its input buffer to that logic, and the
loaded byte returns 1,780 um through eleven wire buffers::

   3.900    7.154 v input external delay
   0.156    7.355 v input856/X (sg13g2_buf_16)
   0.355    8.776 ^ _5835_/Y (sg13g2_a22oi_1)
   0.145   10.129 ^ wire9339/X (sg13g2_buf_16)
   0.137   10.583 ^ wire7200/X (sg13g2_buf_2)
  -0.206   slack (VIOLATED)

The fix is a two-entry register slice at the east edge, its load logic
beside its registers, that takes ``m_axis_tready`` into one register, with
the counters on a registered ``frame_sent``. It adds one cycle of latency to the output,
not to its rate, and its occupancy must join the quiet condition that BIST
waits for.

Reset and the core's port budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the core alone, ``rst_n`` arrives 5.2 ns after the mean clock arrival and
crosses the core's reset tree (an input buffer and five buffers, 1.9 ns) to
the recovery check of 19 registers in ``u_bist``, ``u_ctrl`` and
``u_inverse``, -0.199 ns at worst. In
the flat design the same registers are reached from the top's reset
synchronizer with +3.504 ns. The failure comes from the split of the period,
not from the layout. Either the grade gives ``rst_n`` its own budget from
the top's synchronizer, or the core's flow builds a faster reset tree;
the flat timing, which judges the real path, passes either way.

Boundary, scan and BIST
~~~~~~~~~~~~~~~~~~~~~~~

Paths between the top and the cores pass in the flat design: top to core
+3.504 ns (the reset), core to top +0.754 ns (``u_core1`` idle to
``u_dispatcher``), core to core +0.608 ns (a lockup latch to a scan input in ``func``). The
first two are release 1.3's figures less 1.003 ns; the latch path loses half
of that, since the latch opens on the falling edge. Scan passes at the 1.923 ns budget
(+0.608 ns flat, +0.696 ns at the core's ``scan_out``), and so do the BIST
engines and their results (+1.055 ns flat).

In the flat design the input stream reads 0.14 ns worse than at the top
alone, because ``at_mean_arrival`` there takes its reference from all
registers, the cores' too (a core register at 3.395 ns against a top
register at 3.254 ns). Sign-off judges the ports on the top alone.

Power at 130 MHz
----------------

Sign-off's power of release 1.3's layout on the workload at 7.692 ns,
typical corner, is 62.10 mW a core and 256.30 mW at the top, against 54.93
and 226.74 mW at 8.695 ns. The energy of the workload does not change
(58,090 nJ a core against 58,091 nJ), so every group grows by the clock
ratio, 8.695 / 7.692 = 1.130. The top's own clock network draws 2.90 mW, the
rest of the top's own logic 4.98 mW. The groups are in the generated tables.
The goals planned for the grade are 64.0 and 266.8 mW, and 3.05 mW for the
top's clock network.

With the core's study run (a partial one) named as the core's report,
sign-off counted no power for the cores: the top read 7.885 mW, with the
note that the core's power is only what Liberty and ``power.macro_mw``
state. With release 1.3's report it read 227.62 mW, each core at its
8.695 ns figure. ``signoff/ldpc_top_130.toml`` therefore keeps release
1.3's report and states each core's 62.103 mW (``power.macro_mw``), and
``make study-130`` stops if that figure and the core's run differ.

The BIST power variants (``signoff/ldpc_core_bist.toml``,
``signoff/ldpc_top_bist.toml``) were not run. Their windows are times at
8.695 ns (200 to 22,300 ns in the core, 4,017.552 to 26,331.488 ns at the
top, from the request to the first memory done), and the top's counts each
core at the core's BIST figure at 8.695 ns (54.65 mW). At 7.692 ns the core's
window ends after the same number of cycles, 7.692 / 8.695 as late, but the
top's request comes through the TAP at 10 MHz, whose steps do not scale, so
both windows must be derived again from the benches' cycle figures, and the
top's core figure from the core's BIST run at 7.692 ns.

What the grade will need
------------------------

* RTL: a copy of each transform stage's ``phase`` for each butterfly, or
  precomputed selects (1,625 endpoints in the flat design, -0.45 ns; no
  cycle, 24 registers a core).
* RTL and floorplan: ``s_axis_tready`` and the input's first registers at
  the north pins with precomputed terms, the frame counters from a
  registered beat (-0.82 ns at the top alone, -0.96 ns flat; no cycle).
* RTL: a register slice for ``m_axis_tready`` at the east edge, its
  occupancy in BIST's quiet condition (-0.21 ns; one cycle of output
  latency).
* Flow: each memory's capture registers on its last clock buffer; today
  ``u_chk_lo`` and ``u_in_buf`` capture 0.43 and 0.40 ns early and read
  +0.061 and +0.008 ns.
* Constraints: the core's port budget derived again with ``rst_n`` apart,
  or a faster reset tree in the core (-0.199 ns at the core alone,
  +3.504 ns flat).
* Power: the BIST windows and the top's core figure derived again at
  7.692 ns; the workload's 62.10 and 256.30 mW stand against 64.0 and
  266.8 mW.

What was not run or checked
---------------------------

The typical corner was timed by sign-off only (its figures are in the
study runs' reports). The own sessions cover ``func``, ``capture`` and
``bist`` and leave out ``shift``, whose period stays 40 ns. The top alone is
timed with release 1.3's Liberty view of the core, written at 8.695 ns; its
arcs do not depend on the period, which the flat timing confirms. Wire
lengths are the routed lengths of each net on a worst path, read from
sign-off's database of each level. Neither the BIST power nor IR drop was
run at 7.692 ns.

Tables
------

.. include:: timing-130-tables.inc
