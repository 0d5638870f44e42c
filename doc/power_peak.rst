==========
Peak power
==========

The supply of the decoder is sized for the larger of two activities: the four
cores decoding low-SNR frames at the iteration limit, and the March C- BIST of
all 18 memories at once. The static IR-drop limit of the specification
applies at 1.25 times that peak. ``make power`` estimates the power of the
whole chip, the top level and the four ``ldpc_core`` partitions together, for
both activities, and names the larger one as the peak. The power and IR-drop
checks of sign-off run the workload alone, on a gate-level simulation of the
final netlist. The IR drop is judged at sign-off's power, which is lower
because it takes the activity of every pin from that simulation, as
`Comparison with sign-off`_ shows.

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
no delays, so glitches are not counted, as in sign-off's check.

Results
=======

The figures below come from the repaired core's database
(``ldpc_core/eco/6_final``, layout of 488b76c) and the top's database
(``ldpc_top/base/6_final``, layout of 371b523) with their extracted SPEF
files. They are estimates, since the memories' power rests on the kit's
typical Liberty views alone and every combinational output is propagated. Each
group holds its leakage, which is 0.04 mW for the whole chip in both
activities.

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

The workload is the peak, 9.4% above BIST. These totals overstate the
combinational logic about fourfold and are not the figures at which the IR
drop is judged. The simulation annotates 22,520 of the 22,767 register
outputs (98.9%) and all 4,860 memory pins, and the SPEF files give
parasitics to 161,053 of the 162,879 driver pins (98.9%). Most of the rest
are the outputs of the clock tree's dummy loads, which drive no wire.

BIST draws 22% more than the workload in the memories (89.0 against
73.0 mW). Its total is lower because the cores' datapaths, still clocked,
carry quiet data. Sign-off's IR-drop check run with BIST as its workload
finds a smaller drop than with the workload, at the same place.

Comparison with sign-off
========================

Sign-off's power check simulates the core's final netlist on the core
bench's ``+test=workload`` run, the 16 ``low_snr`` frames back to back at
iteration limit 7, and counts the whole run of 121,604 cycles. Every pin
takes its activity from that simulation. The result, 67.05 mW for each core,
is what the top's IR-drop check counts for each ``ldpc_core``.

``make power-compare`` repeats the project's ``sta`` session of
``make power-core`` with the activity of sign-off's simulation, once on every
pin and once on only the 7,806 pins that the RTL simulation annotates. The
remaining pins are then propagated as in ``make power-core``.

.. list-table:: One core on the workload, mW at the typical corner
   :header-rows: 1

   * - group
     - sign-off
     - ``make power-core``
     - gate-level activity on every pin
     - gate-level activity on the RTL's pins
   * - memories
     - 18.25
     - 18.21
     - 18.22
     - 18.22
   * - clock network
     - 18.74
     - 19.01
     - 19.01
     - 19.01
   * - registers
     - 20.42
     - 20.23
     - 20.36
     - 20.23
   * - combinational logic
     - 9.64
     - 39.17
     - 10.06
     - 39.19
   * - internal power
     - 53.61
     - 63.59
     - 53.50
     - 63.61
   * - switching power
     - 13.43
     - 33.02
     - 14.13
     - 33.03
   * - total
     - 67.05
     - 96.62
     - 67.65
     - 96.65

Leakage is 0.01 mW in every column. With the same simulation, propagating
the 112,492 pins that the RTL does not annotate raises the total from 67.65
to 96.65 mW. That is the figure of ``make power-core`` within 0.03 mW, so the
choice of bench and window changes nothing measurable, and the whole
difference lies in the propagation. Nearly all of it is in the
combinational logic, whose propagated activity assumes independent gate
inputs, and two thirds of it is switching power.

The remaining 0.6 mW lies between the two sessions. With clocks defined,
``sta`` gives every pin of a clock network the SDC's clock rate whatever was
annotated, so the project counts gated clocks as always running, and its
clock network stays at 19.01 mW in all three columns. Sign-off defines no
clock in its power session, so its clock pins keep their simulated rates,
and it reads its extraction instead of the flow's SPEF. How the 0.6 mW
divides between the two was not measured. Both use the typical corner and a
period of 8.695 ns, and neither counts glitches.

Sign-off can take BIST as its workload in a variant of each level's
configuration that names the bench run, the ``bist`` mode and a window from
the request to the first memory done (``power.workload``, ``power.mode``,
``power.from_ns`` and ``power.to_ns``). The top's variant counts each core at
the core's BIST figure (``power.macro_mw``). The variants are
``signoff/ldpc_core_bist.toml`` and ``signoff/ldpc_top_bist.toml``, run with
``--only power,ir`` after each level's own run.

.. list-table:: Sign-off's figures, typical corner
   :header-rows: 1

   * - activity
     - each core, mW
     - top level, mW
     - chip, mW
     - core drop on VDD
     - top drop on VSS
     - top drop on VDD
   * - workload
     - 67.05
     - 9.33
     - 277.53
     - 0.046%
     - 0.764%
     - 0.693%
   * - BIST
     - 54.65
     - 12.65
     - 231.25
     - 0.040%
     - 0.635%
     - 0.573%

The peak at which the IR drop is judged is therefore the workload at
sign-off's figures, 67.05 mW a core and 277.5 mW for the chip. The core's
drop on VSS is smaller than on VDD under both. The top's worst drop lies on
``u_core1`` for VSS and on ``u_core2`` for VDD, at the same points under both
activities. With each core at the 96.6 mW of ``make power-core``, the top's
drop would be 1.093% on VSS and 0.990% on VDD. The VSS drop reaches the
top's 1.0% at about 88 mW a core, 32% above the workload's figure, which is
the margin left for glitches.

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
   * - ``make power-compare``
     - the core with the activity of sign-off's gate-level simulation, on
       every pin and on the RTL's pins alone, beside ``make power-core``
       (``build/verify/power/compare/table.txt``)
   * - ``make power-bad-input``
     - the core's run must fail with a VCD of its ports alone
       (``tests/cases/power_ports_only.vcd``), with a missing SPEF, and with
       a SPEF of its clock net alone (``tests/cases/power_clock_only.spef``),
       and the comparison must fail with an activity for a pin that the
       netlist does not have and with a line that it cannot read

The databases are ``POWER_CORE_ODB`` and ``POWER_TOP_ODB``, and their SPEF
files ``POWER_CORE_SPEF`` and ``POWER_TOP_SPEF``. The comparison reads the
activity that the last ``signoff run signoff/ldpc_core.toml`` wrote
(``POWER_RATES``). Each can be set on the command line.
