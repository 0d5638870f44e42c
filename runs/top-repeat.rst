Top tree stage repeated
=======================

Release 1.3's record shows the top's tree stage drawing different feed
chains from the same inputs and settings (trials 15 and 16 against trial 14
and attempt 4), and ``make signoff`` of d2fff1c built a top with other
figures than attempt 4 (setup +0.236 against +0.172 ns, 8,986 placed cells
against 8,954). This record finds the cause, fixes it and shows two runs of
the top giving the same databases, compared as DEF.

Cause
-----

The tree stage (``flow/ldpc_top/post_cts.tcl``) puts each memory's clock
pins on the leaf net that clocks most of its capture registers. It listed
the capture registers with ``lsort -unique`` on OpenDB handles, whose
strings carry memory addresses, so their order followed the allocator, and a
tie between two leaves went to whichever came first. Attempt 4 put
``u_reorder``'s clock pins on ``clknet_leaf_51``; a rerun of 88e1384 from
attempt 4's placement put them on ``clknet_leaf_3``, after which the feed's
match drew another chain. Global placement, the resizing and the detailed
placement repeated; the first stage to differ was ``4_1_cts`` (8,200 against
8,226 components).

The fix (39cc4c9) sorts the registers by name and gives a tie to the leaf
whose driver is nearest the memory, by name order where equal. The antenna
repair after routing collected its rerouted nets from handles as well; they
are now taken by name. No thread count follows the machine: every stage of
the top runs at ``NUM_CORES`` = 8 (``FLOW_THREADS`` in the Makefile), and
sign-off at 6. The check is ``make top-repeat-check REPEAT_FIRST=DIR
REPEAT_SECOND=DIR`` (``scripts/compare_layouts.py``): each of the top's
stages from global placement to the routed repair (``3_3_place_gp``,
``3_4_place_resized``, ``3_5_place_dp``, ``4_1_cts``, ``5_1_grt``,
``5_2_route``, which holds the routed repair) is written as DEF by OpenROAD
from both build folders and compared by SHA-256, with the first differing
line; a difference or a missing database fails.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - beside it
   * - first
     - 1bae3d1 (its stages before routing at 902fb9f, which differs only in
       the routed repair)
     - ``make signoff`` on a fresh clone with an empty build folder
     - ``make signoff`` of release 1.3 (88e1384) in another clone
   * - second
     - 1bae3d1
     - ``make top-route`` on a copy of the first run's build folder with
       the top's stages from placement removed; a fresh clone beside it
       wrote the core's views again, so the top ran from synthesis
     - the first run's sign-off, sign-off's DRC and LVS of a stream, a
       routed repair of release 1.3's top

.. list-table:: ``make top-repeat-check`` on the two runs
   :header-rows: 1

   * - stage
     - outcome
     - SHA-256 of the DEF (first 16 digits)
   * - ``3_3_place_gp``
     - same
     - 2a6c755a2fb677ef
   * - ``3_4_place_resized``
     - same
     - 87c13ad81e461be5
   * - ``3_5_place_dp``
     - same
     - 7ecdcc256ea6166e
   * - ``4_1_cts``
     - same
     - d68cc4994ad2bd05
   * - ``5_1_grt``
     - same
     - 0cc2a299b14a59cd
   * - ``5_2_route``
     - same
     - 3294cbda5533d3d9

.. figure:: top-layout-main.png

   Main's top, routed (first run, 1bae3d1, ``scripts/layout_picture.py`` on
   its final DEF); the second run's is the same layout.

``4_1_cts`` also equals, by the same digest, the tree stage of two runs of
39cc4c9 in an earlier session on another machine, from the same
synthesized netlist.

Bad inputs
----------

The check failed on attempt 4 against the rerun of 88e1384 from its
placement (``4_1_cts`` differs, ``COMPONENTS 8200`` against ``8226``; both
build folders lost with that machine), and fails on release 1.3's rebuild
of 2026-12-23 against the first run above (all six stages differ, the
netlists differing in ``IDCODE``) and against that rebuild's top with main's
routed repair (``5_2_route`` differs, 8,992 against 8,986 components).

Release 1.3's rebuilds
----------------------

Three builds of 88e1384's flow from a clean checkout have been made since
attempt 4: the run of d2fff1c (which differs in the routed repair's
refactor only), the rerun from attempt 4's placement, and the rebuild of
2026-12-23. The two with sign-off figures give the same top in every figure,
and the two whose tree stage can be compared agree on 8,226 components:
handles' addresses repeat from one fresh process to the next on this
machine, and attempt 4's tree stage is the one that differs. Release 1.3's
figures in the README are attempt 4's; a rebuild of 88e1384 gives:

.. list-table:: the top, attempt 4 against the rebuild of 2026-12-23
   :header-rows: 1

   * - figure
     - attempt 4
     - rebuild
   * - setup, hold (ns)
     - +0.172, +0.040
     - +0.236, +0.042
   * - port skew, clock skew (ns)
     - 0.333, 0.650
     - 0.161, 0.456
   * - ``clk`` mean, slow, typical, fast (ns)
     - 3.108, 1.979, 1.346
     - 3.095, 1.992, 1.366
   * - ``ring_clk`` mean (ns)
     - 3.536, 2.222, 1.511
     - 3.536, 2.222, 1.511
   * - clock network, workload power (mW)
     - 2.58, 226.74
     - 2.61, 226.78
   * - placed cells, cell area (um2)
     - 8,954, 155,619
     - 8,986, 156,278
   * - wire length (m)
     - 1.160
     - 1.161

Both are SIGNOFF PASS with every goal met. The core equals attempt 4 in
every figure.

Not shown
---------

The two runs shared one machine and one OpenROAD build; a run on another
machine was compared for ``4_1_cts`` only. The stages after the routed
repair (fill, GDS) and the core's stages were not compared.
