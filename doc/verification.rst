============
Verification
============

Each level has one self-checking testbench, written from :doc:`specification`
and :doc:`interface` alone: ``ldpc_core_tb`` (``tb/ldpc_core_tb.sv``) for
``ldpc_core`` and ``ldpc_top_tb`` (``tb/ldpc_top_tb.sv``) for ``ldpc_top``. The
benches see the design only at its ports, so every check below is a check of
port behaviour. The BIST fault runs also place faults in the memories,
through the SRAM models of ``tb/sram_fault_models.sv`` (see Memory faults
below). Expected data come from the reference model through the
vector sets in ``tests/cases`` (formats in ``tests/cases/README.rst``), read
with ``$readmemh``. A missing or short vector file fails the run.

``signoff run`` builds each bench with Verilator and runs it once for every
``plusargs`` entry of ``designs/ldpc_core.json`` and ``designs/ldpc_top.json``,
with ``+period_ns`` giving the ``clk`` period. A run passes when its last line
is ``BENCH PASS``. Every error prints a ``BENCH FAIL`` line, and a run stops
after eight of them. Each run has a watchdog on ``clk`` cycles.

Vector sets
===========

The benches use the sets ``low_snr``, ``iters``, ``snr``, ``limit`` and
``edge`` of ``tests/cases``. The limit that a record was decoded with is
taken from bits 11:8 of its status line, so the benches do not depend on the
order of the ``limit`` records.

Core testbench
==============

The bench plays the part of the top. It starts a frame only when
``stat_idle`` is high, drives 256 consecutive load beats from
``NAME.exp.hex`` with ``load_last`` on the last, and checks every unload word
against ``NAME.out.hex`` and ``NAME.status.hex``. Inputs change on the falling
edge of ``clk`` and outputs are sampled on the rising edge.

Checks made in every run:

* Every unload word, ``unload_status`` on every word, exactly 32 words a
  frame, ``unload_last`` on word 31 only.
* ``stat_frame_done`` high exactly in the cycle of word 31.
* Consecutive unload words at least four cycles apart.
* No unload word without a frame in flight, and none while ``rst_n`` is low.
* ``stat_idle`` low from the fourth cycle after the first load beat until
  the first unload word, and high again within eight cycles after the last
  word or after reset.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - figures
   * - ``workload``
     - the 16 ``low_snr`` frames back to back at limit 7
     - ``frame_cycles``
   * - ``iters``
     - the 14 ``iters`` frames: early stop after each count from 1 to 7
     - ``iteration_cycles``
   * - ``snr``
     - the 24 ``snr`` frames, with random idle gaps between frames
     -
   * - ``limit``
     - the ``limit`` records with ``cfg_max_iter`` at the record's limit only
       in the cycle of the first load beat, the other limit (3 or 7) before
       and after it, and 1 from the middle of the decoding. Then two
       ``iters`` frames with ``cfg_max_iter`` of 0 at the first beat, which
       must run as limit 1 (the second is checked for status only, since the
       vectors hold no output for it)
     -
   * - ``reset``
     - ``rst_n`` asserted during a load, while iterating and during an
       unload. Each time a new frame starts in the first cycle after the
       release, without waiting for ``stat_idle``, and decodes correctly,
       and no word of the interrupted frame appears
     -
   * - ``bist``
     - all four memories, then ``u_post_hi`` alone with ``bist_select``
       changed in the cycle after the rise, then a stop by lowering
       ``bist_run`` after 1,000 cycles, then a ``low_snr`` frame. Then four
       runs of all memories stopped 1, 2, 3 and 4 cycles after the rise,
       while the memories still hold that frame
     - ``bist_cycles``
   * - ``bist_faults``
     - eight runs of all four memories, each with one memory fault: a
       stuck-at cell in each memory in turn, then a coupling fault in each
       (see Memory faults)
     -
   * - ``edge``
     - the two ``edge`` frames
     -

In ``bist`` and ``bist_faults``, no done or fail bit may rise in the first six
cycles of a run, done bits must be clear six cycles after the start, stay
clear outside the selection, and be held after ``bist_run`` falls.
``bist_faults`` ends with a run of memory 0 alone and then of memory 3, which
failed in the run before, so an old fail bit seen at the start fails it.
Fail bits must stay clear in ``bist``, and in ``bist_faults`` equal the faulty
memory's bit alone. Each engine must be done between 10 d and 10 d + 256
cycles after the start, d being its memory's depth (2,560 to 2,816 cycles for
the posteriors, 5,120 to 5,376 for the check messages), so the posterior
memories are done before the check-message memories. After a stop no done bit
may rise in the following 3,000 cycles. A run stopped within four cycles of
its start has made no comparison yet, so no done or fail bit may rise in the
40 cycles after such a stop.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
   * - ``frame_cycles``
     - ``workload``
     - cycles from the first load beat at the pins to the last unload word,
       the worst frame of the run
   * - ``iteration_cycles``
     - ``iters``
     - mean frame cycles of the frames that stop after k + 1 iterations less
       those that stop after k, the worst over k from 1 to 6
   * - ``bist_cycles``
     - ``bist``
     - cycles from the rise of ``bist_run`` at the pins to the last done bit
       of the four memories

``iteration_cycles`` is derived rather than measured, because an iteration
boundary is not visible at the ports. All ``iters`` frames converge, so the
frames of two neighbouring counts differ only by one iteration.

Top testbench
=============

The bench drives the three clocks asynchronously: ``clk`` at ``+period_ns``,
``ring_clk`` at 50 ns and ``tck`` at 100 ns, with start offsets of 7.3 ns and
31.1 ns. It contains five parts that run in every test.

