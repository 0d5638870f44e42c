=====================================
Quinoa-LDPC decoder specification
=====================================

Quinoa-LDPC decodes a quasi-cyclic, rate 1/2 LDPC code over GF(16) for a
regenerative satellite modem. Four identical decoder cores (``ldpc_core``,
instances ``u_core0`` to ``u_core3``) share one top level (``ldpc_top``) that
receives bit log-likelihood ratios on AXI4-Stream, expands them to symbol
likelihoods, hands each frame to the next free core and returns decoded
frames in arrival order. The block runs at 115 MHz (8.695 ns) in IHP SG13G2.
Registers are reached over the modem's register ring on a separate 20 MHz
clock, and memory self-test is run from a 10 MHz IEEE 1149.1 test access port.

The decoding schedule is the layered schedule with a pipelined
read, update and write datapath, as described in the two reference
documents (*Pipelined semi-parallel LDPC decoder for DVB-S2*, section on the
layered schedule and pipeline conflicts, and *Design of a DVB-S2 FEC unit*,
chapter on the decoder architecture). What is seen at the ports and
registers is given in :doc:`interface`.

Code
====

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - field
     - GF(16), primitive polynomial x^4 + x + 1, with each element a 4-bit
       integer whose bit i is the coefficient of x^i
   * - symbols per frame N
     - 256 (1,024 bits), symbols 0 to 127 carrying information and 128 to 255
       parity
   * - checks M
     - 128 (rate 1/2)
   * - base matrix
     - 8 block rows (layers) by 16 block columns, circulant size 16
   * - column weight, row weight
     - 2 and 4
   * - edges
     - 512, 64 per layer, and a layer touches each of its variables once

Check ``c`` (0 to 15) of layer ``L`` is connected, for each of the four
nonzero blocks ``(L, b)`` of its block row, to variable
``v = 16 b + ((c + s(L, b)) mod 16)``, where ``s(L, b)`` is the block's
shift. Each edge has a nonzero coefficient ``h``, and the check equation
is the GF(16) sum of ``h x_v`` over the check's four edges.
The edge index is ``64 L + 4 c + e``, where ``e`` (0 to 3) orders the
check's edges by block column. The shifts and coefficients are listed in
`Code tables`_.

Message format and arithmetic
=============================

Every message is a vector of 16 costs, one for each value ``a`` of the
symbol. A cost is a negative log-likelihood in units of 1/4 nat, and a
smaller cost means a more likely value. Stored messages (posteriors ``P`` and
check messages ``R``) are unsigned 6-bit costs (0 to 63), normalized so that
the smallest entry is 0. Entry ``a`` occupies bits ``6a+5:6a`` of the 96-bit
memory word. Bits 63:0 are held in the ``_lo`` memory and bits 95:64 in the
``_hi`` memory.

All arithmetic below is exact integer arithmetic, and the reference model
(``model/``) and the RTL agree on every bit.

Symbol likelihoods
------------------

Each symbol arrives as four signed 6-bit bit LLRs ``l_i`` (two's complement,
-32 to 31, positive favours bit value 0), in units of 1/4 nat. The hard
decision bit is ``d_i = 1`` when ``l_i < 0``. The expanded cost of value
``a`` is ``min(63, sum of |l_i| over the bits i where bit i of a differs
from d_i)``. The value equal to the hard decisions gets cost 0.

Variable-to-check message
-------------------------

For each edge, with posterior ``P`` and the check message ``R`` of the
previous iteration (``R = 0`` in the first iteration):
``Q(a) = P(a) - R(a)``, a signed 7-bit value (-63 to 63), not saturated.

The forward permutation gives ``X(b) = Q(h^-1 b)``, so that the check
equation becomes an exclusive-or of the permuted symbols.

Transform
---------

The 16-point Walsh-Hadamard transform works on sign-magnitude log values
``(s, c)``, which stand for ``(-1)^s exp(-c/4)``. ``c`` is an 8-bit two's
complement cost (-128 to 127), and every result is saturated into that range.
``(0, 127)`` is the value zero. The transform has four stages, taken in the
order t = 0, 1, 2, 3. Stage t pairs entry ``i`` (bit t of i clear) with
``j = i + 2^t`` and writes ``y_i = x_i + x_j`` and ``y_j = x_i - x_j``.
Subtraction is addition with the sign of the second operand inverted.

