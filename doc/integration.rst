=================
Integration notes
=================

``ldpc_top`` is delivered as a hard block for the modem's top level. This
page lists what the integrator receives and the conditions that the block
places on its neighbours. The behaviour at the ports is in :doc:`interface`,
and the floorplan, pins and supply in :doc:`implementation`.

Views
=====

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/``
from the level's final database.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, with fill
   * - ``LEVEL.lef``
     - abstract: outline, pins, blockages of the used layers
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - timing model of each corner, each written with that corner alone
       loaded
   * - ``LEVEL.v``
     - netlist, with scan and clock tree
   * - ``LEVEL.spef``
     - parasitics of the flow's extraction
   * - ``LEVEL.sdc``
     - constraints of the ``func`` mode as read by the timer

The timing models leave the driving cell of the clock port out of every
arc, so that the integrator's own clock driver is counted once.

Clock and port timing
=====================

``clk`` enters at the southwest corner. The port budgets (3.5 ns on
``s_axis_*``, 3.9 ns on ``m_axis_*``, 25 ns on the ring, 50 ns on the TAP, a
quarter of the period on the scan ports) count from the mean clock arrival
at the block's own port registers, not from the ``clk`` pin. The demapper,
the deframer, the ring neighbours and the tester must therefore clock their
registers at that same latency, at each corner, as :doc:`implementation`
("Top port budgets") states. The mean arrivals at the port registers of
the routed top, as sign-off's clocks check reads them (run
``top-signoff-3``, sign-off's extraction), are:

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner
     - fast corner
   * - ``clk``
     - 3.26 ns
     - 1.42 ns
   * - ``ring_clk``
     - 3.58 ns
     - 1.54 ns
   * - ``tck``
     - 0.56 ns
     - 0.24 ns

A neighbour clocked earlier than these figures takes hold margin from the
block's inputs and setup margin from the block's outputs; one clocked later
takes setup margin from the inputs and hold margin from the outputs. The
mismatch allowed at each port is that port's slack in the sign-off run. In
the run of that layout the worst input setup slack is +0.302 ns
(``s_axis_tlast``) and the worst output hold slack +0.225 ns
(``ring_out_data``).

Scan
====

Each of the ten chains runs from ``scan_in[i]`` through the top's own
segment, then chain ``i`` of ``u_core0`` to ``u_core3``, and ends on a top
flip-flop that drives ``scan_out[i]``. A lockup latch ends every segment that
leaves a clock tree. Shift at 25 MHz with ``scan_mode`` and ``scan_en`` high;
``clk`` and ``ring_clk`` must be driven in phase in shift. The TAP is not
scanned.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flip-flops a chain
   * - ``ldpc_core``
     - 10
     - 519 or 520
   * - ``ldpc_top`` (placed, with the cores)
     - 10
     - 2,174

Test access port and BIST
=========================

The TAP instructions and codes, the ``BIST_SELECT`` and ``BIST_STATUS``
registers and the BIST procedure are in :doc:`interface`. All 18 memories
finish March C- in 5,129 cycles of ``clk`` at 115 MHz.

Supply
======

``VDD`` and ``VSS`` each have six taps on TopMetal2, three on the north edge
and three on the south edge, over the spine. The static drop is limited to
2% per rail at 1.25 times the peak power, shared as 0.6% in the core and
1.0% at the top.
