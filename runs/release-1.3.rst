Release 1.3: base-layer build, make signoff
===========================================

Release 1.3 is the next mask set: release 1.2's RTL (``IDCODE``
0x3005_11D3) built on all layers with the flow of :doc:`rtl-1.3-base-layer-1`
and the fixes below: bounded scan links, spare groups beside the top's
units, a designed top clock tree, a data slew limit of 0.75 ns at both
levels and a top GDS that holds each kit cell once. Attempts are runs of
``make signoff`` on fresh clones with empty build folders (8 flow threads,
6 for each sign-off); trials are runs of the top from its tree stage on a
copy of attempt 1's build, judged by ``signoff run --only`` in folders of
their own.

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
     - ea42daf in main's build folder; a loop of sizing and routing rounds
       (up to five) after the routed repair
     - ``electrical``, ``slack``, ``clocks`` and ``power`` pass; ``clk``'s
       fast mean arrival 1.3215 ns against at least 1.3289 (listed as open
       in ``tb/pending``); but ``drc`` and ``routing`` fail on 7,277 Metal2,
       836 Metal3 and 158 Metal4 areas under the minimum, on nets all over
       the top, and the detailed router stops on 25 non-orthogonal wires
       when it reads the final database
     - every change of the routed repair is routed in one pass again, the
       weak drivers made stronger before the repair
   * - trial 6
     - drivers sized before the repair, one routing pass
     - ``slack`` and ``electrical`` fail: repair put ``sg13g2_buf_1`` on
       the crossings again after their drivers had become
       ``sg13g2_buf_16`` (2.58 ns)
     - the nets of over 350 fF are held against repair
   * - trial 7
     - 70a5f91 in main's build folder
     - ``electrical`` fails on 11 pins: a new ``sg13g2_buf_1`` fanout buffer
       gives its eight loads 1.05 ns
     - the buffers that repair added are sized on placement parasitics
       before the routing pass
   * - trial 8
     - b58d2a5 in main's build folder
     - see below
     -
   * - attempt 2
     - b58d2a5, make signoff from a clean checkout (two earlier starts, on
       ea42daf and 70a5f91, were stopped once trials 5 and 6 had shown
       their faults)
     - see below
     -