.. list-table::
   :header-rows: 1

   * - part
     - function
   * - source
     - sends ``NAME.llr.hex`` frames on ``s_axis``, optionally with random
       gaps, and can cut a frame short or leave out TLAST
   * - input model
     - applies the framing rule to the accepted beats and keeps the list of
       complete frames in arrival order, and the bench's own counts of
       input, dropped, output and failed frames
   * - sink
     - drives ``m_axis_tready`` always high, random (three quarters high) or
       low, and checks every accepted beat in arrival order
   * - ring master
     - sends idle bytes and frames for other nodes all the time, and
       register accesses on request
   * - TAP driver
     - drives ``tms`` and ``tdi`` on the falling edge of ``tck`` and samples
       ``tdo`` on the rising edge, and follows the TAP state itself

All three resets fall at 1 ns. ``rst_n`` and ``ring_rst_n`` rise at 101 ns
and fall again at 251 ns, after three ``ring_clk`` edges have set their
reset synchronizers. In simulation a synchronizer that starts low from a
random state gives the flip-flops behind it no falling edge, so only the
second fall is sure to reset them. Between the two falls the cores run from
that random state with ``rst_n`` high. The bench therefore turns the design's
assertions off at time 0 and back on four ``clk`` cycles after the second
fall, while every reset is still low. The port checks below start with that
second fall.

Checks made in every run:

* Beat ``b`` of a frame is byte ``b mod 2`` of word ``b / 2`` of its
  ``NAME.out.hex`` frame (low byte for even ``b``), TLAST is on beat 63 only,
  and ``m_axis_tuser`` is ``{0, sequence, converged, iterations}`` with the
  sequence number counting output frames since reset, modulo 8.
* While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the next cycle
  keeps ``m_axis_tvalid`` high and TDATA, TUSER and TLAST unchanged.
* No output beat without an expected frame.
* ``s_axis_tready`` and ``m_axis_tvalid`` low 1 ns after ``rst_n`` falls, at
  every rising edge of ``clk`` while it is low, and at the first two rising
  edges after its release. No input beat is taken in reset.
* A byte sampled on ``ring_in`` at a rising edge of ``ring_clk`` is on
  ``ring_out`` at the sixth rising edge after, with its marker. The hop
  count leaves decremented. Byte 3 of an access leaves with bits 7:2
  unchanged and bits 1:0 either 01 (done) or 10 (not ready). Byte 2 leaves
  unchanged for a write and for not ready.
* ``ring_out_data`` and ``ring_out_mark`` are 0 while ``ring_rst_n`` is low,
  and no marker leaves for a byte that was inside the node or arrived
  during the reset. A byte that arrives in the first cycle after the
  release is passed normally.
* ``tdo_en`` equals "in Shift-IR or Shift-DR" at every rising edge of
  ``tck`` and is low while ``trst_n`` is low.
