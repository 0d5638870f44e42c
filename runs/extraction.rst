=====================================
Top extraction matched to sign-off's
=====================================

The top's routed repair balances the mean port-register arrival of ``clk``
on its own extraction (``flow/ldpc_top/route_repair.tcl``). Up to release
1.3 it read the mean of the top's flip-flops, late at the slow corner and
early at the fast one, and took it to sign-off's figure with offsets of
-0.069 and +0.029 ns found on five layouts. These measurements find where
the two differ, on release 1.3's final top (attempt 4 of
:doc:`release-1.3`, 88e1384, its build folder copied unchanged), without
rebuilding it. Each figure below comes from an OpenROAD 26Q2 session on
one thread that reads that database, the committed constraints and either
the flow's extraction of the database or sign-off's parasitics of attempt 4.

Cause
=====

Both extract with OpenRCX and the same rules: the platform's
``rcx_patterns.rules`` links to a file with the same content as the one that
sign-off names in the kit. Sign-off's parasitics script first sets the cut
layers to the kit's resistance::

   set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]

The flow's database holds the values that the platform's ``setRC.tcl``
writes (2.0 ohm on Via1 to Via4, 0.4 and 0.22 ohm on the top vias). OpenRCX
reads neither value here: the two extractions give every net the same
resistance, and a single via reads the 20 ohm of the technology LEF's via
definitions. The metal layers' values in ``setRC.tcl`` serve only the
flow's estimates before routing. The flow's extraction of the final
database is equal, line for line but the date, to sign-off's typical file. Sign-off writes the slow and
fast files from that one extraction with another capacitance unit::

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Every net keeps its resistance, and every ground and coupling capacitance is
scaled. The top's 306 clock nets (named ``clk*`` and ``clock*``) hold
6.621 pF at nominal, 7.416 pF at the slow corner and 5.827 pF at the fast
one, with 100.2 kohm in all three. The flow read its nominal file at both
corners.

