Main's next layout
==================

Main's RTL mends three faults found after release 1.3 (a frame taken into a
BIST grant, ring accesses refused after a read cut short by a marker, and
the core's done and fail bits showing an older run's result at the start of
a run), and the top is fed by the six supply taps of the requirements, three
a rail on the north edge and three on the south. Both levels were laid out
again from synthesis by ``make signoff``. This record gives the runs, what
failed in the first and how it was mended.

First run
---------

``make signoff`` at 1e953ac (05:35 to 06:46 UTC, stopped during the top's
fill). The core's sign-off ended SIGNOFF FAIL on hold alone, at the fast and
typical corners:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.048907 ns (at least 0), u_ctrl/post_address[0]$_DFF_P_/Q
        to u_post_lo/u_macro/A_ADDR[0]; 17 of 10879 endpoints miss, by 0.1309 ns in all
   fail hold/func/typ_1p20V_25C: -0.003083 ns (at least 0), u_ctrl/post_address[0]$_DFF_P_/Q
        to u_post_lo/u_macro/A_ADDR[0]; 1 of 10879 endpoints miss

Every other check passed: setup +0.363 ns, IR drop 0.028%, power 54.79 mW,
clock network 6.76 mW, DRC and LVS clean.

Two causes lay in the core's routed repair (``flow/ldpc_core/eco_route.tcl``).

* The repair reroutes every net whose pins changed or moved. ``u_post_lo``'s
  ``A_ADDR[0]`` net came out shorter (150 fF before, 106 fF after), the
  slew at the memory pin fell from 0.168 to 0.120 ns, and the memory's hold
  time rose with it from 0.230 to 0.272 ns: +0.040 ns before the repair,
  -0.027 ns on the flow's own extraction after it, -0.049 ns at sign-off.
  Nothing timed the routed result again. The repair now extracts as
  sign-off does (the kit's rules, capacitance 1.12 times at the slow corner
  and 0.88 at the fast one) and repairs hold again, up to four rounds, each
  routed before the next. On this core the rounds added 16, 2 and 0 cells.
* The other 16 misses were input ports (``load_data[31]`` to its pin
  register, -0.010 ns). Port budgets count from the register nearest the
  mean clock arrival, which the constraints pick when they are read. The
  repair read them before its parasitics, so it picked another register and
  saw these paths as met; a session that reads the constraints after the
  extraction shows sign-off's -0.01 ns on the same five worst endpoints. The
  constraints are now read again after every extraction, at both levels.

The top's routed balance (``flow/ldpc_top/route_repair.tcl``) showed two
limits on the new layout, whose tree stage put both clocks late:

.. code-block:: text

   [INFO FLW-0967] clock balance: clk, 8 resizings among 4 cells; sign-off's means read
                   3.343 and 1.441 ns before, 3.119 and 1.353 ns after (slow, fast)
   [INFO FLW-0967] clock balance: ring_clk, 0 resizings among 6 cells; sign-off's means read
                   3.568 and 1.523 ns before, 3.568 and 1.523 ns after (slow, fast)

``clk`` used all eight rounds and ended 2.6 ps inside its bound.
``ring_clk`` lay 0.017 ns over its slow bound (3.551 ns), and no resizing of
its root or delay cells helped: on that database the smallest step of a
delay cell moved the slow mean by 0.29 ns, and the root was already at its
fastest size. An ``sg13g2_buf_16`` in place of either ``sg13g2_buf_8`` below
the root gave 3.550 ns. The ring's chain now includes the buffers below its
root, and a clock more than 0.030 ns outside its bounds takes up to four
resizings in one round.

Other faults met on the way: a clock delay cell named after a gate in a
generate block kept the escaped name's backslashes, and the final report
could not read the core's SPEF (STA-1670); the names now drop them. Sign-off
allows twelve bench runs, so the two new top tests run at the end of the
``bist`` and ``registers`` runs. Sign-off's mutant check on the top left a
ring channel held busy for good and ``channel_free`` stuck at 1 as
survivors; three channels in place of four, and a bench part with ``clk``
stopped, catch both.

Second run
----------

``make signoff`` at d4ab6ae (06:52 to 07:59 UTC, stopped before the own
checks ended). The core's routed repair found 100 hold endpoints, then 19,
3 and 2 in its routed rounds (18, 2 and 0 cells added), and the core is
SIGNOFF PASS: setup +0.363 ns, hold +0.007 ns, port skew 0.253 ns, clock
network 6.75 mW, 54.80 mW, IR drop 0.028%, 34,374 placed cells. The top
read SIGNOFF FAIL on two items:

.. code-block:: text

   goals: clock_arrival_ring_clk_func_slow_1p08V_125C_ns/max 3.608 (at most 3.551)
          clock_arrival_ring_clk_func_typ_1p20V_25C_ns/max 2.273 (at most 2.268)
   electrical: slew/func/slow_1p08V_125C 4 pins over; worst wire8936/A 1.074 ns (at most 0.75)

