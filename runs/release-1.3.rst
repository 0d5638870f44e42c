Release 1.3: base-layer build, make signoff
===========================================

Release 1.3 is the next mask set: release 1.2's RTL (``IDCODE``
0x3005_11D3) built on all layers with the flow of :doc:`rtl-1.3-base-layer-1`
and the fixes below: bounded scan links, spare groups beside the top's
units, a designed top clock tree, a data slew limit of 0.75 ns at both
levels and a top GDS that holds each kit cell once. Attempts are runs of
``make signoff`` on fresh clones with empty build folders (8 flow threads,
6 for each sign-off); trials are runs of the top from its tree stage on a
copy of attempt 1's build (trial 12: from the global route of attempt 2's
build), judged by ``signoff run --only`` in folders of their own. Release
1.3 is attempt 4 (88e1384), signed off at both levels.

Attempts and trials
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit, change
     - result
     - cause, fix
   * - attempt 1
     - 476da02, the flow of :doc:`rtl-1.3-base-layer-1` with the goals of
       clock power and mean port-register arrival
     - core SIGNOFF PASS; top SIGNOFF FAIL on ``slack`` (setup -3.790 ns),
       ``electrical`` (3.40 ns of slew at ``wire9087/A``, 524 fF at
       ``wire9420/X``) and ``goals`` (clock network 2.740 mW against 2.7;
       ``clk`` 2.837, 1.799, 1.222 ns and ``ring_clk`` 3.143, 1.976,
       1.341 ns at the slow, typical and fast corners); flat timing -4.198 ns
     - the routed repair put five ``sg13g2_buf_1`` on the spine's 1.7 mm
       channel crossings, sized as if their new nets had no wire: the
       repair now extracts again and makes each driver of a violation
       stronger. The tree's match on global routes came 0.25 ns early at
       sign-off, since global routes make the top's tree 0.38 ns and the
       trunk 0.19 ns slower than the extraction does
   * - trial 2
     - top sinks matched 0.25 ns and ``ring_clk`` 0.04 ns later; nets named
       apart from their drivers
     - ``clk`` 3.148, 1.991, 1.348 ns (slow 0.026 ns over), ``ring_clk``
       3.524, 2.213, 1.504 ns; setup -2.513 ns; ``electrical`` as before
     - the routed check read its own report into a variable that the
       capture then overwrote, so it saw no violation; fixed
   * - trial 3
     - every upper tree buffer starts at ``sg13g2_buf_4`` (they took
       0.87 mW of 2.74)
     - stopped at the tree stage: the top's sinks at 3.773 ns against a
       target of 3.549 ns on global routes, with no delay cell to take out
     - only the level that drives leaf buffers starts at ``sg13g2_buf_4``
   * - trial 4
     - that level at ``sg13g2_buf_4`` (31 buffers), top sinks 0.22 ns later,
       the routed check working
     - setup +0.292 ns, hold +0.054 ns, clock network 2.574 mW; three
       crossings at 0.759 to 0.801 ns of slew (``sg13g2_buf_8`` into 505 to
       524 fF); ``clk`` 3.062, 1.936, 1.305 ns and ``ring_clk`` 3.442,
       2.163, 1.470 ns
     - a driver of over 350 fF of data net becomes ``sg13g2_buf_16``
       (0.63 to 0.67 ns on those nets), in up to five rounds; top sinks
       0.24 ns and ``ring_clk`` 0.06 ns later
   * - trial 5
     - ea42daf; a loop of sizing and routing rounds (up to five) after the
       routed repair, a driver of over 350 fF of data net made
       ``sg13g2_buf_16``
     - ``electrical``, ``slack``, ``clocks`` and ``power`` pass; ``clk``'s
       fast mean arrival 1.3215 ns against at least 1.3289 (listed as open
       in ``tb/pending``); but ``drc`` and ``routing`` fail on 7,277 Metal2,
       836 Metal3 and 158 Metal4 areas under the minimum on nets all over
       the top, and the detailed router stops on 25 non-orthogonal wires
       when it reads the final database
     - the loop's last round extracted and changed nothing, and the
       extraction rewrites the routed wires without the router's patches;
       trials 6 to 11 tried one routing pass instead
   * - trial 6
     - 36f1622: weak drivers sized before the repair, one routing pass
     - ``slack`` and ``electrical`` fail: repair put ``sg13g2_buf_1`` on
       the crossings again after their drivers had become
       ``sg13g2_buf_16`` (2.58 ns)
     - nets of over 350 fF held against repair
   * - trials 7, 8
     - 70a5f91, b58d2a5: held nets; the buffers that repair added sized on
       placement parasitics
     - ``electrical`` fails on 11 pins: a new ``sg13g2_buf_1`` fanout buffer
       gives its eight loads 1.05 ns, 340 um away; placement parasitics did
       not flag it
     - new buffers start at ``sg13g2_buf_4``
   * - trial 9
     - 6c3ef80
     - ``electrical`` fails on 4 pins: two ``sg13g2_buf_8`` on crossings
       read 0.82 ns once their nets were routed again (464 fF)
     - every buffer on a net of over 1 mm made ``sg13g2_buf_16`` and held
   * - trial 10
     - f4c5737
     - ``electrical`` fails on 12 pins (2.03 ns at ``wire7257/A``, on held
       nets that repair could not mend) and ``port_skew`` reads 0.504 ns
     - back to trial 5's rounds, with the router run once more after a last
       round that only extracted
   * - trial 11
     - 62c875b in main's build folder
     - every check run passes (``electrical``, ``slack``, ``clocks``,
       ``power``, ``drc``, ``routing``, ``antenna``) but ``clk``'s fast
       mean arrival, 1.3215 ns (open)
     -
   * - attempt 2
     - 62c875b, make signoff from a clean checkout; starts on ea42daf,
       36f1622, 70a5f91, b58d2a5, 6c3ef80, 5819393 and f4c5737 were each
       stopped before the top's sign-off once a trial had shown the fault
     - core SIGNOFF PASS; top SIGNOFF FAIL on one pin of ``electrical``,
       ``wire8802/A`` at 0.782 ns of slew against 0.75, with ``clk``'s
       fast mean arrival open (1.3271 ns against at least 1.3289)
     - the routed repair's fifth and last round made three drivers
       stronger and routed them again with no check after; seven channel
       crossings then gained 0.11 to 0.14 pF of coupling from rerouted
       neighbours (``net9361``: 0.334 pF at the last check, 0.442 pF at
       sign-off, on the same wire), and its ``sg13g2_buf_8`` read 0.782 ns.
       A data buffer that drives over 210 fF (0.35 pF less that coupling)
       now becomes the 16 size at once, and the rounds go up to eight
   * - trial 12
     - 5c899f2 on attempt 2's build from its global route (its stages
       before were unchanged)
     - ``electrical``, ``slack``, ``clocks``, ``routing`` and ``antenna``
       pass: worst data slew 0.686 ns at ``wire8792/A``, setup +0.304 ns,
       hold +0.051 ns; the routed check sized 22, 10 and 3 drivers in its
       first three rounds and none in the fourth; ``clk``'s fast mean
       arrival 1.3272 ns (open)
     -
   * - attempt 3
     - 0680953 (5c899f2 with ``tb/pending`` holding only the fast
       arrival), make signoff from a clean checkout
     - core SIGNOFF PASS; top SIGNOFF OPEN: every check passes but the
       goal of ``clk``'s fast mean arrival, listed in ``tb/pending``
       (1.3272 ns against at least 1.3289); the top's final DEF equals
       trial 12's byte for byte
     - the fast arrival is left open (below)
   * - trial 13
     - 23e02be with the top's tree stage changed (not committed): the top
       tree's common path, its root and two levels below, sized to 0.10 ns
       of slew (``clock_top_root`` to ``sg13g2_buf_16``); the feed matched
       on the root's 705 sinks, not with the slice's; each match finished
       by resizing its delay cells, 0.25 ns later than the cores' middle;
       on attempt 3's build from its placement, ``signoff run --only
       timing,power``
     - ``clk``'s tree scales 2.307 times from fast to slow (attempt 3:
       2.348), but its means came 0.151 ns early at the slow corner: 2.965,
       1.887 and 1.285 ns; ``ring_clk`` 3.637, 2.283 and 1.549 ns (slow and
       typical over); port skew 0.661 ns at ``u_axis_out``; one slew pin
       (0.753 ns at ``wire7257/A``); clock network 2.61 mW
     - the flow's global-route parasitics read the change 0.137 ns short at
       the slow corner (the sinks 0.020 ns earlier at the match, 0.157 at
       sign-off), so the match left them early; the slice, outside the sized
       path, came 0.13 ns later against them. Not adopted (below)
   * - trial 14
     - trial 13's change matched 0.38 ns later, ``ring_clk`` 0.06 ns
       earlier than ``clk``'s sinks, the slice's lag at most 0.05 ns; same
       build and checks
     - ``clk`` 3.081, 1.963 and 1.330 ns (within, the fast mean 1.3 ps over
       its bound); ``ring_clk`` 3.443, 2.164 and 1.471 ns, 1 to 8 ps under
       its bounds; port skew 0.498 ns; setup +0.271 ns, hold +0.052 ns;
       clock network 2.59 mW; every check of ``timing`` and ``power`` passes
     - ``ring_clk`` early; the fast ``clk`` mean and the port skew hold by
       1 to 2 ps
   * - trial 15
     - 0.40 ns, ``ring_clk`` 0.03 ns earlier, the slice matched with the
       rest; same build and checks (a run at 0.41 ns and 0.02 ns drew the
       same tree stage and was stopped)
     - ``clk`` 3.179, 2.027 and 1.376 ns (slow 0.057 ns over); ``ring_clk``
       3.536, 2.222 and 1.511 ns (within); port skew 0.263 ns; setup
       +0.322 ns, hold +0.056 ns; clock network 2.60 mW
     - the feed took two cells resized where trial 14 took one: on the
       flow's parasitics the sinks came 0.037 ns later than trial 14's, at
       sign-off 0.098 ns. The flow's view of a delay chain misses sign-off's
       by up to 0.06 ns from one choice of cells to the next, more than the
       0.05 ns window that the sized tree leaves; a start of attempt 4 on
       trial 15's setting was stopped in the core's flow
   * - trial 16
     - trial 15's tree stage with a clock balance in the routed repair
       (``flow/ldpc_top/route_repair.tcl``): the feed's delay cells resized
       on the extraction toward sign-off's bounds, the extraction's means
       taken to sign-off's by -0.069 and +0.029 ns (attempt 3, trials 13 to
       15: -0.064 to -0.074 and +0.027 to +0.031 ns); on trial 15's build
       from its tree stage, which drew the feed's chain as trial 14 did;
       run again with the feed and the root's buffers among the cells
     - first run: one delay cell, no step, means 3.079 and 1.328 ns as
       judged; second run: one resizing, judged 3.110 and 1.339 ns, and
       sign-off read ``clk`` 3.136 (0.014 ns over), 2.000 and 1.358 ns
     - the resizing was judged on the extraction before it, and its routes
       moved the means 0.026 ns; the final extraction, taken to sign-off,
       read 3.136 ns. Each resizing is now routed and extracted before the
       next is judged
   * - trial 17
     - 88e1384: the balance routes and extracts after each resizing, up to
       four, until 10 ps of room; same build, ``signoff run --only
       timing,power``
     - three resizings; the log read 3.105 and 1.347 ns after the routed
       check, sign-off 3.108, 1.979 and 1.3465 ns for ``clk`` and 3.536,
       2.223 and 1.511 ns for ``ring_clk``, all within 0.05 ns of release
       1.2's (14 ps of room at least); port skew 0.333 ns; setup +0.172 ns,
       hold +0.040 ns; clock network 2.58 mW; every check of ``timing`` and
       ``power`` passes
     - attempt 4 runs this commit
   * - attempt 4
     - 88e1384 (trial 17's flow, ``tb/pending`` empty), make signoff from a
       clean checkout; a start on trial 15's setting and one on 8bdef56
       were stopped in the core's flow once trials had shown their faults
     - core SIGNOFF PASS; top SIGNOFF PASS, every goal met; the top's tree
       stage and clock balance as trial 17's (the same figures)
     - release 1.3

Attempt 4 (88e1384)
-------------------

``make signoff`` on a fresh clone of 88e1384 with an empty build folder, in
one invocation from 09:40:11 to 11:19:38 (1 h 39 min; 8 flow threads, 6 for
each sign-off, beside trial 17 for its first 35 minutes); it exited 0. Own
checks on its netlists passed: scan flush, four-state reset, BIST with and
without faults, flat timing (boundary setup +1.109 ns, hold +0.283 ns; all
paths +0.041 ns, +0.003 ns), flat clock (slow 2.828 to 3.512 ns, 0.684 ns;
fast 1.236 to 1.536 ns), hold buffers 2.31% of the top's cell area and 1.70%
of the core's, power peak. ``make handoff`` built and read back the views.
Verdicts::

   SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The core equals attempt 3's. The top's tree stage drew the feed's chain as
trials 14 and 16 did, and its routed repair made the same three resizings as
trial 17; its worst data slew is 0.707 ns at ``wire7257/A`` (limit 0.75).
``make top-trunk-check`` on its top: no marker, no net redrawn (rule met).
``make eco-release-check`` with release 1.3's new figures (8,954 cells,
155,619.274 um2): passed.