* ``tdo`` does not change while ``tck`` is high and ``tdo_en`` is high.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - figures
   * - ``workload``
     - the 16 ``low_snr`` frames at full input rate with the output always
       ready
     - ``coded_mbps``
   * - ``order``
     - the 14 ``iters`` frames in the order 12, 0 to 7, 13, 8 to 11, so that
       frame 12 (seven iterations) is still decoding when the eight frames
       behind it are done and the dispatcher must wait for its reorder slot.
       The source leaves random gaps and the sink applies random
       back-pressure. Then frames of 4, 3, 2 and 1 iterations whose inputs
       complete 1,026 cycles apart make the four cores unload in the same
       cycles. Last, six one-iteration frames are followed by frame 12,
       which takes sequence number 0 while the frames ahead of it are still
       leaving, and by eight one-iteration frames. The last of these takes
       sequence number 0 again and must wait for frame 12 to leave
     -
   * - ``backpressure``
     - ``m_axis_tready`` low for 20,000 cycles while 12 short frames are
       offered: exactly 10 frames must be taken (eight in flight and two in
       the input buffer), input must have stopped for at least 5,000
       cycles, and ``STATUS``, ``FRAMES_IN`` and ``FRAMES_OUT`` read 0x30, 10
       and 0. Then every frame leaves in order
     -
   * - ``reset_clk``
     - ``rst_n`` asserted alone in the sixth ``low_snr`` frame with four
       cores busy, one ``ring_clk`` cycle after byte 3 of a ``MAX_ITER``
       write, which may then be answered either way. A write and a read
       addressed to the block during the reset must both be answered not
       ready while the ring keeps moving. At the release, a ring write of
       ``MAX_ITER`` arrives in the first ``ring_clk`` cycle and an input beat
       in the first ``clk`` cycle. The write may be done or not ready, and ``MAX_ITER`` must read
       accordingly (no write made before or during the reset may run). The
       three frames sent after the release decode with sequence numbers
       from 0, and the counters read 3, 3 and 0. Then four rounds in which
       ``rst_n`` is asserted for six cycles while all four cores are in the
       first iterations of ``low_snr`` frames, 400 to 409 cycles after the
       fourth frame's last beat. After each release four one-iteration
       ``iters`` frames, one for each core, must leave converged after one
       iteration
     -
   * - ``reset_ring``
     - ``ring_rst_n`` asserted alone two ``ring_clk`` cycles after a
       ``MAX_ITER`` write has passed its byte 3, during decoding. The first
       ring read after the release, in its first cycle, must be done and
       read either the old or the new value. The eight frames decode, and
       ``ID``, ``CONTROL``, ``FRAMES_IN`` and ``FRAMES_OUT`` read correctly
     -
   * - ``reset_tap``
     - ``trst_n`` asserted during a BYPASS scan, during a pending BIST
       request and during a BIST run, with traffic, and five ``tms`` highs
       during another BIST run. ``tms`` is high through each release of
       ``trst_n``. After each release the
       first TAP operation starts from Test-Logic-Reset and reads
       ``IDCODE``. The cancelled request never runs, each cancelled run
       leaves every done and fail bit clear, and traffic continues.
       ``BIST_SELECT`` captures 0 after each ``trst_n`` that cancelled a
       request or a run, and the cancelled run's mask after the five
       ``tms`` highs. Then six requests of 0x10000, 0x20000 or 0x30000,
       each made during the first 30 beats of a frame and cancelled 2,000
       cycles later by ``trst_n`` or by five ``tms`` highs, each after a
       run of ``u_in_buf`` with ``u_reorder`` and then one of
       ``u_post_lo`` of ``u_core0``. ``BIST_STATUS`` must keep that last
       run's result (done 0x00001, no fail bit, its ``BIST_CYCLES``), with
       bits 16 and 17 at 0, and the frame then decodes
     -
   * - ``registers``
     - reset values of addresses 0x00 to 0x0A, 0x0B and 0x7F. Writes to
       read-only and unused addresses are ignored. ``CONTROL`` reads bit 0
       only and holds ``s_axis_tready`` low when clear. ``MAX_ITER`` reads 1
       after a write of 0 or of 0xF8, and 5 after 0xFD. A write cut short by a
       marker before byte 3 is not made. ``STATUS`` reads 0x1F with four
       busy cores and a frame waiting, 0x20 with only decoded frames
       waiting, 0x00 when empty. ``FRAMES_IN``, ``FRAMES_OUT``,
       ``FRAMES_DROPPED`` and ``FRAMES_FAILED`` match the bench's counts.
       Five single frames sent one after another each make exactly one
       ``STATUS`` busy bit high, in round-robin order. Then, from 1,000
       ``clk`` cycles later, a ``MAX_ITER`` write of 5, frames cut short by
       a marker and a whole ``MAX_ITER`` read are sent back to back with hop
       count 0. The cut frames are one read cut after byte 1, directly after
       the write or one idle byte later, one read cut after byte 2, and two
       reads cut after byte 1 with 0, 1 or 2 idle bytes between them,
       directly after the write or 8 idle bytes later (two idle bytes make
       the first read whole). Each of the nine cases runs three times from
       an idle node with ``MAX_ITER`` at 7. Every cut frame gets no reply,
       every whole frame is done, the last read returns 5 in byte 2, and
       ``MAX_ITER`` reads 5 afterwards. Last, four writes sent back to back
       with ``clk`` held low and ``rst_n`` high (``CONTROL`` 0, then
       ``MAX_ITER`` 2, 4 and 6) must all leave not ready, and once ``clk``
       runs again ``CONTROL`` reads 0 and ``MAX_ITER`` 4, so the first three
       are made in order and the fourth is not
     -
   * - ``tap``
     - ``IDCODE`` after ``trst_n``, after loading 0001, after five ``tms``
       highs, through a scan that passes Pause-DR and after an instruction
       scan that passes Pause-IR. IR capture is 0101 on every instruction
       scan. BYPASS is selected by 1111 and by every unused code. An
       instruction scan from Capture-IR straight to Update-IR selects
       ``BIST_STATUS``, which must shift out 53 captured zeros ahead of
       the shifted-in pattern. A ``BIST_SELECT`` without the start bit,
       with an empty mask, or updated from Capture-DR without a shift
       starts nothing, and ``BIST_SELECT`` captures 0 before and after them
     -
   * - ``bist``
     - all 18 memories started from the TAP, with ``s_axis_tready`` low,
       ``STATUS`` reading 0x40 and a second ``BIST_SELECT`` request ignored
       during the run. Done and fail bits are read from ``BIST_STATUS``,
       whose ``BIST_CYCLES`` field must equal the register pair. Then
       ``u_post_hi`` of ``u_core1`` (index 5) with ``u_reorder`` (index 17),
       which must take 2,560 to 2,816 cycles. Then the mixed selection
       0x0AB05, which must take 5,120 to 5,376 cycles. ``BIST_SELECT``
       captures the last accepted mask in bits 17:0 and 0 in bit 18: all
       memories after the ignored request, the pair after its run, and
       0x0AB05 after five ``tms`` highs that follow its run. Then a frame
       decodes. Then, with the block idle, BIST of all 18 memories is
       requested again 25 times, and the first beat of an ``iters`` frame
       is offered at one of the 25 ``clk`` edges from the first after the
       ``tck`` edge that ends Update-DR, one edge for each try. Each try
       waits for the run and the frame to finish. Every frame must decode
       correctly, either before the run or after it, every run must pass,
       ``FRAMES_IN`` counts 25 more, and the memory port assertions must
       stay silent
     - ``bist_cycles``
   * - ``bist_traffic``
     - four ``low_snr`` frames keep the cores busy, a fifth frame waits in
       ``u_in_buf`` and a sixth has 100 beats in when BIST is requested. The
       source finishes the sixth frame 2,000 cycles later and then offers a
       seventh. All seven decode correctly, the seventh frame's first beat
       is taken no earlier than the last output beat of the sixth plus the
       BIST run, and the run passes on all 18 memories. Then two runs of all
       18 memories with six memory faults each (see Memory faults)
     -
   * - ``limit``
     - each ``limit`` record is sent after a ring write of its own limit.
       Once ``STATUS`` bit 4 is clear and 300 more cycles have passed, the
       other limit is written while the frame decodes
     -
   * - ``framing``
     - an early TLAST at beat 100, a lone TLAST on beat 1, and a beat 256
       without TLAST followed by 30 beats ending in TLAST, each followed by
       a good frame. ``FRAMES_IN`` and ``FRAMES_DROPPED`` read 3 and 3. Then
       ``rst_n`` asserted at beat 100 of a frame while the source keeps
       offering it and finishes it after the release: that frame is
       dropped, the next one decodes with sequence number 0, and the
       counters read 1 and 1
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
   * - ``coded_mbps``
     - ``workload``
     - 1,024 bits over the mean time between the last output beats of
       frames 3 and 15 (12 intervals), which leaves out the first round,
       in which the four cores start 256 cycles apart
   * - ``bist_cycles``
     - ``bist``
     - ``BIST_CYCLES`` after the run of all 18 memories