The sum of ``(s1, c1)`` and ``(s2, c2)`` is defined as follows. Let ``(sa, ca)``
be the operand with the smaller cost (the first operand when the costs are
equal) and ``(sb, cb)`` the other, ``d = cb - ca`` and ``k = min(d, 15)``.

* equal signs: ``(sa, ca - Fp[k])``;
* different signs and ``d = 0``: ``(0, 127)``;
* different signs and ``d > 0``: ``(sa, ca + Fm[k])``.

The correction tables are ``Fp[k] = round(4 ln(1 + exp(-k/4)))`` and
``Fm[k] = round(-4 ln(1 - exp(-k/4)))``, rounded half up:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9 to 15
   * - Fp[k]
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
   * - Fm[k]
     - (zero)
     - 6
     - 4
     - 3
     - 2
     - 1
     - 1
     - 1
     - 1
     - 0

The forward transform input is ``(0, X(b))`` with ``X`` sign-extended to 8
bits. The inverse transform is the same network, so its results are 16 times
the true inverse, a constant that normalization removes.

Check combine
-------------

For edge ``i`` of a check, with forward transform ``(s_i(k), c_i(k))``, the
transform is first normalized to its entry 0 (the sum of all
probabilities): ``n_i(k) = min(127, max(0, c_i(k) - c_i(0)))``. The
extrinsic message for edge ``j`` is, for every ``k``,
``E_j(k) = min(127, sum of n_i(k) over i /= j)`` with sign
``s_j'(k) = exclusive-or of s_i(k) over i /= j``.

Check-to-variable message and posterior update
----------------------------------------------