.. list-table:: Against attempt 3 and release 1.2
   :header-rows: 1

   * - figure (``ldpc_top``)
     - attempt 4
     - attempt 3
     - release 1.2 (the ECO)
   * - setup, hold
     - +0.172 ns, +0.040 ns
     - +0.304 ns, +0.051 ns
     - +0.176 ns, +0.031 ns
   * - clock skew, port skew (slow), clock slew (typical)
     - 0.650 ns, 0.333 ns, 118.9 ps
     - 0.730 ns, 0.410 ns, 118.9 ps
     - 0.220 ns, 0.049 ns, 36.0 ps
   * - clock network power (goal 2.7 mW), power
     - 2.58 mW, 226.74 mW
     - 2.56 mW, 226.73 mW
     - 5.45 mW, 226.64 mW
   * - placed cells, cell area, wire length
     - 8,954, 155,619 um2, 1,159,626 um
     - 8,958, 155,695 um2, 1,161,672 um
     - 8,046, 141,578 um2, 1,173,215 um
   * - mean port-register arrival, ``clk``, slow, typical, fast
     - 3.108, 1.979, 1.346 ns
     - 3.116, 1.966, 1.327 ns
     - 3.072, 1.987, 1.379 ns
   * - mean port-register arrival, ``ring_clk``
     - 3.536, 2.222, 1.511 ns
     - 3.524, 2.213, 1.504 ns
     - 3.501, 2.218, 1.522 ns
   * - output stream's spare group from its unit
     - 33.63 um
     - 29.61 um
     -

