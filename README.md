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

![ldpc_top, routed](runs/top-layout.png)

**Status: the core is signed off again; the top's sign-off of the same run
is under way.** `make signoff` from a clean checkout at 41a2575 (record
`runs/release-1.rst`) built both levels and gave `ldpc_core` SIGNOFF PASS:
setup +0.338 ns, hold +0.016 ns, DRC with the kit's extra rules clean in 56
minutes, LVS clean, IR drop 0.040%, power 67.22 mW, mutants 28 of 30 and 19
of 20. The figures below are still those of the first full pass (core
488b76c, top 371b523) until the top's run ends. Since that pass the flow
fills widest first, cuts the top's rows to the stretches that hold cells
(the top's DRC with the kit's extra rules ends in half an hour, see
`runs/top-drc-profile.rst`), reads sign-off's cell Liberty, renames the
top's nets before extraction, writes antenna areas into the core's abstract,
leaves the driving cells out of the core's timing views, feeds the top's
grid from all four sides, and repairs memory inputs near their slew limit.
BIST is shown to fail on injected memory faults at both levels. Release 1.0
is not yet marked. The RTL is frozen (see the specification, section RTL
freeze).

## Targets

Sign-off figures are from `signoff run` on the routed layouts: the core's
layout of 488b76c judged at 43ee261 (run `core-signoff-2`), the top's layout
of 371b523 judged at 2999064 (run `top-signoff-3`; every check but `drc` in
one run, `drc` in runs of its own). Bench figures are from
the RTL at 43ee261, frozen at 1baefe5; since then only two assertions of
`core_ctrl` gained `disable iff`. The own checks ran on the same final
netlists. The top's tree hook was tidied after that layout (4c71f20: one proc lists a
tree's leaves for both of its register moves); run again through the tree
stage only, it gives the same moves and delay figures, and no layout has
been built from it.

| target | limit | `ldpc_core` | `ldpc_top` |
|---|---|---|---|
| setup slack, every mode, slow corner | at least 0 | +0.554 ns | +0.302 ns |
| hold slack, every mode, both corners | at least 0 | +0.023 ns | +0.032 ns |
| flat timing of both levels' netlists, across the boundary, every mode and corner | at least 0 | setup +0.836 ns, hold +0.205 ns (all paths: +0.236 ns, +0.008 ns) | |
| insertion and skew of `clk`, flat from the corner pin to 21,710 sinks, slow corner | 5.1 ns, 0.8 ns | 2.936 to 3.406 ns, 0.470 ns | |
| port registers from the mean clock arrival, slow | 0.5 ns | 0.167 ns | 0.096 ns |
| clock slew, typical corner | 150 ps | 119.65 ps | 36.91 ps |
| hold buffers | under 10% of cell area | 1.84% | 2.67% |
| static IR drop at the workload's power | 0.6% core, 1.0% top | 0.046% | 0.764% (VSS), 0.693% (VDD), the cores' power included |
| power, low-SNR workload at the iteration limit, typical | | 67.05 mW | 277.5 mW (four cores at 67.05 mW and the top's own logic) |
| power of the whole chip, workload against BIST of all 18 SRAMs, typical | peak named | | workload 396.4 mW, BIST 362.5 mW: the workload is the peak |
| DRC and LVS | clean | clean (862 rules) | LVS clean; DRC: main rules and extra parts 1, 2, 3, 5 clean, extra parts 0 and 4 not finished (see `signoff/pending`) |
| frame, load and unload included | 8,600 cycles | 7,598 | |
| iteration | 1,100 cycles | 1,026 | |
| coded throughput, four cores | 54.0 Mb/s | | 61.94 |
| BIST of all memories, bench and final netlists | under 12,000 cycles | 5,128 (bench), 5,129 (netlist) | 5,129 (bench and netlists) |
| line and branch coverage | 90% each | 98.5%, 98.0% | 98.7%, 98.2% |
| synthesized cells | planned 17,000 and 11,000 | 29,348 (27,579 without buffers and ties) | 5,517 (5,118 final, buffers and ties aside) |
| placed cells, final | | 38,522 (scan, tree, repair and ties included) | 8,629 (144,472 um2, antenna diodes included) |
| outline | 3:2 at 52%, 2:1 | 1,667.52 x 1,111.32 um | 4,735.68 x 2,370.06 um |
| channels between cores | at most 25 um | | 25 um |
| scan chains, flushed on the final netlists | ten, within 2% | 519 to 520 | 2,174 each |
| four-state reset, final netlists | no control output unknown | | pass, 600 cycles |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | every check but `drc` passes (run of all other checks, SIGNOFF PARTIAL); `drc` open as a `tool:` row |

The own checks are described in `doc/verification.rst` (scan shift, clock
insertion, assertions, four-state), `doc/netlist_sims.rst` (four-state and
BIST on the netlists), `doc/flat_checks.rst` (flat timing and clock) and
`doc/power_peak.rst` (power peak).

The TAP is not scanned: its registers stay on `tck` and `trst_n`, as
IEEE 1149.1 requires.

Known gaps besides the pending items:

| gap | effect |
|---|---|
| the kit's `sg13g2_antennanp` has no diffusion area in its LEF | `check_antennas` credits no diode; the top's post-route step splits a clock leaf instead (`flow/ldpc_top/antenna_eco.tcl`), and the diodes count only in the kit's own deck |
| `make power` propagates the activity of the combinational logic from the RTL's pins | it reads 96.6 mW a core where sign-off's gate-level activity gives 67.05 mW; sign-off's figure is the peak (`doc/power_peak.rst`), and neither counts glitches |
| the top's GDS merges the core's GDS into cells of the kit's names | every kit cell that both hold is drawn twice, on the same shapes |
| the top bench turns every assertion off until the second reset fall | an assertion added to the bench later is also off for the first 290 ns |
| four-state run of the core alone holds its inputs at 0 | it cannot show an unknown that a reset-less register loads from an input |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `core/`, `top/`, and `common/` (SRAM wrappers, March C- engine, clock gate, synchronizers) |
| `tb/` | self-checking testbenches of both levels |
| `model/` | bit-exact reference model, code construction, vector generator |
| `tests/cases/` | vectors written by the model, bad inputs for the project's own checks |
| `sdc/` | constraints of both levels, all four modes |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks |
| `scripts/` | the project's own checks, the layout picture and the date restore |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, implementation, verification, design review |
| `runs/` | the runs table and a record of each run that decided something |

## Use

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the `signoff`
command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage (90% of lines and branches) and mutants of both levels; the core flow through global placement with its checks; the early sign-off run of both levels; RTL assertions and the four-state run |
| `make core-gds`, `make core-eco` | the core flow to GDS, and the repair on its routed database |
| `make top-gds` | the top flow to GDS, with the core's latest views |
| `make verify` | the project's own checks: RTL assertions, four-state simulation of RTL and netlists, scan flush, clock figures, BIST on the netlists |
| `make flat`, `make power` | flat timing and clock of both levels' final netlists; the chip's power under the workload and under BIST |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of each level, the hand-off views and the own checks |
| `python3 model/gen_vectors.py` | writes the vectors in `tests/cases/` again |

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes.