The balance took ``clk`` from 3.326 to 3.105 ns in one resizing and
``ring_clk`` from 3.658 to 3.608 ns in five, after which no step of its
chain helped. The tree stage had matched ``ring_clk`` to ``clk``'s sinks,
which the balance then moved 0.22 ns; it now matches ``ring_clk`` to its own
goal (1.514 ns at the fast corner on that stage's parasitics, the middle of
the window where slow and fast both lie within 0.05 ns of release 1.2's).
The slew misses are channel crossings of 1.7 mm between the east margin and
the spine, each driven by an ``sg13g2_buf_16`` that the routed check cannot
size further; ``wire8936``'s net was routed again after its driver was
sized and ran by the die's south edge (3.8 mm). The channel has no rows, so
no repeater can stand in it.

Third run
---------

The top again from its tree stage, with the core's databases and views of
the second run (``make signoff-top signoff-checks`` at 1abe8ad on a copy of
that build folder, 07:45 to 08:19 UTC). The core was signed off again with
the same figures. The balance:

.. code-block:: text

   [INFO FLW-0967] clock balance: clk, 1 resizings among 6 cells; sign-off's means read
                   3.324 and 1.435 ns before, 3.102 and 1.341 ns after (slow, fast)
   [INFO FLW-0967] clock balance: ring_clk, 1 resizings among 9 cells; sign-off's means read
                   3.477 and 1.478 ns before, 3.526 and 1.500 ns after (slow, fast)

Every goal was met (``clk`` 3.103, 1.975 and 1.342 ns, ``ring_clk`` 3.526,
2.218 and 1.500 ns, clock network 2.65 mW), and the top read SIGNOFF FAIL on
two items:

.. code-block:: text

   hold/shift/fast_1p32V_m40C -0.049921 ns (at least 0), u_regfile.acknowledge[2]$_DFF_PN0_/Q
        to u_ring_node.u_acknowledge_sync.first_stage[2]$_DFF_PN0_/D; 4 of 2743 endpoints miss
   slew/func/slow_1p08V_125C 1 pins over; worst wire8260/A 0.7998 ns (at most 0.75)

The balance took ``clk`` 0.094 ns earlier and ``ring_clk`` 0.022 ns later
at the fast corner after the shift hold repair, and in shift the two clocks
are in phase. Hold is now repaired again, in both modes, after a balance
that resized anything. The slew miss is one of the same channel crossings.

Fourth run
----------

The top again from its routed repair, at 42bd492, on the third run's build
folder (``make signoff-top signoff-checks``, then ``make flat``, 08:22 UTC
on). Each stage's inputs are 42bd492's: the core and the top's stages up to
placement are the second run's, unchanged since d4ab6ae, the tree stage
the third run's. The repair after the balance added two hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ldpc_core``
     - ``ldpc_top``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, one item in ``tb/pending``
   * - setup, hold (ns)
     - +0.363, +0.007
     - +0.155, +0.057
   * - port skew, clock skew (ns)
     - 0.253, 0.574
     - 0.204, 0.339
   * - mean port-register arrival, slow, typical, fast (ns)
     - 2.349, 1.453, 0.954
     - ``clk`` 3.102, 1.974, 1.342; ``ring_clk`` 3.526, 2.218, 1.500
   * - clock network, total power (mW)
     - 6.75, 54.80
     - 2.64, 226.36
   * - static IR drop
     - 0.028% (0.34 mV)
     - 0.624% on VSS (7.49 mV at ``u_core1``), 0.565% on VDD (6.78 mV at
       ``u_core2``), six taps a rail
   * - placed cells, cell area (um2)
     - 34,374, 601,181
     - 9,146, 159,277

The one miss:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst wire8905/A 0.7566 ns (at most 0.75)

``wire8905`` (``sg13g2_buf_8``) at the spine's edge is the load of a 1.7 mm
channel crossing driven by ``wire9229``, an ``sg13g2_buf_16`` in the east
margin. On sign-off's extraction an ``sg13g2_buf_4`` or ``sg13g2_buf_2`` in
its place reads 0.7487 or 0.7467 ns; that change, its reroute and a new
sign-off were not made. The miss stands in ``tb/pending``.

``runs/top-layout-main.png`` is this run's top, from its final DEF
(``scripts/layout_picture.py``).

Own checks and flat timing of the fourth run:

.. code-block:: text

   corner  mode     setup top_to_core  setup core_to_top  setup core_to_core  setup all  hold top_to_core  hold core_to_top  hold core_to_core  hold all
   slow    func     3.842              1.716              1.180               -0.151     0.592             0.995             5.616              0.067
   fast    func     6.671              3.186              2.919               2.502      0.167             0.399             4.784              -0.005
   FLAT TIMING FAIL (8 of 8 reports)
   FLAT CLOCK PASS (8 of 8 reports)

Scan flush, four-state, clock figures, BIST with and without faults, the
kit cells of both GDS files and the hand-off read-back passed; ``make
flat-clock`` was run on its own after flat timing had failed. The flat
setup miss is ``s_axis_tvalid`` to ``u_axis_in.s_axis_tready``: flat
timing counts the input delay from the register nearest the mean of all
registers, a core's, which the new core tree puts about 0.26 ns later than
the top's own port registers. The flat hold miss lies inside ``u_core2``,
``u_update/post_write_data[34]`` to ``u_post_lo``'s data input, 12 ps worse
than the core's own sign-off (+0.007 ns). Neither was mended.