Memory faults
=============

March C- is shown to fail by faults placed in the memories while BIST runs.
``tb/sram_fault_models.sv`` models each of the six macros as the kit's own
behavioural core (``SRAM_1P_behavioral_bm_bist`` or
``SRAM_2P_behavioral_bm_bist``, read unchanged from the PDK) with a fault
hook around it. The ``[[macro]]`` entries of ``signoff/ldpc_core.toml`` and
``signoff/ldpc_top.toml`` name it as the model, so sign-off simulates it in
the bench, mutant and gate-level runs, on the RTL, on the flattened copy that
the mutants are built from and on the netlists. With no fault placed it
behaves as the kit's model. The bench places and removes faults through the
variables of the package ``sram_fault_pkg`` (``tb/sram_faults.sv``) and
never names the design's hierarchy. A fault names its memory by the macro
and by part of the instance path (``u_core2``, ``u_in_buf``), which each
model compares with its own.

Two kinds of fault are used. A stuck-at cell is one bit of one word that
keeps a fixed value. The model writes that value back at every falling
edge of the memory clock. A coupling fault inverts one bit of the victim
word at every write to the aggressor word. The model inverts the victim at
the falling edge before the aggressor write is clocked, when the pins
already show that write. With one access a cycle no read can fall in
between, so this equals an inversion after the write. Both kinds act on the
model's memory array, the one that the kit's core reads and writes.

.. list-table::
   :header-rows: 1

   * - macro
     - core memory, bit
     - stuck-at cell
     - coupling fault
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_post_lo``, 0
     - word 90, bit 37 at 0
     - word 16 inverts word 128, bit 3
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``u_post_hi``, 1
     - word 195, bit 9 at 1
     - word 240 inverts word 32, bit 17
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_chk_lo``, 2
     - word 496, bit 61 at 0
     - word 255 inverts word 256, bit 40
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_chk_hi``, 3
     - word 257, bit 30 at 1
     - word 510 inverts word 3, bit 31
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_in_buf`` (top), 16
     - word 300, bit 12 at 0
     - word 400 inverts word 401, bit 0
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - ``u_reorder`` (top), 17
     - word 77, bit 5 at 1
     - word 10 inverts word 200, bit 15

The aggressor lies below the victim in four memories and above it in two.
March C- finds a stuck-at cell at the first read of the other value, and an
inverting coupling fault in either order.

``core:bist_faults`` places one fault at a time, the stuck-at cell and then
the coupling fault of each memory in turn, and runs all four memories each
time. ``bist_fail`` must hold the faulty memory's bit and no other, with every
done bit set in its usual window. ``top:bist_traffic`` ends with two runs of
all 18 memories, started from the TAP. The first has the six stuck-at cells,
one in a memory of each macro: the 1P macros in ``u_core0`` to ``u_core3`` in
the order of the table, so in memories 0, 5, 10 and 15, and the 2P macros in
``u_in_buf`` and ``u_reorder``. The second has the six coupling faults, with
the cores taken in the opposite order (memories 12, 9, 6 and 3, 16 and 17).
``BIST_STATUS`` must show all 18 done bits, and fail bits 0x38421 and then
0x31248 exactly. The six faults of a run share it, so that the top needs only
two BIST runs, and each of them sets a fail bit of its own.

A run also fails when a fault is not taken up by exactly one memory model,
or never changes its cell, so a fault that misses its memory cannot pass as
a BIST that fails to find it.

The same faults are placed on the final netlists by the ``bist-faults``
targets of ``verify.mk`` (:doc:`netlist_sims`).

Bench conventions
=================

Where the documents leave a detail open, the benches apply these rules.

* ``stat_idle`` must fall within four cycles of the first load beat, since
  the core registers its inputs and outputs at the pins, and rise within
  eight cycles after the last unload word.
* A core's ``bist_select`` is sampled in the cycle in which the rise of
  ``bist_run`` is at the pins, and may change in the next cycle.
* A March C- engine takes at least 10 cycles a word of its memory, and at
  most 256 cycles more than that.
* "Six ``ring_clk`` cycles later" means that a byte sampled at one rising
  edge is sampled on ``ring_out`` at the sixth rising edge after.
* After a reset of ``clk``, an access that arrives in the first ring cycle
  may be answered either way, because the reset state reaches the ring node
  through a synchronizer.

Design review coverage
======================

.. list-table::
   :header-rows: 1

   * - finding
     - runs
     - note
   * - D1
     - ``top:order``, ``top:backpressure``
     - order and content of every frame
   * - D2
     - ``core:iters``, ``core:workload``, ``core:snr``
     - bit-exact results and ``iteration_cycles``. The loop length inside
       the core is not visible at the ports
   * - D3
     - ``top:bist_traffic``, ``top:reset_tap``, ``core:bist``
     - the datasheet rule on the SRAM pins is not visible at the ports
   * - D4
     - ``top:reset_clk``
     -
   * - D10
     - ``core:iters``, ``core:limit``, ``top:limit``
     -
   * - D13
     - ``top:tap`` and every top run
     - ``tdo_en`` is checked at every ``tck`` edge
   * - R1
     - ``top:bist_traffic``
     -
   * - R2
     - ``top:framing``
     -
   * - R3
     - ``top:order``, ``core:workload``
     - four cores unloading in the same cycles. Word spacing in every core
       run
   * - R5
     - ``core:bist_faults``, ``top:bist_traffic``
     - faults placed in the memory models (Memory faults)

D5 to D9, D11, D12 and D14 concern timing, layout and size, and no bench run
covers them.

Release 1.2
-----------