The Liberty views are the same files at each corner (standard cells,
two-port memories and the core's abstract). Sign-off also reads the four
single-port memory views, which have no instance at the top. The derates
are the SDC's in both. Sign-off reads one corner in each session and the
flow reads both in one session. On the same files both give the same means
to 1e-7 ns, in the flow's mode and in ``func``.

The definition differs as well. Sign-off's figure (``mean_clock_arrival``)
counts every register and latch clocked by the clock, memories and the
cores excepted, each at the midpoint of its early and late arrival: 856
pins for ``clk``, the 846 flip-flops and 10 lockup latches. The balance
counted the 846 flip-flops at their late arrival at the slow corner, which
the 5% derate puts 0.151 ns after the midpoint, and at their early arrival
at the fast corner, 0.069 ns before it. The offsets stood for the sum of
these terms:

.. list-table:: ``clk`` on release 1.3's final top (ns)
   :header-rows: 1

   * - term
     - slow
     - fast
   * - balance's figure before its offset (flip-flops, late or early, nominal capacitance)
     - 3.1738
     - 1.3185
   * - midpoint of early and late instead
     - -0.1511
     - +0.0694
   * - the 10 lockup latches counted
     - -0.0002
     - +0.0000
   * - capacitance at 1.12 or 0.88 times nominal
     - +0.0856
     - -0.0414
   * - sign-off's figure
     - 3.1080
     - 1.3465
   * - sum of the terms, against the offset used
     - -0.0658 (-0.069)
     - +0.0280 (+0.029)

The offsets were right within 3.2 and 0.8 ps on this layout. Both large
terms scale with the layout, the derate term with the whole arrival and
the capacitance term with the wire's share of it, so the offsets hold only
while the tree keeps its form.

Change
======

The routed repair now extracts as sign-off does (85683d4). After each
extraction it writes a copy of the SPEF for each corner with the
capacitance unit set to 1.12 pF at the slow corner and 0.88 pF at the fast
one, and reads each copy at its corner. It stops (FLW-969) when the file
has no unit of 1 pF to replace, which a run with the unit written as 1 fF
showed. The balance takes sign-off's own ``mean_clock_arrival`` at both
corners, so no offset is added. Everything in the routed repair reads this
extraction, hold repair and the slew and capacitance check included. The
log line FLW-968 gives ``ring_clk``'s means beside ``clk``'s.

On release 1.3's final top, the new procedure's copies equal sign-off's
slow and fast files but for the date, and the measurement part of the
balance gives:

.. list-table:: mean port-register arrival on release 1.3's final top (ns)
   :header-rows: 1

   * - clock, corner
     - flow before, its own figure
     - flow before, with the offset
     - flow after
     - sign-off
     - goal
   * - ``clk``, slow
     - 3.1738
     - 3.1048
     - 3.1080
     - 3.1080
     - 3.072 within 0.05
   * - ``clk``, typical
     - 2.0779 late, 1.8800 early, not judged
     - none
     - 1.9790 (not judged)
     - 1.9790
     - 1.987 within 0.05
   * - ``clk``, fast
     - 1.3185
     - 1.3475
     - 1.3465
     - 1.3465
     - 1.379 within 0.05
   * - ``ring_clk``, slow
     - 3.6815 (120 flip-flops, late)
     - none
     - 3.5361
     - 3.5361
     - 3.501 within 0.05
   * - ``ring_clk``, typical
     - 2.3281 late, 2.1064 early, not judged
     - none
     - 2.2225 (not judged)
     - 2.2225
     - 2.218 within 0.05
   * - ``ring_clk``, fast
     - 1.4413 (early)
     - none
     - 1.5112
     - 1.5112
     - 1.522 within 0.05

The flow's corners are slow and fast, so it judges no typical figure. The
typical column "after" is sign-off's figure on the flow's nominal
extraction, which is sign-off's typical file. The balance does not judge
``ring_clk``, whose tree it does not resize.

Sign-off's slow and fast means of ``clk`` lie 13.8 ps inside their bounds,
over the balance's 10 ps, so the balance would resize nothing on this top.
Forced to take a step, it finds no resizing among its four cells that
gains 1 ps of room. With the feed set back to the tree stage's
``sg13g2_buf_16`` (means 3.1203 and 1.3559 ns, 1.5 ps of room, the wires
left as routed), it makes one resizing, the feed to ``sg13g2_buf_4``, and
stops with 13.8 ps of room. Each step takes about 20 s.

What the rest of the repair sees
================================

Reading sign-off's capacitance changes what the routed repair and its
check see, so a rebuild with the change will not give release 1.3's layout
again. On release 1.3's final top, in the flow's own mode:

.. list-table::
   :header-rows: 1

   * - figure
     - nominal at both corners (before)
     - sign-off's capacitance (after)
   * - worst setup slack
     - +0.422 ns
     - +0.168 ns
   * - worst hold slack
     - +0.054 ns
     - +0.040 ns
   * - routed check at 0.6 ns of slew and 0.21 pF
     - 6 slew and 35 capacitance items
     - 21 slew and 41 capacitance items

Sign-off reads +0.172 ns of setup and +0.040 ns of hold on the same top.
On this top the hold repair, with its 0.05 ns margin, would now repair the
paths between +0.040 and +0.050 ns that it passed before. The routed
check's 0.21 pF bound was derived from sign-off's capacitance, which it now
reads. The 15 new slew items include drivers that the check does
not size (flip-flops, FLW-964). ``SLEW_MARGIN`` (20%) was chosen in part
for the 1.12 scale and is unchanged. It still serves the stages before
routing, which work on estimates.

Rebuilt with the change
=======================

Two tops were routed with the changed repair (1bae3d1) and signed off in
full, on 8 flow threads and 6 sign-off threads:

* release 1.3's rebuild of 2026-12-23 (``make signoff`` of 88e1384, see
  :doc:`top-repeat`), its build folder copied and the top's stages from
  ``5_2_route`` on removed, then ``make top-gds`` and ``signoff run`` of the
  top with 88e1384's files but for the two routed repair scripts of
  1bae3d1;
* main's own top, in ``make signoff`` of 1bae3d1 (the first run of
  :doc:`top-repeat`), a new layout, since ``IDCODE`` changes the
  synthesized netlist.

