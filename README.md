# Quinoa-LDPC

Quinoa-LDPC is the four-core GF(16) LDPC decoder of a regenerative satellite
modem, implemented in IHP SG13G2 at 115 MHz. It decodes a quasi-cyclic rate
1/2 code of 256 symbols (1,024 bits) with layered log-domain FFT belief
propagation, at most seven iterations and a syndrome early stop. The top level
(`ldpc_top`) takes bit LLRs on AXI4-Stream, expands them to symbol
likelihoods, dispatches each frame to the next free core and returns decoded
frames in arrival order. Each core (`ldpc_core`) is hardened once and placed
four times. Registers are reached over the modem's register ring at 20 MHz,
and the 18 SRAMs are tested by March C- from a 10 MHz IEEE 1149.1 TAP.

![ldpc_top, routed, release 1.1 (9d221ea, attempt 7 of runs/release-1.1.rst)](runs/top-layout-1.1.png)

**Release 1.2** stands on commit 3ec510f: release 1.1 with a metal-only
change at the top, made on spare cells (`doc/eco.rst`). `STATUS` bit 7 is a
sticky frame-discard flag, cleared by a ring write to `STATUS`, and
`VERSION` reads 0x02 and `IDCODE` 0x2005_11D3. The cores, the outline, the
pins, the placement, the base layers and every mask from TopVia1 up are
release 1.1's. Its `make signoff`, started on a fresh clone with an empty
build folder, ran to its end in one invocation in 1 h 27 min and exited 0
(record `runs/release-1.2.rst`, attempt 2): release 1.1's core and top were
rebuilt to the same figures, and the core, the top and the ECO
(`signoff/ldpc_top_eco.toml`) are each signed off (SIGNOFF PASS). The
project's own checks pass on release 1.2's netlists, and the hand-off views
are built from the ECO's database. Attempt 1, on a691a4d, which lacked only
the ECO's stop on an antenna violation, gave every figure the same. The
figures below are release 1.2's. At its commit the RTL and bench change is
`eco/release-1.2.patch`, and `rtl/` and `tb/` are release 1.1's; release
1.2 is built from that commit.

**Main** holds release 1.2's change in `rtl/` and `tb/` (commit bc1f5f7),
with `IDCODE` 0x3005_11D3 for the next mask set, release 1.3, an all-layer
build (`VERSION` stays 0x02). Its flow is release 1.3's, partly run: a data
slew limit of 0.75 ns at both levels, scan links of bounded length and spare
groups beside each unit at the top, a top clock tree sized from its loads,
and a top GDS that holds each kit cell once (`runs/rtl-1.3-base-layer-1.rst`).
The core on this flow passes every sign-off check but `record`, whose
setup figure improved from +0.282 to +0.611 ns; the top has been built to
its clock tree, and no `make signoff` of release 1.3 has been run. No
figure below comes from main. The files in `eco/` are release 1.2's
record, and `make eco-src` says that the next metal fix starts from
release 1.3's routed top. One `make signoff` of main's RTL on release 1.1's
flow (146aba1, `runs/rtl-1.3-flow-1.1.rst`) failed the top's `electrical`
check on a 1.87 mm scan link at 345.3 fF against 300 fF, which the new
stitching addresses.

**Release 1.1** stands on commit 9d221ea (record `runs/release-1.1.rst`,
attempt 7): power and area recovery, with clock trees sized for their
loads, shared tie cells, spare cells for metal-only fixes and a routed
repair of the top; the core at 54.22 mW and the top at 226.63 mW.

**Release 1.0** stands on commit 41a2575 (record `runs/release-1.rst`):
both levels signed off, the core at 67.22 mW and the top at 279.19 mW. Its
power by tree level and by group is set against release 1.1's in the
release 1.1 record.

## Targets

Figures are from release 1.2's run (3ec510f, attempt 2 of
`runs/release-1.2.rst`; attempt 1 on a691a4d gave the same): sign-off (`signoff run`, every configuration in
full) and the project's own checks on the same final netlists. The `ldpc_top`
column is release 1.1's top as the run rebuilt it, the ECO column release
1.2's top, where the two differ.

