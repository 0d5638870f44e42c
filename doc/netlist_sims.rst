=====================
Netlist simulations
=====================

Two short simulations are run on the netlists of the final layout: the
four-state reset check of the top and a memory self-test of all 18 SRAMs
through the TAP, which is run a second time with memory faults. Both are
targets of ``verify.mk``, write only under ``build/verify``, and use Icarus,
because an unknown value must be seen as one and fail the check. The
memories come from the kit's behavioural models in both.

The cell models differ. The four-state run reads the kit's Verilog models
compiled with ``FUNCTIONAL``, as in the RTL run, because their flip-flops
give an unknown output for an unknown reset. The self-test reads the cells
modelled from their Liberty functions (``build/verify/scanshift/cells.v``,
as in the scan shift run) and the clock gate model
``scripts/models/sg13g2_slgcp_1.v``. The kit's flip-flop models have no
delay and switch in the same time step as the clock-tree buffers in front of
them, so a flip-flop deep in one tree can take the new value of a flip-flop
in a shallower tree. With the kit's models the top's floorplan netlist gave a
``BIST_CYCLES`` of 5,128 against 5,129 in the RTL. With the Liberty models,
whose flip-flops update after every clock edge of the time step has been
seen, both give 5,129.

Netlists
========

Each target writes its own copies of the netlists from the databases with
``scripts/export_netlist.tcl``, so a run never reads a netlist that was left
behind by an earlier build. A missing database fails the target.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``NETLIST_CORE_ODB``
     - ``build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.odb``
   * - ``NETLIST_TOP_ODB``
     - ``build/ldpc_top/results/ihp-sg13g2/ldpc_top/base/6_final.odb``

The top's netlist holds the four cores as instances of ``ldpc_core``, and the
core's netlist supplies that module, so the top runs with four copies of the
core's gates.

An earlier database may be named instead. The top's ``2_floorplan.odb``
can be simulated, but its ``4_cts.odb`` cannot: nine clock delay cells
(``clock_delay_clock_ring_root_0`` and others) share their names with nets
until ``flow/scripts/eco_names.tcl`` renames the nets in the final
database, and Icarus rejects such a netlist.

Four-state reset
================

``fourstate-netlists`` runs ``fourstate_tb`` of ``scripts/fourstate_tb.v``
on the top's netlist with the core's. The stimulus and the sampled outputs
are those of the RTL run described in :doc:`verification`: every input idle,
the three resets released one after another, and every control output
known in each of the following 600 ``clk`` cycles.

``fourstate-core-netlist`` runs ``fourstate_core_tb`` on the core's netlist
alone (``FOURSTATE_TOP=ldpc_core``). Its inputs are held at 0,
``cfg_max_iter`` at 7, and ``rst_n`` is released after 20 cycles. For 600
cycles after the release the outputs below must be 0 or 1 at every falling
edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - outputs
     - sampled
   * - ``stat_idle``, ``stat_frame_done``, ``unload_valid``,
       ``unload_last``, ``bist_done``, ``bist_fail``, ``scan_out``
     - every falling edge
   * - ``unload_data``, ``unload_status``
     - with ``unload_valid`` high

Because the core's inputs are held at 0, a flip-flop without reset that
loads an input in every cycle is known after the first edge. The core alone
therefore cannot show an unknown ``scan_out`` that comes from such a
flip-flop. Only the top's run shows what the cores see from the top.

Memory self-test
================

``bist_top_tb`` (``scripts/bist_netlist_tb.v``) follows the BIST procedure
of :doc:`interface`. All resets are held for 20 ``tck`` cycles and released,
``IDCODE`` is read and compared with the revision's (0x4005_11D3, that of
``rtl/``, or the value of ``+idcode``, which ``verify.mk`` sets from
``NETLIST_TOP_IDCODE``: 0x2005_11D3 for a netlist of release 1.2's ECO
database, whose path holds ``/eco/``, and 0x4005_11D3 otherwise; release
1.3's netlists need ``NETLIST_TOP_IDCODE=300511D3``), and
``BIST_SELECT`` is shifted with the
mask 0x3FFFF and bit 18 set. ``BIST_STATUS`` is then read until bit 36 is
clear. The input stream is idle and ``m_axis_tready`` is high, so the block
is quiet from the start.

The run fails on any of the following:

* an ``IDCODE`` other than the revision's, or an instruction register capture
  other than 0101;
