The next mask set's RTL on release 1.1's flow, make signoff
===========================================================

``rtl/`` holds release 1.2's change with ``IDCODE`` 0x3005_11D3 (146aba1).
This run of ``make signoff`` shows where release 1.1's flow leaves that RTL
before the base-layer work of the next release. It is not a release run.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 146aba1, a fresh clone with an empty build folder
   * - run
     - ``make signoff``, one invocation, 05:43:11 to 07:06:26 (1 h 23 min),
       exit 2
   * - ``ldpc_core``
     - SIGNOFF PASS; every figure in ``runs/signoff.csv`` as release 1.2's
       (the core's RTL did not change)
   * - ``ldpc_top``
     - SIGNOFF FAIL: ``electrical`` 29 of 37 items, every other check passes

The top's failure is one pin over the maximum capacitance, in all four
modes::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire3969/X 345.3 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst wire3969/X 308.8 fF (at most 300)

``wire3969`` is an ``sg13g2_buf_1`` that repair put beside
``u_axis_out.m_axis_tdata[4]`` at the east edge (x = 4,682 um). It drives
one pin, the scan input (``SCD``) of ``u_unload_arbiter.hold_data[43]``
at x = 2,816 um: a scan link of 1.87 mm from the output slice. In release
1.1 that flip-flop's scan input came from ``u_unload_arbiter.hold_data[38]``,
about 66 um away. The two new flip-flops of the register file moved the
stitching by location, and the flow repaired the long link with one small
buffer, to its own extraction.

.. image:: top-layout-rtl-1.3-trial.png

The routed top of this run (``runs/top-layout-rtl-1.3-trial.png``, from
its final DEF by ``scripts/layout_picture.py``): the spine between the
cores' columns, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - release 1.2's attempt 2: release 1.1's top; scan, flat and peak on
       the ECO
   * - setup slack, slow corner
     - +0.081 ns (``m_axis_tready`` to ``u_axis_out.m_axis_tdata[7]``)
     - +0.190 ns
   * - hold slack, all corners
     - +0.035 ns
     - +0.030 ns
   * - power, workload, typical
     - 227.21 mW
     - 226.63 mW
   * - static IR drop (VDD)
     - 0.198%
     - 0.198%
   * - placed cells, cell area
     - 8,039, 142,494 um2
     - 8,046, 141,578 um2
   * - synthesized cells
     - 5,555
     - 5,511
   * - ``crossings``
     - 18 of 18, ``u_regfile.frame_discarded`` in the qualified ring entry
     - 18 of 18
   * - DRC, LVS, antenna, ``equiv``, ``rtl``, bench, coverage, mutants
     - pass
     - pass
   * - scan chains (flush of the final netlist)
     - 2,175 in chains 0 and 1, 2,174 in the others
     - 2,175 in chains 6 and 7, 2,174 in the others
   * - flat timing, all paths
     - setup +0.115 ns, hold +0.006 ns
     - setup +0.123 ns, hold +0.005 ns
   * - flat ``clk``, slow corner
     - 2.833 to 3.333 ns, 0.500 ns skew
     - 2.823 to 3.331 ns, 0.507 ns
   * - power peak (``make power``)
     - 342.91 mW, the workload
     - 342.31 mW

BIST with and without memory faults passed on the RTL and on the
netlists, with ``IDCODE`` 0x3005_11D3. The run rewrote
``doc/spare_table.inc``, ``doc/clock_ports.inc`` and the top's rows of
``runs/signoff.csv`` in its clone; those stay release 1.2's on main.

``tb/pending`` lists the failing items (``ldpc_top:electrical:capacitance/*``)
with these figures; ``signoff run signoff/ldpc_top.toml --only electrical``
on this run's build then reads them as open.