| target | limit | `ldpc_core` | `ldpc_top` (1.1) | `ldpc_top_eco` (1.2) |
|---|---|---|---|---|
| setup slack, every mode, slow corner | at least 0 | +0.282 ns | +0.190 ns | +0.176 ns |
| hold slack, every mode, all corners | at least 0 | +0.015 ns | +0.030 ns | +0.031 ns |
| flat timing of both levels' netlists, across the boundary, every mode and corner | at least 0 | | | setup +0.822 ns, hold +0.273 ns (all paths: +0.123 ns, +0.005 ns) |
| insertion and skew of `clk`, flat from the corner pin, slow corner | 5.1 ns, 0.8 ns | | | 2.823 to 3.331 ns, 0.507 ns, over 21,712 sinks |
| port registers from the mean clock arrival, slow | 0.5 ns | 0.199 ns | 0.050 ns | 0.049 ns |
| clock slew, typical corner | 150 ps | 107.3 ps | 36.0 ps | 36.0 ps |
| hold buffers | under 10% of cell area | 1.65% | 2.47% | 2.47% |
| static IR drop at the workload's power | 0.6% core, 1.0% top | 0.025% (VDD), 0.020% (VSS) | 0.198% (VDD), 0.165% (VSS) | 0.198% (VDD), 0.166% (VSS), the cores' power included |
| power, low-SNR workload at the iteration limit, typical (goal) | 56.0 mW core, 236.0 mW top | 54.22 mW (release 1.0: 67.22) | 226.63 mW (release 1.0: 279.19) | 226.64 mW; BIST of all 18 memories is lower |
| DRC (kit deck with extra rules) and LVS | clean | clean | clean | clean (DRC 13 min) |
| antenna (`check_antennas`, the cores' pins judged) | clean | clean | clean | clean, with no repair |
| metal ECO: cells added, removed, moved, resized | 0 each | | | 0, 0, 0, 0 |
| metal ECO: nets rerouted | at most 54 (44 touched, 10 neighbours) | | | 50 |
| metal ECO: `[frozen]` ports, pins, pin order, outline, placement, base layers, TopVia1 to TopMetal2 | unchanged | | | unchanged (10 of 10) |
| frame, load and unload included | 8,600 cycles | 7,598 | | |
| iteration | 1,100 cycles | 1,026 | | |
| coded throughput, four cores | 54.0 Mb/s | | 61.94 | 61.94 |
| BIST of all memories, bench and final netlists | under 12,000 cycles | 5,128 (bench), 5,129 (netlist) | 5,129 | 5,129 (bench and netlists) |
| BIST with injected stuck-at and coupling faults | exactly the faulty memories fail | pass (bench and netlist) | pass (bench) | pass (bench and netlists) |
| line and branch coverage | 90% each | 98.9%, 98.4% | 98.9%, 98.4% | 98.9%, 98.4% (patched RTL) |
| mutants caught, all and control | 85%, 70% | 93.3%, 95% | 100%, 100% | 100%, 100% (patched RTL) |
| placed cells, final | | 33,494 (release 1.0: 38,075) | 8,046 (release 1.0: 8,605) | 8,046 |
| tie cells | | 855 (release 1.0: 5,330) | 156 (release 1.0: 875) | 156 |
| spare cells | about 1% of the cells | 32 groups, 320 cells and 128 ties | 8 groups, 80 cells and 32 ties | 15 cells of groups 0, 1, 2 and 4 used, 65 free |
| outline | 1,853,200 and 11,224,000 um2 | 1,667.04 x 1,111.32 um | 4,735.68 x 2,370.06 um | the same |
| scan chains, flushed on the final netlists | ten, within 2% | 519 to 520 | 2,174 each | 2,174, and 2,175 in chains 6 and 7 |
| four-state reset, final netlists | no control output unknown | pass | | pass, 600 cycles |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## Signed off and open

Signed off: the core, release 1.1's top and release 1.2's ECO in full
(`signoff run`, all checks, lock included), with the kit's DRC deck and its
extra rules clean. The ECO's sign-off holds the change to release 1.1's
database in `[frozen]` and to no added, removed, moved or resized cell. Own
checks on release 1.2's netlists: scan flush of every chain, four-state
reset, BIST with and without injected memory faults, flat timing and flat
clock across the boundary, hold buffers, power peak. `make handoff` built
and read back the views for the modem's top level (`doc/integration.rst`),
from the ECO's database. `tb/pending` lists one row, main's top's
`electrical` capacitance items (below); release 1.2's runs had none.

Open and estimated:

| item | state |
|---|---|
| glitch power | counted neither by sign-off nor by `make power` (gate-level activity without cell delays); the top's 0.198% drop leaves a wide margin to its 1.0% |
| the kit's `sg13g2_antennanp` has no diffusion area in its LEF | `check_antennas` credits no diode; the top's post-route step splits a clock leaf instead (`flow/ldpc_top/antenna_eco.tcl`), and the diodes count only in the kit's own deck |
| `make power` propagates the activity of the combinational logic from the RTL's pins | on release 1.1's layout it reads 82.7 to 83.6 mW a core where sign-off's gate-level activity gives 54.2 mW; sign-off's figure is the peak (`doc/power_peak.rst`) |
| the top's GDS merged the core's GDS into cells of the kit's names | every kit cell that both held was drawn twice; the merge now reads a copy whose kit cells are references (`flow/ldpc_top/core_gds.py`), shown on a trial merge with the core of this flow, not yet on a routed top; the kit's memory GDS files share inner cell names with different contents, which the merge still stacks |
| three core mutants survive | each is shown in `doc/verification.rst` to change nothing that a port can observe |
| the top bench turns every assertion off until the second reset fall | an assertion added to the bench later is also off for the first 290 ns |
| four-state run of the core alone holds its inputs at 0 | it cannot show an unknown that a reset-less register loads from an input |
| the top's timing reads each core as its abstract | the boundary is judged by flat timing of both netlists (`doc/flat_checks.rst`) |
| spare flip-flops are not held against repair | the tree builder stops on a held flip-flop; no step of the flow removes unloaded cells, and the spare table is written from the final databases |
| the top's spare groups of releases 1.1 and 1.2 lie at the medians of the spine's cells | main's flow puts one group at each of nine units' registers, placed before the tree; at placement they lie 1.7 to 12.9 um from their units' nearest registers; the dispatcher's and BIST control's groups lie 44 um apart, so the top's least group spacing was lowered from 50 to 30 um |
| shared ties are chosen within 30 um at placement | legalization moves some, and a tie can end up to about 43 um from a pin it drives; main's flow stopped on one at 43.47 um beside `u_in_buf`'s keep-out, and its check was loosened from 30 to 60 um (about 140 fF for a full tie net, against 300 fF) |
| the ECO's router moves neighbours | 6 nets beside the used spares' pins were redrawn on Metal1 to Metal3 (`nets_rerouted` 50 against the 44 touched); holding them as special wires left 12 markers or moved 92 nets (`runs/release-1.2.rst`, trial routes) |
| the detailed router redraws the top's clock trunk wherever it runs | the trunk's non-default rule reads as broken spacing beside the routed repair's wires; the ECO sets the rule to the technology's spacing and keeps the trunk's own wires aside (`doc/eco.rst`) |
| the ECO's stop on an antenna violation has not been seen to fail | it stops on a nonzero count from `check_antennas`, which read 0 in both attempts; no bad input with an antenna fault was made, and sign-off's antenna check judges the result |
| the ECO changes Metal5 and Via4 | `frames_dropped[0]`, which gains three loads, crossed on Metal5 and is routed again on lower layers; TopVia1 to TopMetal2 are unchanged |
| the bench times a ring write's effect from the ring node's structure | the edge at which the register file takes a write is not seen at the ports; the stepped reads show each series changing at one offset |
| the released top's tree below its fixed roots is the tree builder's stock choice | 63 of 65 trunk buffers and all 195 leaves are `sg13g2_buf_16`, with 106 dummy loads; main's flow builds 306 clock cells in 4,648 um2 after the tree (release 1.1: 391 in 13,886 um2), no dummy load and no `sg13g2_buf_16` at a leaf, with balances that stop short of their targets; its clock power, port skew and flat figures are not yet measured on a routed top, and the slice's lag stays at its 0.25 ns cap |
| the released levels repair data slew only to the Liberty limit (2.51 ns at the slow corner) | main's flow holds 0.75 ns at both levels; the core then reads 0.738 ns at worst at sign-off, for +1.9% of cell area and +0.96 mW; the top's cost is not yet measured |
| main's RTL on release 1.1's flow fails the top's `electrical` check | the two new register file flip-flops moved the top's scan stitching by location, and a link from `u_axis_out.m_axis_tdata[4]` at the east edge to `u_unload_arbiter.hold_data[43]` runs 1.87 mm through one `sg13g2_buf_1` (345.3 fF slow, 308.8 fF typical, limit 300 fF) (`runs/rtl-1.3-flow-1.1.rst`); main's stitching makes the output slice one run of chain 9 and buffers the 58 links over 300 um, and stays in `tb/pending` until a routed top is judged |
| the top's spare groups follow the spine's cell density | the change used groups 0, 1, 2 and 4, whose gates lie 16 to 200 um from the nearest cell they join and up to 315 um from the farthest (`runs/release-1.2.rst`), and its longest spare output wire is 474.5 um at 0.391 ns; the clock and reset unit and the output stream's east registers have no group near them |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `core/`, `top/`, and `common/` (SRAM wrappers, March C- engine, clock gate, synchronizers) |
| `eco/` | release 1.2's metal ECO, kept as its record: the RTL and bench patch, the release check, the gate-level change and its reports |
| `tb/` | self-checking testbenches of both levels, the memory models that take faults, and the list of open items (`tb/pending`) |
| `model/` | bit-exact reference model, code construction, vector generator |
| `tests/cases/` | vectors written by the model, bad inputs for the project's own checks |
| `sdc/` | constraints of both levels, all four modes |
| `flow/` | OpenROAD-flow-scripts configurations, the project's hooks and the hand-off views |
| `scripts/` | the project's own checks, the pin and spare tables, the layout and clock tree pictures, the power tables and the date restore |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, implementation, verification, integration notes, design review |
| `runs/` | the runs table and a record of each run that decided something |

## Use

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels; the core flow through global placement with its checks; the early sign-off run of both levels; RTL assertions and the four-state run |
| `make signoff` | both levels from a clean checkout to GDS on release 1.3's flow (not yet run in full) with the RTL of `rtl/`, the core's repair, both sign-off runs (their figures go to `runs/signoff.csv`), the hand-off views and every own check; stage ends in `build/signoff-stages.txt` |
| `make eco-src`, `make eco-gds`, `make eco-report`, `make eco-bad-input`, `make eco-picture` | release 1.2, at its commit 3ec510f: the patched RTL and bench in `build/eco/src`; the ECO on the top's routed database; its nets' wires and slews; the release check on a database with a moved spare; the picture of the changed wiring. At main, `make eco-src` only says that `rtl/` holds the patch and that the next metal fix starts from release 1.3's routed top |
| `make core-gds`, `make core-eco`, `make top-gds` | one level's flow to GDS; the core's repair on its routed database |
| `make verify` | RTL assertions, four-state runs of RTL and netlists, scan flush, clock figures, BIST with and without memory faults on the netlists |
| `make flat`, `make power` | flat timing and clock of both levels' final netlists; the chip's power under the workload and under BIST |
| `make handoff` | the views for the modem's top level, each read back (see `doc/integration.rst`): release 1.2's from the ECO's database at its commit, and at main from the top built from `rtl/` |
| `make clock-pictures`, `make power-table`, `make spare-table` | pictures and level tables of both levels' clock networks; power by tree level and group against release 1.0, from both sign-off runs; the spare cells' table of the integration notes |
| `python3 model/gen_vectors.py` | writes the vectors in `tests/cases/` again |

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes.