The tables that the hand-off and the record generate (port allowances,
spare table, power by tree level, worst paths, ``runs/signoff.csv``) and the
layout and clock pictures are attempt 4's. The sections below on attempt 3
(scan links, cost of the slew limit, clock tree and spares) were not read
again on attempt 4, apart from the output stream's spare group above.

After the release commit, d1dbcc2 folds the routed repair's four
extract-and-read sequences into one procedure; the commands and their order
are the same, and the flow was not run again on it.

Attempt 3 (0680953)
-------------------

``make signoff`` on a fresh clone of 0680953 with an empty build folder, in
one invocation from 04:02:29 to 05:57:09 (1 h 55 min; 8 flow threads, 6
for each sign-off, beside trial 12 for its first 25 minutes); it exited 2,
since the top's verdict is OPEN rather than PASS. Own checks on its
netlists passed: scan flush (2,175 in chains 0 and 1, 2,174 in the others;
966 top flip-flops; the core's chains 519 and 520), four-state reset, BIST
with and without faults, flat timing (boundary setup +1.080 ns, hold
+0.254 ns; all paths +0.180 ns, +0.004 ns), flat clock (slow 2.839 to
3.527 ns, 0.688 ns; fast 1.217 to 1.560 ns), hold buffers 2.36% of the
top's cell area and 1.70% of the core's. ``make handoff`` built and read
back the views. Verdicts::

   SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ldpc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
           fail clock_arrival_clk_func_fast_1p32V_m40C_ns/min: 1.3272 (at least 1.3289) [open: ...]

The core equals attempts 1 and 2. The routed repair's check sized 22, 10
and 3 drivers and none in its fourth round; the top's worst data slew is
0.686 ns at ``wire8792/A``, a channel crossing's far end (limit 0.75 ns).
Its figures are under "Figures of attempt 3".

The fast arrival
~~~~~~~~~~~~~~~~

``clk``'s mean port-register arrival at the fast corner is 1.7 ps short of
its goal (release 1.2's 1.3789 ns less 0.05). Three matches of the top's
sinks were run to it: 0.25 ns later than the cores' middle (trial 2: fast
1.348 ns, in; slow 3.148 ns, 0.026 ns over), 0.22 ns (trial 4: slow 3.062,
typical 1.936, fast 1.305 ns; typical and fast out) and 0.24 ns (trials 5
and 11, attempts 2 and 3: slow 3.116, typical 1.966, fast 1.327 ns; fast
out). The tree's delay scales 2.35 times from the fast corner to the slow
one (release 1.2's 2.23), and a later match moves the slow mean about 2.5
times as far as the fast one, so that both hold only for a slow mean
between 3.1204 and 3.1218 ns: a window of about 1.5 ps, far finer than the
step of the smallest balancing cell (``sg13g2_buf_1``, over 0.1 ns at the
slow corner). Stage by stage on attempt 3's path into
``u_axis_in.s_axis_tready``: the buffers that drive the tree's heavy
nets scale 2.7 to 2.9 times (``clock_top_root``, ``sg13g2_buf_8`` into
164 fF: 0.150 against 0.051 ns), the trunk's ``sg13g2_buf_16`` 2.2 times and
the balancing cells 2.4 times. A neighbour that keeps release 1.2's
latency clocks 0.052 ns later than release 1.3's ``clk`` port registers at
the fast corner; the integration notes' port table gives release 1.3's
allowances from its own layout.

Trial 13 took the ratio at its cause: the top tree's common path, the root
and the two levels below it, was sized to 0.10 ns of slew, which made
``clock_top_root`` an ``sg13g2_buf_16``, so that less of the shared delay is
a heavy net's. At sign-off the top's groups of port registers lost 0.157 ns
at the slow corner and 0.044 ns at the fast one (3.6 times), and the tree's
ratio fell from 2.348 to 2.307, which widens the window in which both
corners hold from 1.5 ps to about 56 ps of slow mean (3.066 to 3.122 ns).
The match did not put the sinks back: on the flow's global-route parasitics
the change moved them only 0.020 ns, so the means came 0.151 ns early (2.965,
1.887, 1.285 ns), the output slice, outside the sized path, stood 0.661 ns
after the mean (port skew, limit 0.5), and ``ring_clk``, matched to the
flow's view of the top's sinks, came late (3.637 ns slow). Its match
offsets would have to be taken again from this trial's figures.

Trials 14 and 15 took them again. Matched 0.38 ns later (trial 14), ``clk``
read 3.081, 1.963 and 1.330 ns, within at all three corners, with
``ring_clk`` a few picoseconds early and the port skew at 0.498 ns; matched
0.40 ns later (trial 15), the feed's chain came out two cells instead of
one, the flow's parasitics put the sinks 0.037 ns later than trial 14's and
sign-off 0.098 ns, and the slow mean stood 0.057 ns over. The flow times the
match on global routes, which misjudge one delay chain against another by
up to 0.06 ns, while the sized tree leaves a window of about 0.05 ns of slow
mean: a match that lands in it needs sign-off's own parasitics, that is, a
balance made after routing on the extraction.

Trials 16 and 17 made that balance in the routed repair. On five layouts the
flow's extraction, less 0.069 ns at the slow corner and plus 0.029 ns at the
fast one, reads sign-off's mean of the top's ``clk`` sinks within 5 ps. The
feed, its delay cells and the buffers that the top's root drives are resized
one at a time toward the middle of the bounds, each routed and extracted
before the next (trial 16's single resizing, judged on the extraction before
it, came 0.026 ns later at sign-off). Trial 17 and attempt 4 made three
resizings; the log read 3.105 and 1.347 ns after the routed check, and
sign-off 3.108, 1.979 and 1.346 ns, with ``ring_clk`` at 3.536, 2.222 and
1.511 ns: all within 0.05 ns of release 1.2's, with 14 ps of room at least.

Attempt 2 (62c875b)
-------------------

``make signoff`` on a fresh clone of 62c875b with an empty build folder, in
one invocation from 01:37:13 to 03:36:07 (1 h 59 min; 8 flow threads, 6
for each sign-off, beside trial 11 for its first 40 minutes); it exited 2
for the top's verdict. Own checks on its netlists passed: scan flush
(2,175, 2,175 and 2,174 in the other chains; 966 top flip-flops), four-state
reset, BIST with and without faults, flat timing (boundary setup +1.082 ns,
hold +0.255 ns; all paths +0.180 ns, +0.004 ns), flat clock (slow 2.838 to
3.546 ns, 0.708 ns; fast 1.217 to 1.566 ns), hold buffers 2.36% of the
top's cell area and 1.70% of the core's. Verdicts::

   SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ldpc_top (not signed off): 28 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, faults, record
           fail slew/func/slow_1p08V_125C: 1 pins over; worst wire8802/A 0.7821 ns (at most 0.75)
           fail clock_arrival_clk_func_fast_1p32V_m40C_ns/min: 1.3271 (at least 1.3289) [open: ...]

The core equals attempt 1's. The top's one slew miss is at the input of a
channel-crossing buffer, the pin that trials 4 and 9 also named. The
flow's final extraction and sign-off's give its net the same 0.442 pF; the
routed repair's last check had read 0.334 pF, before its fifth round routed
three neighbours again beside it (trial 12 carries the fix).

Figures of attempt 3
--------------------

.. list-table:: Against release 1.2
   :header-rows: 1

   * - figure
     - ``ldpc_core`` 1.3 (1.2)
     - ``ldpc_top`` 1.3 (1.2, the ECO)
   * - setup, hold
     - +0.549 ns, +0.008 ns (+0.282, +0.015)
     - +0.304 ns, +0.051 ns (+0.176, +0.031)
   * - worst data slew, slow corner (limit 0.75 ns)
     - 0.551 ns at a memory's ``A_BIST_ADDR[1]`` (limit 0.5952 there)
     - 0.686 ns at ``wire8792/A``, a channel crossing's far end
   * - clock skew, port skew (slow), clock slew (typical)
     - 0.594 ns, 0.210 ns, 105.9 ps (0.470, 0.199, 107.3)
     - 0.730 ns, 0.410 ns, 118.9 ps (0.220, 0.049, 36.0)
   * - clock network power (goal at the top 2.7 mW)
     - 6.90 mW (6.46)
     - 2.56 mW (5.45)
   * - power, workload, typical
     - 54.93 mW (54.22)
     - 226.73 mW (226.64)
   * - static drop
     - 0.025% (0.025%)
     - 0.198% (0.198%)
   * - placed cells, cell area
     - 34,336, 600,380 um2 (33,494, 590,447)
     - 8,958, 155,695 um2 (8,046, 141,578)
   * - wire length
     - 1,610,838 um (1,590,630)
     - 1,161,672 um (1,173,215)
   * - mean port-register arrival, ``clk``, slow, typical, fast
     -
     - 3.116, 1.966, 1.327 ns (3.072, 1.987, 1.379)
   * - mean port-register arrival, ``ring_clk``
     -
     - 3.524, 2.213, 1.504 ns (3.501, 2.218, 1.522)

Cost of the slew limit
~~~~~~~~~~~~~~~~~~~~~~

The core's RTL and floorplan are release 1.2's, so its change is the
limit's: +842 placed cells (+2.5%), +9,933 um2 of cell area (+1.7%) and
+0.71 mW (+1.3%); its worst data slew is 0.551 ns, at a memory pin whose
own limit is 0.5952 ns, and no memory output needed an entry. At the top,
combinational cells grew from 6,552 to 7,543 cells and from 59,619 to
82,836 um2 (power 0.39 to 0.63 mW, attempt 3's table); that sum
holds the limit's repair buffers, the 58 scan link buffers, the stronger
drivers of the routed repair and the hold buffers of the new tree, which
this run does not separate.

Clock tree and spares
~~~~~~~~~~~~~~~~~~~~~

Power by tree level and group: ``runs/release-1.3-power.inc`` (release 1.1's
tree is release 1.2's). The top's clock network has no ``sg13g2_buf_16``
leaf and no dummy load. Flat ``clk`` from the corner pin at the slow corner
on trial 11's layout and the flow's extraction
(``flow/ldpc_top/report_clock.tcl``): cores' sinks 2.821 to 3.459 ns, top
registers 2.883 to 3.596 ns, flat skew 0.775 ns; attempt 3's own flat check
on sign-off's extraction: 2.839 to 3.527 ns, 0.688 ns (limit 0.8 ns;
release 1.2 0.507 ns). Each of the
top's nine spare groups lies beside its unit: the distance from the group's
centre to the unit's nearest register (integration notes' spare table) is
6.39 um (input stream), 5.01 (dispatcher), 2.40 (reorder buffer), 0.72
(unload arbiter), 29.61 (output stream, at the east edge; 27.48 in
attempt 2: the routed repair's legalization beside the channel crossings,
whose drivers grew, moved 11 of its 14 cells), 1.20 (register file), 2.37 (TAP), 2.88 (BIST control) and 3.33 um
(clock and reset), against 410 um and more in release 1.2.

Scan links
~~~~~~~~~~

The ten longest of the 1,252 links of the top's segments (``make top-scan-links``
in attempts 2 and 3, the same figures; sign-off's slow extraction; limit
300 fF)::

   chain length um    cap fF  driver                                             load
   9        1345.1     172.7  wire9100 (sg13g2_buf_8)                            wire8135/A
   9        1273.2     161.6  wire8139 (sg13g2_buf_8)                            wire9118/A
   9        1245.4     146.4  scan_repeater_47 (sg13g2_buf_8)                    u_dispatcher.core_max_iter\[10\]$_DFFE_PN1P_/SCD
   9        1166.5     126.9  wire9352 (sg13g2_buf_8)                            wire8138/A
   9        1116.7     129.9  wire9356 (sg13g2_buf_8)                            wire9100/A
   0        1107.2     117.4  scan_repeater_5 (sg13g2_buf_8)                     u_clock_reset.u_ring_reset.first_stage$_DFF_PN0_/SCD
   7        1067.6     108.2  scan_repeater_36 (sg13g2_buf_8)                    u_regfile.response_data\[2\]$_DFFE_PP_/SCD
   7        1040.9     109.8  scan_repeater_40 (sg13g2_buf_8)                    u_core0/scan_in[7]
   8        1035.4     117.2  wire8140 (sg13g2_buf_8)                            u_llr_expander.read_core\[3\]$_DFF_PN0_/SCD
   5        1029.7     109.7  scan_repeater_30 (sg13g2_buf_8)                    u_core0/scan_in[5]
   1252 links in the top's segments

Clock trunk rule
~~~~~~~~~~~~~~~~

``make top-trunk-check`` on trial 11's layout: the router's first report on
the unchanged database holds 31 markers, all same-net spacing on trunk nets
(via enclosures one track apart on the 1 um wire, and at ``u_core0``'s
clock pin), and the router redraws all 14 trunk nets. The rule is not met as
the router reads it; a metal fix keeps the trunk's wires aside
(``doc/eco.rst``). The bad input, the same run with the rule widened to
2 um, was stopped by its 30 min time-out while the router was still in its
16th pass; it is not counted as a fail seen.

On trial 12's layout, which is attempt 3's, the check reads 28 markers, all
on trunk nets, and 13 of the 14 trunk nets redrawn (rule not met). The router's rule check alone
(``drt::check_drc``) on the same final database reads one marker, same-net
spacing at ``u_core2``'s clock pin on Metal3, so most of the first report's
markers come from the router's own first pass, which rips up and redraws the
trunk. That rule check was tried as the check's first part and left: it
named neither a VSS wire drawn 0.1 um beside a trunk wire nor one drawn
across it, nor any neighbour with the rule's spacing widened to 2 um. The
same check with the incremental global route left out (the router on the
database's own guides) gave the same result, 28 markers and 13 trunk nets
redrawn, so the global route is not the cause.

The cause is the router's reading of a routed database: it takes the width
of each routed path from the layer, not from the path's non-default rule, so
that it sees the trunk's 1 um wire 0.2 um wide. The markers lie at the
trunk's jogs of less than its width, and their edges 0.1 um either side of
the two offset centre lines (``clock_trunk_wire_1`` at x = 1,346 um on
Metal3: centre lines at y = 27.72 and 28.14 um, marker from 27.82 to
28.04 um), where two 0.2 um wires 0.22 um apart break the rule's spacing. The
route that drew the trunk holds it in its own memory at 1 um and reads no
marker: the flow's last detailed route of attempt 3, in the session that
drew the trunk, read none on the database that it then wrote
(``5_2_route.odb``), and the check on that same file, in a new session, read
the 28. A copy rerouted in a new session read 33 again and broke the trunk's
connectivity (DRT-0206). So no routed trunk with a jog can read clean in a
new session, whatever its layout, and a metal fix that routes beside it
sees it at a fifth of its width.

The check and a metal fix on release 1.3 therefore hold the trunk while the
router runs (``flow/ldpc_top/trunk_hold.tcl``): its 14 nets taken off their
pins with their wires detached, so that the router has nothing of them to
route, and each of their shapes blocked, metal of the rule's width grown by
what the rule's spacing adds to the layer's (0.42 less 0.21 um on Metal2 to
Metal5) with its corners cut, the rest as drawn. The router then keeps every
other net at the rule's spacing from the trunk as drawn. After one pass the
trunk is released and each net compared with its wire as drawn.

.. list-table::
   :header-rows: 1

   * - run on attempt 3's top (``6_final.odb``), from 37f2063
     - result
   * - ``make top-trunk-check``
     - 894 blocked shapes; no marker, no net redrawn, every trunk net's wire
       back as drawn: rule met (exit 0)
   * - ``make top-trunk-check-bad-input`` (rule widened to 2 um)
     - 1,439 markers on the trunk: rule not met, as it must (about 5 min;
       the unheld check's bad input had run past 30 min)
   * - the hold with blockages grown square at the corners
     - 11 and 12 markers, each at a corner of a grown blockage beside
       neighbours 0.42 to 0.43 um from the trunk's corner diagonally: square
       growth holds a neighbour off a corner to more than the rule, so the
       corners are cut
   * - the hold with the trunk's nets made special instead
     - the router wrote the 14 nets back changed, and the session crashed
       after the route (signal 6 or 11); left

Worst paths
~~~~~~~~~~~

The worst setup and hold path of each level, mode and corner, with the
largest slew on its data path: ``runs/release-1.3-paths.inc``.