.. list-table:: mean port-register arrival (ns): flow's log line FLW-968 against sign-off
   :header-rows: 1

   * - clock, corner
     - release 1.3, flow
     - release 1.3, sign-off
     - main, flow
     - main, sign-off
     - goal
   * - ``clk``, slow
     - 3.099
     - 3.0991
     - 3.170
     - 3.1714
     - 3.0218 to 3.1218
   * - ``clk``, typical
     - not judged
     - 1.9739
     - not judged
     - 2.0169
     - 1.9366 to 2.0366
   * - ``clk``, fast
     - 1.338
     - 1.3385
     - 1.373
     - 1.3744
     - 1.3289 to 1.4289
   * - ``ring_clk``, slow
     - 3.536
     - 3.5358
     - 3.444
     - 3.4439
     - 3.451 to 3.551
   * - ``ring_clk``, typical
     - not judged
     - 2.2223
     - not judged
     - 2.1650
     - 2.168 to 2.268
   * - ``ring_clk``, fast
     - 1.511
     - 1.5111
     - 1.472
     - 1.4719
     - 1.4716 to 1.5716

.. figure:: top-layout-1.3-repair.png

   Release 1.3's rebuilt top routed again with 1bae3d1's routed repair
   (``scripts/layout_picture.py`` on its final DEF).

Log lines of the two routed repairs (``5_2_route.log``)::

   release 1.3: [INFO FLW-0967] clock balance: 1 resizings among 5 cells; sign-off's clk means read 3.180 and 1.377 ns before, 3.101 and 1.339 ns after (slow, fast)
   release 1.3: [INFO FLW-0968] clock balance after the routed check: sign-off's means read 3.099 and 1.338 ns for clk, 3.536 and 1.511 ns for ring_clk (slow, fast)
   main:        [INFO FLW-0967] clock balance: 4 resizings among 5 cells; sign-off's clk means read 3.209 and 1.379 ns before, 3.169 and 1.373 ns after (slow, fast)
   main:        [INFO FLW-0968] clock balance after the routed check: sign-off's means read 3.170 and 1.373 ns for clk, 3.444 and 1.472 ns for ring_clk (slow, fast)

The flow reads sign-off's figure to within 1.4 ps on both layouts, with
no offset. Release 1.3's top rebuilt with the change is SIGNOFF PASS with
every goal met, so the change stays in the flow:

.. list-table:: release 1.3's top, rebuild against the rebuild with the change
   :header-rows: 1

   * - figure
     - rebuild (old repair)
     - with the change
   * - setup, hold (ns)
     - +0.236, +0.042
     - +0.216, +0.056
   * - port skew, clock skew (ns)
     - 0.161, 0.456
     - 0.276, 0.575
   * - clock network, workload power (mW)
     - 2.613, 226.78
     - 2.596, 226.76
   * - placed cells, wire length (m)
     - 8,986, 1.161
     - 8,980, 1.161
   * - balance (FLW-967), slow and fast ``clk`` means
     - 3 resizings, 3.185 and 1.375 ns before, 3.086 and 1.370 ns after,
       with the offsets (sign-off: 3.0948 and 1.3663)
     - 1 resizing, 3.180 and 1.377 ns before, 3.101 and 1.339 ns after
       (sign-off: 3.0991 and 1.3385)

Main's top is SIGNOFF FAIL on four goals: ``clk`` slow 3.1714 ns over
3.1218, ``ring_clk`` slow and typical 3.4439 and 2.1650 ns under 3.451 and
2.168, and the clock network's 2.769 mW over 2.7 mW. The flow saw the first
three: its balance made four resizings among its five cells (3.209 to
3.169 ns slow, 1.379 to 1.373 ns fast) and stopped at its limit of four,
and it does not resize ``ring_clk``'s tree, which the tree stage left 23 ps
short of its target (five delay cells, none resized). These are limits of
the balance on a new layout, not of the extraction.

Not checked
===========

* The routed check's rounds and the router's last pass still follow the
  balance. In attempt 4 the balance's figures (with the offsets) read 3.103
  and 1.347 ns after its resizings (FLW-967) and 3.105 and 1.347 ns after
  the check (FLW-968). The same figures on the final database read 3.1048
  and 1.3475 ns, so the steps after the check moved them by less than the
  log's rounding, and the 3 ps to sign-off's 3.108 ns was the offset's
  error. Another layout can move further after the balance, which keeps
  10 ps of room for it.
* The scale factors 1.12 and 0.88 are copied from sign-off's files. A
  change in sign-off's extraction or corners needs them read again.
* The core's routed repair (``flow/ldpc_core/eco_route.tcl``) still reads
  its nominal extraction at both corners. It was not changed.
* The measurement sessions are not part of the repository, and ``make``
  does not run them.