Release 1.2's bench was ``tb/ldpc_top_tb.sv`` with ``eco/release-1.2.patch``
applied, in the copy that ``make eco-src`` writes to ``build/eco/src``
together with the patched RTL (``designs/ldpc_top_eco.json``). The patch is
now in ``rtl/`` and ``tb/``, and the bench differs from the patched one only
in the ``IDCODE`` it expects, 0x3005_11D3 for release 1.3 and 0x4005_11D3
for the mask set after it. Its run list
is release 1.1's, because a bench has twelve runs at most. The expectations
that the change moves are changed in the patch: the ``IDCODE`` constant
(``tap``, ``reset_tap``), ``VERSION``'s reset value and the ``STATUS`` read
after the 40-beat discarded frame (0x80) in ``registers``. After its
release 1.1 checks, ``registers`` pulses ``rst_n`` and runs the checks of
the frame-discard flag:

.. list-table::
   :header-rows: 1

   * - case
     - check
   * - revision
     - ``VERSION`` reads 0x02 and ``IDCODE`` 0x2005_11D3 (0x4005_11D3 in
       ``tb/``, 0x3005_11D3 at release 1.3's commit)
   * - clearing write with no discard
     - writes of 0xFF and 0x00 leave ``STATUS`` at 0x00
   * - one discard
     - an early TLAST at beat 100 gives 0x80, still set 500 cycles later,
       and a write of 0x5A clears it
   * - several discards
     - five lone TLASTs on consecutive beats, a beat 256 without TLAST with
       its tail, and an early TLAST at beat 255: bit 7 stays set and
       ``FRAMES_DROPPED`` counts each
   * - writes elsewhere
     - writes of 0xFF to 16 other addresses leave the flag set and
       ``CONTROL`` and ``MAX_ITER`` unchanged
   * - read against the set
     - 13 ``FRAMES_DROPPED`` and 13 ``STATUS`` reads stepped one ``clk``
       edge at a time against a discard: each changes at exactly one
       offset, and ``STATUS`` one edge after the count
   * - clearing write against a discard
     - three rounds of 15 writes with random data stepped against the
       counter's step (flag set before, flag clear before, two discards on
       consecutive beats); the result must be set exactly when the write is
       taken at or before the edge after the step, and each round must hit
       the write at the step's edge and at the edge after it
   * - ``rst_n`` alone with the flag set
     - with an odd count and two frames decoding; accesses during the reset
       are answered not ready, and ``STATUS`` and the count read 0 after it
   * - access after the reset
     - a clearing write and a discard in the first cycles after the release,
       judged by the same rule
   * - bits 6:0
     - with the output held off (0x1F, 0x9F, 0x1F), with decoded frames
       waiting (0x20, 0xA0, 0x20) and during BIST (0xC0, 0x40, 0x00)

The register file takes a ring write at an edge that the ports do not show.
The bench times each access from the ``ring_clk`` edge two cycles after its
first byte and locates the counter's step with the stepped reads, taking
reads and writes to need the same number of ``clk`` edges from that start.
That rests on the ring node's structure, not on the specification, and the
single clean step of every series is what shows it to hold.

At release 1.2's commit, ``make ci`` applied the patch and ran the ECO
configuration's lock, design and bench checks beside release 1.1's, and
``make signoff`` ran the ECO's sign-off in full, coverage and mutants
included, at release 1.1's bars, and the scan flush, the four-state reset,
BIST with and without memory faults and the flat checks on the ECO's
netlist (the BIST runs expect ``IDCODE`` 0x2005_11D3 there). ``make
eco-bad-input`` shows the release check stopping on a database with one
spare moved by a site. With the change in ``rtl/``, ``make ci`` and ``make
signoff`` run the top's own configuration on it and no longer apply the
patch.

``signoff/ldpc_top.toml`` lists the flag's register,
``u_regfile.frame_discarded``, in the qualified entry of the ring accesses,
since the clearing write reaches it only through the register file's
synchronized request. The ``crossings`` check was run on the top's
synthesized netlist of that RTL (``1_synth.odb`` of ``make ci``'s build at
146aba1, named by an uncommitted copy of the configuration): 19 of 20
items pass, and the entry takes the flag's 16 crossings from the ring
node's request registers in every mode. The item that fails is the scan
lockup entry, whose latches the flow adds only after global placement.
Without the flag in the entry, the same run fails on those 16 crossings in
all four modes.

Results
=======

Both benches pass every run against the current RTL, with the vector sets of
``tests/cases``, under ``signoff run --only bench``. ``signoff`` reports 3.8 s
of simulation for the eight core runs and 8.7 s for the twelve top runs
(``rtl_simulation_s``, on a machine shared with flow runs), against the 40 s
limit of each level. Every run also passes with six other
``$urandom`` seeds (``+verilator+seed`` 2 to 7), and from an all-one initial
state of the design and the memories (``--x-initial unique`` with
``+verilator+rand+reset+1``).
From a random initial state (``+verilator+rand+reset+2``) every core run
passes. The top runs stopped there at the first rising edge of ``clk`` on
the two last concurrent assertions of ``core_ctrl.sv``, which were not
disabled in reset and saw the random tokens of a core whose reset had not
acted yet. The sign-off gate-level runs of the top, which take the core from
its RTL, failed on them from two of the three random starts. Both
assertions are now disabled while ``rst_n`` is low, as the other assertions
of ``core_ctrl.sv`` are.

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - result
     - limit
   * - ``frame_cycles``
     - core
     - 7,598
     - 8,600
   * - ``iteration_cycles``
     - core
     - 1,026
     - 1,100
   * - ``bist_cycles``
     - core
     - 5,128
     - 11,999
   * - ``coded_mbps``
     - top
     - 61.94
     - at least 54.0
   * - ``bist_cycles``
     - top
     - 5,129
     - 11,999

Coverage
--------