* an unknown bit in any ``BIST_STATUS`` read;
* bit 36 still set 24,000 ``clk`` cycles after the request;
* a selected memory without its done bit or with its fail bit;
* a done or fail bit of a memory that was not selected;
* ``BIST_CYCLES`` of 0, or of 12,000 or more (the specification's limit).

The bench prints the done and fail bit of each memory, ``BIST_CYCLES`` and
a last line of ``BIST PASS`` or ``BIST FAIL``. The target also fails when
Icarus cannot build the bench, when ``vvp`` exits with an error or runs
past ``BIST_TIMEOUT`` seconds (3,600), or when the log holds no
``BIST PASS``.

``bist_core_tb`` tests the four memories of one core through its ports. It
raises ``bist_run`` with ``bist_select`` at 0xF and counts ``clk`` cycles
until all four done bits are set. It fails on a fail bit, an unknown done or
fail bit in any cycle after reset, or no completion within 12,000 cycles.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - bench
   * - ``bist-rtl``
     - the RTL of the top and of the core, elaborated by Yosys
     - ``bist_top_tb``, ``bist_core_tb``
   * - ``bist-netlist``
     - the top's netlist with the core's
     - ``bist_top_tb``
   * - ``bist-core-netlist``
     - the core's netlist
     - ``bist_core_tb``
   * - ``bist-top-rtl-core-netlist``
     - the top's RTL with the core's netlist in all four places, for use
       before the top has a database
     - ``bist_top_tb``

Memory faults
=============

``bist-faults`` and ``bist-faults-netlist`` run the same two benches with
``BIST_FAULTS`` defined, and place the stuck-at cells and coupling faults of
:doc:`verification` (Memory faults) in the kit's memory models.
``scripts/bist_faults.vh`` holds the table of faults and the tasks that place
and clear them. The instance names of the memories differ between the
elaborated RTL and the netlists (for example
``\u_core0.u_post_lo.u_macro`` and ``u_core0.\u_post_lo/u_macro``), so
``scripts/bist_fault_paths.py`` reads the design files and writes an include
file with one monitor for each memory, which reaches the model by its
hierarchical name. The script fails unless it finds exactly one instance of
each of the 18 memories of the top, or of the four of the core. The monitors
act at the falling edge of ``clk``, as the memory models of the RTL bench
do.

``bist_top_tb`` makes two requests of all 18 memories, the first with the six
stuck-at cells and the second with the six coupling faults, and expects the
fail bits 0x38421 and then 0x31248 with every done bit set. ``bist_core_tb``
makes eight runs of all four memories, one fault in each run, the stuck-at
cells first. Besides the checks of the self-test above, a run fails on a
memory whose fail bit is not that of its fault (``BIST FAIL memory N did not
fail with its fault``), on a fault that never changed its cell, and on a
faulty memory without a monitor.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - bench
   * - ``bist-faults``
     - the RTL of the top and of the core, elaborated by Yosys
     - ``bist_top_tb``, ``bist_core_tb``
   * - ``bist-faults-netlist``
     - the top's netlist with the core's, and the core's netlist
     - ``bist_top_tb``, ``bist_core_tb``

Bad inputs
==========

.. list-table::
   :header-rows: 1

   * - target
     - copy of the netlist
     - must fail with
   * - ``bist-netlist-bad-input``
     - bit 7 of ``B_DOUT`` of ``u_in_buf`` held at 0
       (``scripts/bist_stuck_bit.py``)
     - ``memory 16 done 1 fail 1``
   * - ``bist-core-netlist-bad-input``
     - bit 7 of ``A_DOUT`` of ``u_chk_hi`` held at 0
     - ``memory 3 done 1 fail 1``
   * - ``fourstate-core-netlist-bad-input``
     - ``RESET_B`` of the flip-flop before ``scan_lockup_0`` tied high
       (``scripts/fourstate_drop_reset.py``)
     - ``scan_out[0]`` unknown
   * - ``bist-faults-netlist-bad-input``
     - the core's netlist, unchanged, with the fault runs told by
       ``+no_faults`` to place nothing
     - ``BIST FAIL memory 0 did not fail with its fault``

The BIST bad inputs pass only when the run fails on the fail bit of the
memory that was broken, so a run that fails for another reason does not
count. The bad input of the top's four-state bench is ``fourstate-bad-input``
of :doc:`verification`.

Results
=======

The figures below come from the core's ``eco/6_final.odb`` of the build at
488b76c and the top's ``base/6_final.odb`` of the build at 371b523; between
the two the RTL changed only in two assertions of ``core_ctrl``, which gained
``disable iff``. The top's figures are those of its last
run, on the layout of 371b523, whose results equal the earlier ones.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run time
   * - ``fourstate-netlists``
     - pass, every output known in all 600 cycles
     - 132 s
   * - ``bist-netlist``
     - all 18 done, none failed, ``BIST_CYCLES`` 5,129
     - 615 s
   * - ``bist-netlist-bad-input``
     - fails with ``memory 16 done 1 fail 1``, as it must
     - 609 s
   * - ``bist-rtl``
     - top: all 18 done, none failed, ``BIST_CYCLES`` 5,129; core: 5,129
       cycles
     - 64 s
   * - ``bist-core-netlist``
     - all 4 done, none failed, 5,129 cycles
     - 98 s
   * - ``bist-core-netlist-bad-input``
     - fails with ``memory 3 done 1 fail 1``, as it must
     - 93 s
   * - ``bist-top-rtl-core-netlist``
     - all 18 done, none failed, ``BIST_CYCLES`` 5,129
     - 543 s
   * - ``fourstate-core-netlist``
     - pass, 600 cycles
     - 21 s
   * - ``fourstate-core-netlist-bad-input``
     - ``scan_out[0]`` unknown in all 600 cycles, as it must
     - 21 s
   * - ``bist-faults``
     - top: all 18 done, fail bits 0x38421 and then 0x31248, 5,129 cycles
       each; core: all 4 done in each of the eight runs, with the faulty
       memory's fail bit alone
     - 96 s
   * - ``bist-faults-netlist``
     - the same results as ``bist-faults``
     - 1,761 s
   * - ``bist-faults-netlist-bad-input``
     - fails with ``BIST FAIL memory 0 did not fail with its fault``, as it
       must, and with the same line for every memory of the eight runs
     - 705 s

``BIST_STATUS`` first reads not busy 6,118 ``clk`` cycles after the
request. The difference from ``BIST_CYCLES`` is the crossing of the request
into ``clk``, the wait for a quiet block and the 53-bit reads of the TAP.

Each of the top's ``scan_out`` pins is driven through buffers by a top
flip-flop with a reset, so the lockup latches of the cores never reach a
port. The core's chains end on ``u_bist/selected[2]``,
``bist_select_pin[0]`` to ``[3]``, ``bist_run_pin``, ``u_bist/done[2]`` and
``[3]`` and ``u_bist/fail[2]`` and ``[3]``, all with a reset.