The inverse transform of ``(s_j', E_j)`` gives ``(s, c)`` for each permuted
value ``b``. At 1/4 nat the transform resolves a probability below a few
percent of the largest one only as noise, which can come out negative or
far too unlikely, so every result is limited to a ceiling of 8:
``T(b) = min(c, 8)`` when ``s = 0``, else ``T(b) = 8``. A check message
therefore never rules a value out. The inverse permutation gives
``U(a) = T(h a)``, which lies from -12 to 8.

* New posterior: ``W(a) = Q(a) + U(a)`` (8 bits, -75 to 71), and
  ``P'(a) = min(63, W(a) - min over a' of W(a'))``.
* New check message: ``R'(a) = U(a) - min over a' of U(a')``, which lies
  from 0 to 20.

The posterior uses ``U`` before its own normalization, so the two minimum
searches run side by side.

Hard decision, syndrome and early stop
--------------------------------------

The hard decision ``hd(P)`` of a message is the smallest ``a`` with
``P(a) = min P``, which for a normalized message is the smallest ``a`` with
``P(a) = 0``. The syndrome of a check is the GF(16) sum of ``h hd(P)`` over
its four edges, with ``P`` the posterior as read (after the bypass). A
posterior write is a change when ``hd(P') /= hd(P)``.

An iteration processes layers 0 to 7 in order, checks 0 to 15 within a
layer, and the four edges of a check in block-column order. Decoding stops
after the first iteration in which every check had a zero syndrome and no
posterior write was a change (``converged``), or after ``max_iter``
iterations (``max_iter`` from the ``MAX_ITER`` register, 1 to 7, sampled when
the frame's load starts). Because a check sees the hard decisions as read,
an iteration with no change means that all 128 checks saw the same word.

The decoded word is ``hd(P)`` of symbols 0 to 127 after the last iteration.
The frame status is the number of iterations run (1 to 7) and the
converged flag.

Schedule and pipeline
=====================

Each core has one posterior memory (``u_post_lo``, ``u_post_hi``, 256 words)
and one check-message memory (``u_chk_lo``, ``u_chk_hi``, 512 words,
address = edge index), all single-port. One edge enters the pipeline every
two cycles. Reads of both memories are issued on even cycles and writes on
odd cycles, which gives each memory one read and one write per edge.

The cycle of each step, counted from the read of edge 0 of a check (edge
``e`` is read at cycle ``2e``):

.. list-table::
   :header-rows: 1

   * - cycle (edge e)
     - step
   * - 2e
     - posterior and check-message reads issued
   * - 2e+1
     - memory outputs captured in the registers at the macro pins
   * - 2e+2
     - bypass select, ``Q = P - R`` (``R = 0`` in the first iteration),
       forward permutation, hard decision of ``P``
   * - 2e+3 to 2e+8
     - forward transform: four stages of four butterflies (``BUTTERFLIES`` =
       4), each stage working on the half of its pairs selected by entry bit
       3 and starting one cycle after the stage before
   * - 9, 11, 13, 15
     - forward result of edge e normalized to its entry 0
   * - 16+2j
     - extrinsic sum for edge j
   * - 17+2j to 22+2j
     - inverse transform of edge j
   * - 23+2j
     - ceiling of 8, inverse permutation
   * - 24+2e
     - ``W = Q + U``, first minimum levels of ``W`` and ``U``
   * - 25+2e
     - middle minimum levels
   * - 26+2e
     - last minimum level, subtract, saturate
   * - 27+2e
     - posterior write of edge e, ``hd(P')`` and change flag
   * - 29+2e
     - check-message write of edge e

The first read of a check to its last posterior write takes 33 cycles,
within the architecture's 34-cycle loop. Each edge's posterior write is 27
cycles after its read, and every memory pin is driven from a register, so
each access is decided one cycle ahead. ``Q`` and ``hd(P)`` wait in a delay
line that advances once every two cycles. With ``BUTTERFLIES`` = 8 a stage
takes one cycle, and the two spare cycles go into an alignment register, so
the read and write cycles stay as above. The stop decision is registered at
the end of cycle 33 of the iteration's last check and blocks every write from
cycle 35 on.

Conflicts between layers
------------------------

Within a layer no two edges share a variable. A check of layer ``L+1`` can
read a variable that a check of layer ``L`` has not yet written. A read at
cycle ``r`` of a variable whose pending write is at cycle ``w``:

* ``w < r``: the memory already holds the new value;
* ``w = r + 1``: the value is taken from the bypass register, which holds
  the last written posterior, at cycle ``r + 2``;
* ``w > r + 1``: the read must wait.

A wait is taken only before a check's first read, in whole two-cycle slots,
sized for the worst of its four edges, so that every check keeps the table
above. The stall before a check is
``max(0, max over its edges of (w_e - 1 - r_e))``, where ``r_e`` is the cycle
at which edge ``e`` would read without the stall. The core's scoreboard
compares each planned read against the writes still in the pipeline. At the
start of a frame no writes are pending, and the first layer of the first
iteration therefore neither stalls nor uses the bypass. The matrix and check
order are chosen so that no layer boundary, 7 to 0 included, needs more than
8 stall cycles (`Code tables`_ lists the stall and bypass counts per
boundary), so an iteration takes at most 1,024 + 8 x 8 = 1,088 cycles.

Early-stop timing
-----------------

The last check of an iteration writes during the first cycles of the next.
Each write's change flag counts for the iteration of the check that made it,
because every edge carries the parity of its iteration through the
pipeline. The stop decision is registered by cycle 34 of the iteration's
last check. The next iteration's first posterior write falls at cycle 35 or
later, and a stop therefore blocks all posterior and check-message writes of
the next iteration.

Frame timing
------------

.. list-table::
   :header-rows: 1

   * - phase
     - budget
     - this design
   * - load: 256 expanded symbols written to the posterior memory, and the
       wait for the first read slot
     - 256 + 4
     - 256 + 1
   * - first iteration
     - 1,088
     - 1,024
   * - each later iteration, the 2 stall cycles before its first read
       included
     - 1,088
     - 1,026
   * - drain of the last check and stop decision
     - 40
     - 30
   * - unload: 128 symbols read, one a cycle, 4 to each 16-bit word, and
       the last word registered at the pins
     - 128 + 8
     - 128 + 3
   * - frame stopped after its first iteration
     - 1,524
     - 1,442
   * - frame stopped after ``n`` iterations
     - 436 + 1,088 ``n``
     - 1,442 + 1,026 (``n`` - 1)
   * - frame at the iteration limit of 7
     - 8,052 (limit 8,600)
     - 7,598

A frame is counted from the rising edge of ``clk`` that takes the first load
beat into the core's input register to the one that takes the last unload
word from its output register. The first iteration has no stall, since
nothing is pending at the start of a frame. Each later one stalls 2 cycles
at the boundary from layer 7 to layer 0 (`Code tables`_). A frame that
converges after ``n`` iterations takes as long as one stopped at a limit of
``n``.

Reads are issued only in alternate cycles, on a two-cycle slot that runs
freely from reset, so the first read of a frame can wait one cycle after the
load. The design column counts that cycle. A frame whose load ends in the
other phase of the slot takes one cycle less (1,441 cycles after one
iteration, 7,597 after seven). The core bench measures 7,598 cycles at the
iteration limit and 1,026 cycles an iteration.

The check messages are not cleared at load. In the first iteration the
check-message read data is replaced by zero, and the write stores the new
message as usual.

Four cores at the budget of 8,052 cycles give 4 x 1,024 / (8,052 x
8.695 ns) = 58.5 Mb/s coded, against the 46 Mb/s QPSK peak (23 Msym/s, one
GF(16) symbol every 10 cycles at the input). The top bench measures 61.9 Mb/s
with every frame at the iteration limit.

Top level
=========

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``axis_in``
     - AXI4-Stream slave that writes each beat (24 of 32 bits) into
       ``u_in_buf``, two frame slots of 256 words, and applies the framing
       rule of :doc:`interface`
   * - ``llr_expander``
     - reads a complete frame from ``u_in_buf`` port B, one symbol a cycle,
       and expands each to 16 costs (96 bits)
   * - ``dispatcher``
     - gives the oldest complete frame to the next idle core, round robin,
       with sequence number ``n`` (3 bits), only once reorder slot ``n`` has
       been read out
   * - unload arbiter
     - one holding register for each core, served round robin, writes
       ``u_reorder`` port A
   * - ``reorder_buffer``
     - ``u_reorder``, 8 slots of 32 words, read in sequence order, each
       readable after its last word is written
   * - ``axis_out``
     - AXI4-Stream master, 8 bits, 64 beats a frame, status in TUSER, with
       its register slice at the east edge
   * - ``ring_node``, ``regfile``
     - ring protocol on ``ring_clk`` and registers on ``clk``, with three
       channels of four-phase request and acknowledge handshake between
       them, each access taking the lowest idle one
   * - ``tap``, ``bist_ctrl``
     - IEEE 1149.1 TAP on ``tck``, and BIST request, quiet-block start, BIST
       engines of the two top memories and result collection on ``clk``
   * - ``clock_reset``
     - reset synchronizers of each domain, scan-mode reset bypass

Frames are dispatched, decoded and returned as below.

#. ``axis_in`` fills one of the two slots of ``u_in_buf``. The slot becomes
   complete with the 256th beat.
#. The dispatcher waits for the oldest complete slot, an idle core, and a
   free reorder slot for the next sequence number. It then streams the 256
   expanded symbols to that core (``load_valid`` high for 256 cycles) and
   frees the input slot.
#. The core decodes and sends 32 unload words, one every four cycles. The
   arbiter's holding register for that core is written into
   ``u_reorder`` at ``32 n + word``. A core is busy from dispatch until its
   last word is taken.
#. ``axis_out`` reads slot ``n`` once complete, as 64 bytes (low byte of a
   word first), and frees the slot after the last byte is accepted.

Core interface
==============

Every core input is captured in a register at the pin, and every core output
is driven from a register. Transfers on ``load_*`` and ``unload_*`` have no
back-pressure, since a ready signal would cross the pin registers a cycle
late. The top starts a frame only on an idle core, and the core sends one
unload word at most every four cycles, which the top's holding register for
that core always takes.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, asserted asynchronously, released by the top's synchronizer
   * - ``load_valid``
     - in
     - 1
     - a load beat is on ``load_data``. Beats may be separated by idle
       cycles.
   * - ``load_data``
     - in
     - 96
     - one expanded symbol, entry ``a`` at ``6a+5:6a``
   * - ``load_last``
     - in
     - 1
     - with the 256th beat
   * - ``unload_valid``
     - out
     - 1
     - an unload word is on ``unload_data``, one cycle a word
   * - ``unload_data``
     - out
     - 16
     - decoded symbols ``4w`` to ``4w+3``, symbol ``4w+j`` at ``4j+3:4j``
   * - ``unload_last``
     - out
     - 1
     - with word 31
   * - ``unload_status``
     - out
     - 4
     - ``{converged, iterations[2:0]}``, with every word
   * - ``cfg_max_iter``
     - in
     - 3
     - iteration limit, sampled at the first load beat (0 acts as 1)
   * - ``stat_idle``
     - out
     - 1
     - the core can take a frame. Rises in the cycle of the last unload
       word, and falls two cycles after the first load beat.
   * - ``stat_frame_done``
     - out
     - 1
     - one-cycle pulse with the last unload word
   * - ``bist_run``
     - in
     - 1
     - a rise starts the selected engines and a fall stops them. Counted
       from the edge at which the input register takes the fall, a stopped
       engine makes its last memory access at the second edge and lowers
       ``BIST_EN`` at the fourth. An engine that has made the last
       operation of its test by the second edge completes, and sets its
       done bit by the fifth edge. Any other engine's done bit stays 0.
   * - ``bist_select``
     - in
     - 4
     - memories to test, sampled at the rise of ``bist_run``
   * - ``bist_done``, ``bist_fail``
     - out
     - 4, 4
     - per memory, held until the next start
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - scan chains, stitched after placement

Memory index within a core: 0 ``u_post_lo``, 1 ``u_post_hi``, 2
``u_chk_lo``, 3 ``u_chk_hi``.

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - level
     - use
   * - ``u_post_lo``, ``u_post_hi``
     - RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist
     - core
     - posteriors, word bits 63:0 and 95:64
   * - ``u_chk_lo``, ``u_chk_hi``
     - RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist
     - core
     - check messages, address = edge index
   * - ``u_in_buf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - top
     - input, two frames, written on port A and read on port B
   * - ``u_reorder``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - top
     - reorder, eight frames of 32 words, written on port A and read on
       port B

Each macro sits behind a wrapper (``sram_1p_256x64`` and so on). Its output
drives a single register at its pins. ``CLK`` and ``BIST_CLK`` are one net,
and ``A_DLY`` and ``B_DLY`` are tied to 1. The functional enables are held low
while the memory's BIST engine owns it.

Memory self-test
================

Each memory has a March C- engine (10 operations a word:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)) working
through the macro's BIST port at 115 MHz with all-zero and all-one words. An
engine runs over the depth of its memory and stops at its last word.
Two-port memories write on port A and read on port B. The engine raises
``BIST_EN`` from a ``clk`` register, with ``MEN`` and ``BIST_MEN`` low in the
cycle before and the cycle after each change of ``BIST_EN``, as the memory
datasheet requires. A stop ends a run through the same sequence. A read
mismatch sets the memory's fail bit, and done is set when the engine
finishes.

In the global memory index (``BIST_SELECT`` mask and ``BIST_STATUS`` bits),
core ``k`` memory ``m`` is ``4k + m``, ``u_in_buf`` is 16 and ``u_reorder``
is 17.
All 18 at once finish in about 10 x 512 + 16 = 5,136 cycles, under the
12,000-cycle limit.

A BIST request from the TAP is granted only while the block is quiet, and
:doc:`interface` states the order: input is stopped at the next frame
boundary, every complete input frame is dispatched and decoded, the cores
are idle and every reorder slot has been read out. Only then does ``bist_run``
rise.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``, southwest corner
     - 8.695 ns (115 MHz), 40 ns in ``shift``
     - top and all cores
   * - ``ring_clk``
     - ``ring_clk``, south
     - 50 ns (20 MHz), 40 ns in ``shift``
     - ring node
   * - ``tck``
     - ``tck``, south
     - 100 ns (10 MHz) in every mode
     - TAP, not scanned

The three clocks are asynchronous to each other, except in ``shift``, where
the tester drives ``clk`` and ``ring_clk`` in phase. Each domain has a
separate reset (``rst_n``, ``ring_rst_n``, ``trst_n``), asserted
asynchronously. ``rst_n`` and ``ring_rst_n`` are released through a two-stage
synchronizer in their domain. ``trst_n`` acts on the TAP directly, release
included, as IEEE 1149.1 requires of the test logic reset. The cores take the
synchronized ``rst_n``. In ``scan_mode`` the synchronizers are bypassed and
the reset ports drive the flip-flops directly. What each reset alone does is
stated in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - what is timed
   * - ``func``
     - 0
     - 0
     - 115, 20, 10 MHz
     - every functional path
   * - ``shift``
     - 1
     - 1
     - 25, 25, 10 MHz
     - scan chains and lockup latches
   * - ``capture``
     - 1
     - 0
     - 115, 20, 10 MHz
     - functional paths with resets bypassed
   * - ``bist``
     - 0
     - 0
     - 115, 20, 10 MHz
     - memory BIST ports and engines, TAP crossings

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. Synchronizers are ``sync_2ff`` (data) and
``sync_reset`` (reset) wrappers.

Test
====

Each level has ten scan chains, ordered by placement and balanced within 2%.
At the top, chain ``i`` runs from ``scan_in[i]`` through the top's segment
``i``, then chain ``i`` of ``u_core0`` to ``u_core3``, and ends on a
top-level flip-flop near the south pins that drives ``scan_out[i]``. A
lockup latch (``sg13g2_dllrq_1``) ends every segment that leaves a clock tree
and every change between ``clk`` and ``ring_clk``. The TAP and its registers
stay on ``tck`` and ``trst_n``, as IEEE 1149.1 requires, and are not
scanned.

Outlines
========

The core's outline is set by its starting utilization of 52% (standard
cells after scan replacement and the four SRAMs, over the core area) at an
aspect ratio of 3:2. The top's die is twice as wide as it is high, and its
height holds two cores, a 25 um channel between them and a 60 um margin on
each side. The figures are those of the routed layouts.

.. list-table::
   :header-rows: 1

   * - level
     - die width (um)
     - die height (um)
     - die area (mm2)
     - core area (um)
   * - ``ldpc_core``
     - 1,667.52
     - 1,111.32
     - 1.853
     - 1,652.16 x 1,096.20
   * - ``ldpc_top``
     - 4,735.68
     - 2,370.06
     - 11.224
     - 4,695.36 x 2,324.70

RTL freeze
==========

The RTL is frozen from the commit that adds this section. A later change to
``rtl/`` needs a reason from a sign-off report, a design review finding or a
failing test, named in its commit message.

Code tables
===========

The tables of this section are written by ``model/code.py``, which also
writes the core's edge ROM (``rtl/core/edge_rom.sv``) from the same data.

Base matrix
-----------

Each entry is the shift ``s(L, b)`` of a nonzero block. Every layer has two
information and two parity block columns, and parity block column ``15 - L``
is shared by layers ``L`` and ``L + 1`` (modulo 8).

=====  ==  ==  ==  ==  ==  ==  =  ==  =  =  ==  ==  ==  ==  ==  ==
layer  0   1   2   3   4   5   6  7   8  9  10  11  12  13  14  15
=====  ==  ==  ==  ==  ==  ==  =  ==  =  =  ==  ==  ==  ==  ==  ==
0                  1           1      0                         9
1      0           14                                       15  11
2                      12  13                           11  12
3          11                     9                 1   8
4                          11     13            1   14
5      10      4                            14  14
6              15      11                7  11
7          3                   4      7  4
=====  ==  ==  ==  ==  ==  ==  =  ==  =  =  ==  ==  ==  ==  ==  ==

Coefficients
------------

One row for each nonzero block, in edge order within its layer. The row
lists the coefficients ``h`` of the block's 16 edges in hexadecimal, for
checks 0 to 15.

=====  ====  =====  ===============================
layer  edge  block  coefficients of checks 0 to 15
=====  ====  =====  ===============================
0      0     3      2 d 4 2 4 5 6 b f 3 9 6 7 2 5 9
0      1     6      1 2 3 c 3 7 1 2 c 4 9 8 5 2 a 1
0      2     8      b 6 8 9 5 8 7 8 c 4 7 5 b e 8 3
0      3     15     7 f 8 5 b a 6 e 5 8 7 8 2 e d d
1      0     0      e 1 e 7 7 a b 4 b 4 c f e 2 b 9
1      1     3      a 6 9 f 1 9 1 d a 3 5 9 d b 7 f
1      2     14     d 4 7 a 5 6 3 e e 7 b 6 4 f 7 8
1      3     15     5 f 8 5 1 5 7 5 7 b 9 a 5 2 f f
2      0     4      f 9 6 7 1 4 f c f 5 4 2 e b 5 a
2      1     5      7 5 2 7 c d 7 e d 8 8 c 1 3 6 3
2      2     13     f 5 4 e 9 5 3 6 9 a b e a a 5 6
2      3     14     8 d 8 9 2 9 a f 7 f b 9 4 c 2 6
3      0     1      e d 8 6 a 4 8 5 3 e 6 c 7 9 7 5
3      1     7      6 6 6 b 8 7 9 f f d 4 3 9 e 5 7
3      2     12     d d 5 9 5 b 5 e b c 8 f e 9 c 2
3      3     13     4 a e 1 7 2 b 2 5 6 c c 3 9 7 5
4      0     5      9 7 d 7 5 2 5 a 3 5 4 6 d f 2 4
4      1     7      1 b 3 1 8 7 e 6 3 f 2 3 2 4 7 f
4      2     11     3 4 7 9 4 7 e a d 5 d 7 7 8 4 6
4      3     12     d a c a f 2 2 7 a 1 6 a a 6 5 3
5      0     0      7 6 d e f 3 8 6 d b a a 5 d 9 3
5      1     2      8 e e 6 b 6 7 5 d f 8 f 2 4 e f
5      2     10     e 2 5 b b 8 f 8 a 6 9 2 c 8 d 2
5      3     11     9 c a 9 2 3 7 6 d 2 1 f 7 f f 6
6      0     2      b 4 e e 4 f a 4 4 9 b 9 1 a a 4
6      1     4      e c 5 1 2 8 c 5 4 4 8 c 7 2 c 8
6      2     9      4 3 9 a 8 e b 1 9 2 c 3 8 e d f
6      3     10     d 4 e f 7 f 1 5 5 b f e 1 f 4 1
7      0     1      b d 1 c 4 a 6 f c f 5 8 1 1 3 7
7      1     6      4 2 9 c a 5 9 7 9 c 4 8 4 b b c
7      2     8      4 b a c 2 4 b 7 f f 1 e 8 9 6 a
7      3     9      d b a 2 d 7 8 3 8 b e 3 6 b c 7
=====  ====  =====  ===============================

Stalls and bypasses
-------------------

The table gives the stall cycles and the number of reads served by the
bypass at each layer boundary of the second and every later iteration. The
first iteration has the same figures, except that it does not cross the
boundary 7 to 0. Stalls are taken before check 0 of layer 0 (2 cycles).

=========  ============  ==============
boundary   stall cycles  bypassed reads
=========  ============  ==============
0 to 1     0             3
1 to 2     0             3
2 to 3     0             3
3 to 4     0             3
4 to 5     0             3
5 to 6     0             3
6 to 7     0             3
7 to 0     2             3
iteration  2             24
=========  ============  ==============

The first iteration of a frame takes 1,024 cycles, and every later
iteration 1,026 cycles (1,024 plus 2 stall cycles).