``signoff`` measures line and branch coverage over all runs of a level's
bench, against a bar of 90% for each. Neither level has an exclusion.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - exclusions
     - run
   * - core
     - 98.9% (533 of 539)
     - 98.4% (247 of 251)
     - none
     - ``signoff run --only bench,coverage,mutants`` at the working tree
       of 2026-12-20, with the fault runs
   * - top
     - 98.9% (1,004 of 1,015)
     - 98.4% (489 of 497)
     - none
     - ``signoff run --only bench,coverage,mutants`` at the working tree
       of 2026-12-20, with the fault runs

At both levels the default items of the state machines in ``march_engine``
and ``core_ctrl`` stay uncovered, since no state code leads there. So does
the true branch of ``early_read`` in ``core_ctrl``, a function that only an
assertion calls and that is true only when the assertion fails. No vector
set drives a transform sum to the saturation at -128 (``log_add.sv`` line
70). At the top four more branches stay uncovered. Two of them stop a
March C- engine in the first two cycles of its run, which the TAP cannot
time to the cycle. ``scan_mode`` is held low, so the reset synchronizers are
never bypassed, and ``MAX_ITER`` stores 1 for a write of 0, so no core sees
a ``cfg_max_iter`` of 0.

Mutants
-------

The mutant check passes at both levels in the runs named above. At the top
all 30 mutants drawn over all modules and all 20 in control logic are
caught, and one more is proved equivalent. Two mutants of the ring node
survived a draw with four handshake channels: a channel's synchronized
acknowledge inverted, which left the three channels that the ring needs, and
``channel_free`` stuck at 1. With three channels the ``registers`` run's
frames cut short by a marker catch the first, and its writes with ``clk``
stopped catch the second, whose fourth write takes channel 0 from the first
(``CONTROL`` stays 1). In the
core 28 of the 30 (93.3%) and 19 of the 20 (95%) are caught. One more of
each draw is proved equivalent and one of the 30 is set aside, which leaves
the three survivors below.

Two mutants of ``march_engine`` in the core survived until the fault runs
were added: reads of ``u_post_lo`` turned into writes (line 55), and no
reads of ``u_chk_hi`` (line 114). Both engines keep their timing and leave
in the memory what a fault-free memory holds. ``core:bist_faults`` now
catches both. The stuck-at-0 cell of ``u_post_lo`` is found only by the
reads of 1 in elements 2 and 4, which the first mutant turns into writes,
and the second mutant compares nothing, so neither sets the fail bit that
its fault needs.

The capture value of ``BIST_SELECT``, read in the ``bist`` and ``reset_tap``
runs, catches a mask bit cleared by a Test-Logic-Reset. The reset rounds of
``reset_clk`` catch a ``token_valid`` of ``u_core0`` without reset, which
costs the next frame of that core a second iteration.

Surviving mutants
-----------------

No port-level test can show the survivors below, for the reasons given. All
are in the core, and the top has none.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reason
   * - core
     - ``vn_update.sv`` line 102, sign bit of one partial minimum of ``U``
       stuck at 1
     - the minimum only sets the offset of ``R'``, which is the same for all
       16 entries. The offset cancels in the check combine (``n_i(k)`` is
       taken relative to entry 0) and in the posterior normalization. Only
       exact zeros of the forward transform (cost 127) keep their value,
       and their normalized costs stay above 110, far from the costs that
       the ceiling of 8 lets through to ``U``
   * - core
     - ``core_ctrl.sv`` line 73, parity inverted in the stop test of stage 0
     - issue stops with the stop decision, so the one token that stage 0
       keeps is removed at stage 1 a slot later and never reads or writes
   * - core
     - ``syndrome.sv`` line 47, ``satisfied`` inverted in every cycle
       without a read
     - between the last reads of two consecutive checks there are
       4 + 2s such cycles (s stall slots), so the flag has its correct value
       whenever it is used

Own checks
==========

