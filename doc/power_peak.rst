==========
Peak power
==========

The supply of the decoder is sized for the larger of two activities: the four
cores decoding low-SNR frames at the iteration limit, and the March C- BIST of
all 18 memories at once. The static IR-drop limit of the specification
applies at 1.25 times that peak. ``make power`` estimates the power of the
whole chip, the top level and the four ``ldpc_core`` partitions together, for
both activities, and names the larger one as the peak. Sign-off's own power
and IR-drop checks run the workload alone, on a gate-level simulation of the
final netlist.

Activities
==========

Both activities come from runs of the top-level testbench on the RTL. A
separate module, ``power_dump`` (``tb/power_dump.sv``), is compiled with the
bench as a second top module. It dumps every signal of ``ldpc_top_tb.dut``
to a VCD inside one window of the run, and the bench itself is unchanged. A
run must still end with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - activity
     - bench run
     - window
     - cycles
   * - workload
     - ``+test=workload``: the 16 ``low_snr`` frames back to back at
       iteration limit 7, every frame running all seven iterations
     - from the fourth decoded frame leaving the output to the eighth, so
       that every core decodes exactly one whole frame inside it
     - 7,604
   * - BIST
     - ``+test=bist``: the first request, all 18 memories selected
     - from the start of the run until the first memory is done, the
       256-word memories after 2,560 cycles, so that all 18 engines are busy
       throughout
     - 2,566

The constraint mode is ``func`` for the workload and ``bist`` for BIST. The
window of the workload is steady state, since the cores start one after
another in the first round of frames. The run ``+test=limit`` is not used,
because it sends single frames at 2.5 dB and changes the limit between them,
so that one core is busy at a time.

Method
======

The netlists are written from the final databases with
``scripts/export_netlist.tcl``. ``sta`` reads the top's netlist and the core's
netlist, links them as one hierarchy with four instances of ``ldpc_core``, and
reads the top's SPEF and, once for each core instance, the core's SPEF
(``read_spef -path u_coreN``). Cells and memories use the kit's typical
Liberty views (1.20 V, 25 C), which is sign-off's power corner. The project's
SDC is read in the mode of the activity and the clocks are propagated.

The RTL and the netlist share most names, because a register's output net
keeps the register's name and the memories and clock gates keep their instance
names. ``scripts/power_peak.tcl`` first lists the names of the netlist: the
net of every leaf driver pin, the instance of every register, every pin of the
memories and the clock gates, and the ports. ``scripts/power_peak.py`` then
matches each bit of the RTL VCD to that list, after writing both hierarchy
separators (the netlist has ``/`` for kept levels and ``.`` for flattened
ones) as one. A register whose output net was renamed, for instance by a
buffer at a port, is found by its instance name, such as
``u_ctrl/unload_data[3]$_DFFE_PN0P_``, without the suffix that synthesis adds.
An unpacked RTL array is flattened by synthesis into one vector, element 0 in
the low bits, so element k, bit b of a W-bit array becomes bit k * W + b
(``collected_cost[1][8]`` is ``collected_cost[0][120]``, and the register of
that bit takes its D input from ``collected_cost[0][8]``). A vector that has
more bits in the netlist than in the RTL was re-encoded by synthesis, as the
state machines are, and is not matched at all. The matched bits are written
out as a VCD of netlist pins, which ``read_vcd -scope power`` annotates.

.. list-table::
   :header-rows: 1

   * - pins
     - activity
   * - register outputs found by net or instance name
     - annotated from the simulation
   * - every pin of the 18 memories
     - annotated
   * - every pin of the clock gates (``sg13g2_slgcp_1``), gated clocks
       included
     - annotated
   * - top-level ports, and outputs of combinational cells whose net keeps an
       RTL name
     - annotated
   * - clock roots
     - the SDC's waveform, two transitions each period
   * - clock tree buffers and the clock pins of registers
     - propagated from the clock gate or the clock root
   * - registers of re-encoded state machines, scan lockup latches, and the
       few array registers that synthesis split differently
     - propagated from their D inputs by ``sta``
   * - every other combinational output
     - propagated through the Liberty functions by ``sta``

The run fails when an input file is missing, when the SPEF files leave more
than 5% of the driver pins without parasitics, when a signal of the
converted VCD is no pin of the netlist, or when fewer than 95% of the
register outputs or of the memory pins are annotated
(``POWER_MIN_PARASITICS``, ``POWER_MIN_REGISTERS`` and
``POWER_MIN_MEMORY_PINS`` in ``power.mk``). A bench run that does not pass,
or that never opens or closes its window, fails too.

Propagation treats the inputs of each gate as independent. Where the inputs
are equal most of the time, it overstates the output's activity. An example
is a multiplexer between two quiet registers whose select toggles, as in the
transform stages while the datapath idles during BIST. An RTL simulation has
no delays, so glitches are not counted, as in sign-off's own check.

Results
=======

The figures below come from the repaired core's database
(``ldpc_core/eco/6_final``, layout of 488b76c) and the top's database
(``ldpc_top/base/6_final``, layout of 371b523) with their extracted SPEF files. They are estimates, since the memories'
power rests on the kit's typical Liberty views alone and every combinational
output is propagated. Each group holds its leakage, which is 0.04 mW for the
whole chip in both activities.

.. list-table:: Whole chip, mW at the typical corner
   :header-rows: 1

   * - activity
     - total
     - memories
     - clock network
     - registers
     - combinational logic
   * - workload
     - 396.4
     - 73.0
     - 81.1
     - 84.8
     - 157.5
   * - BIST
     - 362.5
     - 89.0
     - 79.6
     - 53.1
     - 140.8

.. list-table:: Each partition, mW
   :header-rows: 1

   * - activity
     - ``u_core0``
     - ``u_core1``
     - ``u_core2``
     - ``u_core3``
     - top level
   * - workload
     - 96.6
     - 97.2
     - 96.3
     - 96.3
     - 10.0
   * - BIST
     - 87.4
     - 87.4
     - 87.4
     - 87.4
     - 12.9

The workload is the peak, 9.4% above BIST. Sign-off's IR-drop check, which
runs at the workload's power, is therefore made at the peak, and the drop is
judged there against the limits of the specification. The simulation
annotates 22,520 of the 22,767 register outputs (98.9%) and all 4,860 memory
pins, and the SPEF files give parasitics to 161,053 of the 162,879 driver
pins (98.9%). Most of the rest are the outputs of the clock tree's dummy
loads, which drive no wire.

BIST draws 22% more than the workload in the memories (89.0 against
73.0 mW). Its total is lower because the cores' datapaths, still clocked,
carry quiet data. The drop near the memories' supply pins can therefore be
larger under BIST than the totals suggest, and sign-off's check at the
workload's power does not cover that distribution.

Running
=======

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make power``
     - both activities on the whole chip, the table of both totals and the
       peak (``build/verify/power/chip/peak.txt``)
   * - ``make power-core``
     - the same for one core, with the activity of ``u_core0``
   * - ``make power-vcd``
     - the two RTL simulations alone
   * - ``make power-bad-input``
     - the core's run must fail with a VCD of its ports alone
       (``tests/cases/power_ports_only.vcd``), with a missing SPEF, and with
       a SPEF of its clock net alone (``tests/cases/power_clock_only.spef``)

The databases are ``POWER_CORE_ODB`` and ``POWER_TOP_ODB``, and their SPEF
files ``POWER_CORE_SPEF`` and ``POWER_TOP_SPEF``. Each can be set on the
command line.
