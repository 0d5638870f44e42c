Release 1.2: metal ECO at the top, make signoff
================================================

Release 1.2 adds the frame-discard flag to ``STATUS`` and raises ``VERSION``
and ``IDCODE`` by a metal-only change on release 1.1's routed top
(:doc:`../doc/eco`). The trial routes below were made on a copy of release
1.1's build (attempt 7 of ``runs/release-1.1.rst``); the attempts are runs
of ``make signoff`` on fresh clones with empty build folders.

Trial routes
------------

The ECO script was developed on a copy of attempt 7's databases, each trial
a run of ``make eco-route`` (8 threads), and every result was compared net
by net with release 1.1's final DEF.

.. list-table::
   :header-rows: 1

   * - trial
     - routing
     - nets changed besides the touched ones
     - masks changed above Metal4
   * - 1
     - stock incremental global and detailed routing
     - 30, among them the 14 nets of the clock trunk
     - Metal5, Via4, TopVia1, TopMetal1
   * - 2
     - detailed routing alone on release 1.1 with no change
     - 17: the 14 trunk nets and 3 neighbours
     - Metal5, TopMetal1
   * - 3
     - trunk's rule taken off while routing
     - trunk kept its shapes, but the clock port's first segment was lost
       (``clk``'s SPEF had no connection, and the final report stopped)
     -
   * - 4
     - every untouched net held as special wires
     - the router could not clear 12 markers where neighbours lie over the
       spares' pins; the access-point write then crashed
     -
   * - 5
     - trunk held as special wires
     - 92: the router read spacing faults at the trunk
     - Metal5, Via4
   * - 6
     - trunk's rule at the technology's spacing, trunk wires kept aside and
       attached again, touched nets on Metal2 to Metal4 globally
     - 6, all on Metal1 to Metal3 at the spares' pins
     - Metal5, Via4 (``frames_dropped[0]`` and ``eco_discard_n``)

Trial 6 is the ECO script. Its sign-off on the trial database passed every
check that does not need the bench (the copy's bench, coverage and mutants
ran separately and passed): ``frozen`` 10 of 10 items, ``equiv`` and
``rtl``, setup +0.176 ns and hold +0.031 ns, power 226.64 mW, drop 0.198%,
DRC and LVS clean, ``nets_rerouted`` 50, no cell added, removed, moved or
resized. A first version of the ``IDCODE`` change left ``equiv`` with one
differing register, ``u_tap.data_shift[29]``: it relied on the TAP's one-hot
state, while the synthesised RTL lets capture win over shift in every state.
One more gate (``spare_0_nand2_0``) made bit 29 exact, and ``rtl``, which
runs from reset, had passed both versions.