The project's own checks cover what ``signoff`` does not. They are the
targets of ``verify.mk``, ``flat.mk``, ``power.mk`` and ``gds.mk``, write
only under ``build/verify`` and ``build/gds-kit``, and read the databases
and GDS files that the flow left in ``build``.
Each has a bad-input target that feeds it a broken input and fails unless
the check rejects it. A missing database, log or tool fails the check.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - reads
     - result on the final netlists
   * - RTL assertions
     - ``assertions``
     - ``designs/*.json``, both benches, the memory models of the benches
     - all 8 core runs and all 12 top runs pass with assertions
   * - four-state reset
     - ``fourstate``, ``fourstate-netlists``
     - the top's RTL; the top's and the core's final netlists
     - pass on the RTL and on the netlists, 600 ``clk`` cycles after reset
       with every control output known
   * - scan shift
     - ``scanshift``
     - the final netlist, the stitching log of placement
     - core: ten chains of 519 or 520 flip-flops, ratio 1.0019; top
       (release 1.2's netlist): chains 6 and 7 of 2,175 and eight of 2,174,
       ratio 1.0005; all shift
   * - BIST on the netlists
     - ``bist-netlist``
     - the top's and the core's final netlists
     - all 18 memories done and passed, ``BIST_CYCLES`` 5,129
       (:doc:`netlist_sims`)
   * - BIST with memory faults
     - ``bist-faults``, ``bist-faults-netlist``
     - the elaborated RTL, the top's and the core's final netlists
     - every faulty memory fails and every other passes: fail bits
       0x38421 and 0x31248 at the top, the faulty memory's bit alone in
       each of the core's eight runs (:doc:`netlist_sims`)
   * - clock insertion of the core
     - ``clocks``
     - ``6_final.odb`` and ``6_final.spef`` of the core
     - CLOCKS pass, ``clk`` 1.723 to 2.183 ns at the slow corner, 595 hold
       buffers
   * - flat timing
     - ``flat-timing``
     - both final netlists, sign-off's parasitics of each corner
     - pass in all four modes at both corners; worst boundary setup
       +0.822 ns (core to core, slow), worst boundary hold +0.273 ns (top
       to core, fast); all paths +0.136 ns and +0.005 ns (:doc:`flat_checks`)
   * - flat clock
     - ``flat-clock``
     - the same
     - pass in all four modes; ``clk`` 2.823 to 3.331 ns and 0.507 ns of
       skew at the slow corner over 21,710 sinks; hold buffers 2.47% of
       the top's cell area, 1.65% of the core's (:doc:`flat_checks`)
   * - power peak
     - ``power``
     - both final netlists and their SPEF, RTL activity
     - workload 342.30 mW against 309.75 mW with all 18 memories under
       BIST, so the workload is the peak by this method too
       (:doc:`power_peak`)
   * - kit cells in the GDS
     - ``gds-kit``
     - both levels' final GDS, the kit's GDS files
     - release 1.3's databases streamed again: every kit cell matches, 56
       standard cells and 4 memories in the core, 59 and 6 in the top
       (``runs/gds-kit-cells.rst``)

The figures come from release 1.1's run of ``make signoff`` at 9d221ea,
recorded in ``runs/release-1.1.rst``, on the final netlists of both levels.
The pages behind them (:doc:`flat_checks`, :doc:`power_peak`) give their
own figures with the layout that each comes from.

RTL assertions
--------------

The RTL contains immediate assertions of the SRAM datasheet rules
(``sram_port_rules``), concurrent assertions of the check loop and the
memory pins (``core_ctrl``) and one of the ring node's channels
(``ring_node``). Sign-off's bench reports a failed assertion too, and the
project's own script runs them with the kit's memory models. It builds each
bench with Verilator and ``--assert``, the kit's
behavioural SRAM models under ``FUNCTIONAL`` and a simulation model of the
clock gate cell (``scripts/models/sg13g2_slgcp_1.v``), and runs every
``plusargs`` entry at ``+period_ns=8.695``. A run fails on an assertion
message, an error line, a ``BENCH FAIL`` line, a non-zero exit, a time-out
(eight times the bench's own limit) or a missing ``BENCH PASS``.

The bad inputs are two patches, applied to a copy of ``rtl``. In
``tests/cases/assertion_bypass_stage.patch`` the inter-layer bypass is taken
from stage 11 instead of stage 12, and the core's ``workload`` run stops at
the bypass assertion of ``core_ctrl.sv`` (line 446, the last one). In
``tests/cases/assertion_sram_read_write.patch`` ``u_post_lo`` reads in every
write cycle, and the run stops at the single-port rule of
``sram_port_rules.sv`` (line 40) after 161 ns.

Four-state reset
----------------

Icarus cannot read the RTL's unpacked array parameters, so Yosys elaborates
the RTL first (``read_slang``, ``proc``) and writes it out as Verilog, with
the memories and the clock gate left as the kit's cells. The kit's own
``sg13g2_stdcell.v`` provides the clock gate, since Icarus reads its UDPs.
``clk``, ``ring_clk`` and ``tck`` run at 8.695, 50 and 100 ns with the
testbench's offsets. Every input is held at 0 except ``m_axis_tready`` and
``tms``, which are held at 1. The three resets are held low for 20 ``tck``
cycles and released one after another. For the next 600 ``clk`` cycles every
bit of the outputs below must be 0 or 1.

.. list-table::
   :header-rows: 1

   * - outputs
     - sampled
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``scan_out`` (``scan_en`` low)
     - every falling edge of ``clk``
   * - ``m_axis_tdata``
     - every falling edge of ``clk`` with ``m_axis_tvalid`` high
   * - ``ring_out_data``, ``ring_out_mark``
     - every falling edge of ``ring_clk``
   * - ``tdo_en``
     - every rising edge of ``tck``

The final netlists are simulated by ``fourstate-netlists``
(:doc:`netlist_sims`), and every output is known there too. An earlier
build left ``scan_out`` unknown, because its chains ended on flip-flops
without reset and with ``scan_en`` low the lockup latch passes that
flip-flop's content. Every chain now ends on a flip-flop with a reset.

The bad input (``tests/cases/fourstate_tlast_no_reset.patch``) removes the
reset of ``m_axis_tlast`` in ``axis_out``. The run reports ``m_axis_tlast[0] is
x`` at 2,043.6 ns, the first sample after the release, and in all 600 cycles.

Scan shift
----------

The database is written out as Verilog (``scripts/export_netlist.tcl``) and
each chain is traced from ``scan_in[i]`` through ``SCD`` and ``Q`` pins,
buffers, hold buffers and lockup latches to ``scan_out[i]``. A chain that
reaches no scan pin, or more than one, or another ``scan_out``, fails. The
traced length of each chain must equal the length that stitching reported
in the placement log (``FLW-0913`` in the core, ``FLW-0925`` in the top).

The netlist is then simulated with Verilator, the cells modelled from the
kit's Liberty functions and the clock gate from its own model, at the 40 ns
shift period with ``scan_mode``, ``scan_en`` and the resets high. Each
``scan_in`` is driven from a 31-bit LFSR and ``scan_out`` is sampled in the
low phase, when the lockup latches are open. Chain i passes when
``scan_out[i]`` repeats ``scan_in[i]`` after exactly its traced length in
cycles, and at no other delay. The longest chain may be at most 1.02 times
the shortest.

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - core, flip-flops
     - 520
     - 519
     - 520
     - 519
     - 519
     - 520
     - 519
     - 520
     - 519
     - 519
   * - top, flip-flops in all (release 1.2)
     - 2,174
     - 2,174
     - 2,174
     - 2,174
     - 2,174
     - 2,174
     - 2,175
     - 2,175
     - 2,174
     - 2,174

In the core every chain has one lockup latch and the ratio is 1.0019
(5,194 flip-flops). The top's chains were shifted through the placed top
netlist and four copies of the routed core's netlist (``SCAN_TOP``,
``SCAN_BLOCKS``, ``SCAN_SUBNETLISTS``): each chain has 94 or 98 top
flip-flops, two lockup latches at the top and four core segments, and the
ratio is 1.0000 (21,740 flip-flops). Stitching reports 93 and 97 top
flip-flops with the same totals of 2,174, one fewer than the netlist holds.
On release 1.2's netlist the same run reads 21,742 flip-flops, with the
frame-discard flag in chain 6 and the counter bit's copy in chain 7 (ratio
1.0005), against the lengths that the ECO's log gives for them (2,175).

The bad inputs are a stitching log that claims 520 flip-flops for chain 3
(``tests/cases/scan_stitch_wrong_length.log``), which fails with
``chain 3: stitching reported 520, the netlist has 519``, and the netlist
with the ``SCD`` pin of chain 3's first flip-flop tied low (a ``sed`` line in
``scanshift-bad-input``), which fails with
``chain 3: net scan_in[3] after 0 flip-flops reaches nothing``.

Kit cells in the GDS
--------------------

``scripts/check_kit_cells.py`` reads one level's final GDS and the kit's
GDS of the standard cells and of the six memories. Every top cell of a kit
file that stands under the level's top cell is compared with the same cell
of the kit's file, both flattened, on every layer that either holds: the
drawn area by XOR, the labels by string and position, and the count of
shapes. Equal area with more shapes is a cell that a merge drew a second
time over itself. A difference fails with the cell, the layer and both
counts. The XOR runs on deep (hierarchical) regions, since a flat XOR of
one memory takes about a minute and the deep one a few seconds. ``make
gds-kit`` checks the core's and the top's final GDS and runs in ``make
signoff``. ``make handoff`` checks the delivered GDS in the same way.

The bad input (``make gds-kit-bad-input``) is the stream step of release
1.3 reproduced by ``tests/cases/kit_files_stacked.py``: the core's five kit
files (the standard cells and its four memories) read one after another into
one layout, as the core's stream step read them, and a top cell that places
each library cell once. The check must fail, with layer 235/4 differing in
exactly the 256x32, 256x64 and 512x64 memories, whose inner cells take on
the 512x32's shapes on that layer. ``GDS_KIT_BAD`` names further
``GDS:TOP`` pairs that must fail in the same way, such as release 1.3's own
GDS files.

TopMetal2 wide-line space
-------------------------

The kit's rule TM2.bR asks 5 um between TopMetal2 lines where at least one is
wider than 5 um and the parallel run is more than 50 um. The kit's deck,
run on its TopMetal2 table alone, marks a line beside a wide one only where
the line is itself no wider than 5 um, and the sign-off's drc did not mark
the top's 7 um ring rails 2 um apart. The top's sign-off therefore
also runs an own deck (``signoff/decks/topmetal2_wide_space.drc``, item
``own/topmetal2_wide_space``, markers as rule ``TM2.bR``): the wide parts of TopMetal2 outside
IND (shrunk and grown by 2.5 um) are checked for space among themselves and
against every TopMetal2 line, both at 5 um over a projected run of more than
50 um.

The bad input (``make wide-space-bad-input``) is
``tests/cases/topmetal2_wide_space.py``: five pairs of TopMetal2 lines. The
deck must mark exactly the two pairs of 7 um lines 2 um and 4.9 um apart
over 100 um, and neither the pair 5 um apart, the pair of 5 um lines 2 um
apart, nor the pair 2 um apart over a run of 50 um.

Clock insertion
---------------

The script times ``clk`` on a database after clock tree synthesis, one
corner at a time, with propagated clocks and without the derates of the
constraints. Insertion is the arrival of the rising edge at every register
clock pin and every SRAM clock pin (5,212 pins in the core), counted from the
``clk`` port. Skew is the largest less the smallest insertion at one corner.
Hold buffers are the instances that the flow's hold repair inserts, named
``holdN`` (also inside kept hierarchy, such as ``u_chk_lo/hold123``), and
their area is compared with the standard cell area without fillers and
decaps. The check fails when insertion exceeds 5.1 ns, skew exceeds 0.8 ns,
or the hold buffers reach 10% of the cell area. A routed database is timed
with its SPEF, a database after clock tree synthesis with placement
estimates.

.. list-table::
   :header-rows: 1

   * - database
     - corner
     - insertion min (ns)
     - insertion max (ns)
     - skew (ns)
     - hold buffers
   * - ``6_final.odb`` with SPEF
     - slow
     - 1.863
     - 2.247
     - 0.384
     - 758, 12,378 of 672,863 um2 (1.84%)
   * - ``6_final.odb`` with SPEF
     - fast
     - 0.849
     - 1.023
     - 0.174
     -

Skew here is the spread over all sinks, which is larger than the skew
between launching and capturing registers that sign-off reports. The
core's 2.247 ns at the slow corner is within 0.05 ns of the 2.2 ns that the
implementation allots to the core, and leaves 2.85 ns of the 5.1 ns limit
for the top's trunk.

The bad input is the core's ``3_place.odb``, whose clock is still one
unbuffered net. It fails with an insertion of 34.372 ns and a skew of
31.415 ns at the slow corner.

For the top, ``BLOCK_LIBERTY`` gives the core's timing abstract and
``BLOCK_REPORTS`` the core's report of the same corner
(``ldpc_core=build/verify/clocks/ldpc_core.@CORNER@.rpt``, where ``@CORNER@``
stands for ``slow`` and ``fast``). Each core then counts
as a sink at its ``clk`` pin, with the core's smallest and largest insertion
added to the arrival there. This composes the two levels from the core's
extremes. The flat figures of both levels come from ``flat-clock``
(:doc:`flat_checks`).
