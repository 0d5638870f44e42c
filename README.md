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

![ldpc_top, routed, release 1.3 (88e1384, attempt 4 of runs/release-1.3.rst)](runs/top-layout-1.3.png)

Each release is built by `make signoff` at its own commit; main is not a
release.

| release | commit | `IDCODE` | record |
|---|---|---|---|
| 1.0 | 41a2575 | 0x1005_11D3 | `runs/release-1.rst` |
| 1.1 | 9d221ea | 0x1005_11D3 | `runs/release-1.1.rst` |
| 1.2 | 3ec510f | 0x2005_11D3 (`eco/release-1.2.patch`) | `runs/release-1.2.rst` |
| 1.3 | 88e1384 | 0x3005_11D3 | `runs/release-1.3.rst` |
| main | | 0x4005_11D3 | the next mask set; `VERSION` stays 0x02 |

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

**Release 1.3** stands on commit 88e1384: the next mask set, built on all
layers from the RTL that holds release 1.2's change (`IDCODE` 0x3005_11D3,
`VERSION` 0x02), with a data slew limit of 0.75 ns at both levels, scan
links of bounded length, one spare group beside each of the top's nine
units, a top clock tree sized from its loads (2.58 mW against release
1.1's 5.45 mW), a clock balance on the routed extraction that holds the
port registers' mean arrival within 0.05 ns of release 1.2's at all three
corners, and a top GDS that holds each standard cell once. Its `make signoff`,
started on a fresh clone with an empty build folder, ran to its end in one
invocation in 1 h 39 min and exited 0 (record `runs/release-1.3.rst`,
attempt 4): both levels are signed off (SIGNOFF PASS), `tb/pending` is
empty, and the project's own checks pass on its netlists. The figures below
are release 1.3's. Attempt 3 (0680953) had been SIGNOFF OPEN on the fast
`clk` arrival, 1.7 ps short.

Release 1.3's figures are attempt 4's. A rebuild of 88e1384 gives another
top, also SIGNOFF PASS with every goal met (the rebuild of 2026-12-23 in
`runs/top-repeat.rst`): setup +0.236 ns, hold +0.042 ns, port skew 0.161
ns, clock skew 0.456 ns, clock network 2.61 mW, 8,986 placed cells, `clk`
means 3.095, 1.992 and 1.366 ns. Its tree stage took an order from OpenDB
handles, which attempt 4's run drew differently; the core is the same in
every figure. Attempt 4's databases are no longer kept, so release 1.3's
hand-off GDS is the rebuild's final databases streamed by the fixed stream
step (`make stream` at 1bae3d1, `runs/gds-kit-cells.rst`): every kit cell
drawn as in the kit's GDS, DRC and LVS clean at both levels. Release 1.3's
own stream drew the memories' shared inner cells once for each kit file
and three of the core's memories with the 512x32's shapes on layer 235/4,
a marker layer; the masks of both streams are the same.

**Main** (not a release) carries `IDCODE` 0x4005_11D3 for the next mask
set, with `VERSION` 0x02, and prepares the 130 MHz grade: the timing
picture of release 1.3 at 7.692 ns (`runs/timing-130.rst`), a top tree
stage that repeats (`runs/top-repeat.rst`), a routed repair that extracts
as sign-off does (`runs/extraction.rst`), and a stream step that draws each
kit cell as the kit does, compared cell by cell (`runs/gds-kit-cells.rst`).
Main also mends four RTL faults that releases 1.0 to 1.3 carry (a frame
whose first beat meets a BIST grant is taken into the run and overwritten,
a ring access after a read cut short by a marker is answered not ready,
the core's BIST done and fail bits show an older run's result for a cycle
at the start of a run, and a BIST request cancelled before its start shows
older done and fail bits under its own mask), and feeds the top from the six supply taps a rail
of the requirements, three on the north edge and three on the south, where
the releases have twelve. Its first layout (42bd492, `runs/main-layout.rst`)
has the core SIGNOFF PASS and the top SIGNOFF OPEN on one data slew, and
the project's flat timing fails there on two paths within one level. The
second layout (`runs/main-layout-2.rst`) mends all three in the flow: wide
channel crossings, a late clock for `s_axis_tready`'s register and delay
cells at the core's last hold endpoints, and at the top's routed check a
hold repair in `func` and `shift` with delay cells where the repair leaves
an endpoint short. The second layout is built by `make signoff` of
8e3021f from a clean clone: the core SIGNOFF PASS (setup +0.363 ns, hold
+0.0305 ns), the top's data slew, setup, hold and goals passing (worst
slew 0.653 ns, setup +0.318 ns, hold +0.0126 ns in `shift`), and the top's
verdict FAIL on one stale `tb/pending` row only; with the rows removed
(a61f027), sign-off of the top on the same build reads SIGNOFF PASS.
Every layout before the third, releases included, lays the top's TopMetal2
ring as 7 um rails 2 um apart, which breaks the kit's TM2.bR along the
north and south edges. The third layout (`runs/main-layout-3.rst`) makes
those rails 5 um wide and the top's sign-off runs an own TopMetal2
wide-line deck; `make signoff` of 8d93961 gives SIGNOFF PASS at both levels
in one invocation, the figures of the second layout but a static drop of
0.707% at the top.

**Release 1.1** stands on commit 9d221ea (record `runs/release-1.1.rst`,
attempt 7): power and area recovery, with clock trees sized for their
loads, shared tie cells, spare cells for metal-only fixes and a routed
repair of the top; the core at 54.22 mW and the top at 226.63 mW.

**Release 1.0** stands on commit 41a2575 (record `runs/release-1.rst`):
both levels signed off, the core at 67.22 mW and the top at 279.19 mW. Its
power by tree level and by group is set against release 1.1's in the
release 1.1 record.

## Targets

Figures are from release 1.3's run (88e1384, attempt 4 of
`runs/release-1.3.rst`): sign-off (`signoff run`, every configuration in
full) and the project's own checks on the same final netlists; release
1.2's figures (3ec510f, `runs/release-1.2.rst`) in brackets, the top's
from its ECO. The kit-cell row is of release 1.3's rebuild streamed again,
and the last five rows of main's three layouts, each as named. Every row is
closed; the verdict of main's second layout at the top comes from a second
sign-off run on the same build, that of the third from its one run.

| target | limit | `ldpc_core` | `ldpc_top` |
|---|---|---|---|
| setup slack, every mode, slow corner | at least 0 | +0.549 ns (+0.282) | +0.172 ns (+0.176) |
| hold slack, every mode, all corners | at least 0 | +0.008 ns (+0.015) | +0.040 ns (+0.031) |
| data slew, slow corner | 0.75 ns (Liberty's before 1.3) | 0.551 ns at worst | 0.707 ns at worst |
| flat timing of both levels' netlists, across the boundary | at least 0 | | boundary setup +1.109 ns, hold +0.283 ns (all paths: +0.041 ns, +0.003 ns); release 1.2: +0.822, +0.273 |
| insertion and skew of `clk`, flat from the corner pin, slow corner | 5.1 ns, 0.8 ns | | 2.828 to 3.512 ns, 0.684 ns (2.823 to 3.331, 0.507) |
| port registers from the mean clock arrival, slow | 0.5 ns | 0.210 ns (0.199) | 0.333 ns (0.049) |
| mean port-register arrival of `clk`, slow, typical, fast (goal) | release 1.2's within 0.05 ns | | 3.108, 1.979, 1.346 ns (3.072, 1.987, 1.379) |
| mean port-register arrival of `ring_clk`, slow, typical, fast (goal) | release 1.2's within 0.05 ns | | 3.536, 2.222, 1.511 ns (3.501, 2.218, 1.522) |
| clock slew, typical corner | 150 ps | 105.9 ps (107.3) | 118.9 ps (36.0) |
| clock network power, typical (goal at the top) | 2.7 mW at the top | 6.90 mW (6.46) | 2.58 mW (5.45) |
| static IR drop at the workload's power | 0.6% core, 1.0% top | 0.025% | 0.198%, the cores' power included |
| power, low-SNR workload at the iteration limit, typical (goal) | 56.0 mW core, 236.0 mW top | 54.93 mW (54.22) | 226.74 mW (226.64) |
| DRC (kit deck with extra rules) and LVS | clean | clean | clean; the TopMetal2 ring breaks TM2.bR, which that deck does not mark (open table) |
| antenna (`check_antennas`, the cores' pins judged) | clean | clean | clean |
| frame, load and unload included | 8,600 cycles | 7,598 | |
| iteration | 1,100 cycles | 1,026 | |
| coded throughput, four cores | 54.0 Mb/s | | 61.94 |
| BIST of all memories | under 12,000 cycles | 5,128 | 5,129 |
| placed cells, cell area | | 34,336, 600,380 um2 (33,494, 590,447) | 8,954, 155,619 um2 (8,046, 141,578) |
| spare cells | about 1% of the cells | 32 groups, 320 cells and 128 ties | 9 groups, 90 cells and 36 ties, up to 33.63 um from their units' nearest registers |
| outline | 1,853,200 and 11,224,000 um2 | 1,667.04 x 1,111.32 um | 4,735.68 x 2,370.06 um |
| scan chains | ten, within 2% | 519 to 520 | 2,174, and 2,175 in chains 0 and 1 |
| scan links, slow | 300 fF | | 172.7 fF at most, the longest 1,345 um |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| every kit cell in the GDS as in the kit's GDS, flat, every layer (`make gds-kit`) | match | match on the new stream of the rebuild's databases (1bae3d1, `runs/gds-kit-cells.rst`); attempt 4's own stream did not | match on the new stream, as for the core |
| main's first layout (42bd492, `runs/main-layout.rst`): setup, hold, port skew, IR drop, clock network | as above | +0.363 ns, +0.007 ns, 0.253 ns, 0.028%, 6.75 mW; 54.80 mW, 34,374 placed cells | +0.155 ns, +0.057 ns, 0.204 ns, 0.624% on VSS with six taps a rail, 2.64 mW; 226.36 mW, 9,146 placed cells; SIGNOFF OPEN on data slew `wire8905/A` 0.7566 ns |
| main's second layout (8e3021f, `make signoff` from a clean clone, `runs/main-layout-2.rst`): setup, hold, worst data slew, port skew, IR drop, clock network | as above | +0.363 ns, +0.0305 ns, 0.536 ns (memory input, limit 0.5952), 0.254 ns, 0.028%, 6.76 mW; 54.80 mW, 34,379 placed cells | +0.318 ns, +0.0126 ns (`shift`, fast), 0.653 ns, 0.391 ns, 0.624% (7.49 mV at 1.0% share) with six taps a rail, 2.66 mW; 226.43 mW, 9,116 placed cells; `clk` 3.090, 1.967, 1.339 ns and `ring_clk` 3.524, 2.213, 1.500 ns (goals met) |
| sign-off of main's second layout | SIGNOFF PASS | SIGNOFF PASS (8e3021f's run) | SIGNOFF PASS, from a second `signoff run` on 8e3021f's build after the stale pending row's removal (a61f027); 8e3021f's own run read FAIL on that row only |
| main's third layout (8d93961, `make signoff` in one invocation, `runs/main-layout-3.rst`): setup, hold, worst data slew, port skew, IR drop, clock network | as above | +0.363 ns, +0.0305 ns, 0.536 ns (memory input, limit 0.5952), 0.254 ns, 0.028%, 6.76 mW; 54.80 mW, 34,379 placed cells | +0.318 ns, +0.0126 ns (`shift`, fast), 0.653 ns, 0.391 ns, 0.707% on VSS (8.48 mV, against the top's 1.0% share) with six taps a rail and 5 um TopMetal2 ring rails, 2.66 mW; 226.43 mW, 9,116 placed cells; `clk` 3.090, 1.967, 1.339 ns and `ring_clk` 3.524, 2.213, 1.500 ns (goals met) |
| sign-off of main's third layout, the top's own TopMetal2 wide-line deck (TM2.bR) included | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed), `own/topmetal2_wide_space` passing |

## Signed off and open

Release 1.3 (88e1384, attempt 4 of `runs/release-1.3.rst`): both levels in
full (SIGNOFF PASS), with every goal met and `tb/pending` empty. Own checks
pass on release 1.3's netlists: scan flush of every chain, four-state reset,
BIST with and without injected memory faults, flat timing (boundary
+1.109 ns setup, +0.283 ns hold; all paths +0.041 ns, +0.003 ns) and flat
clock (0.684 ns skew at the slow corner), hold buffers (2.31% of the top's
cell area, 1.70% of the core's), power peak. `make handoff` built and read
back the views from release 1.3's databases. The clock trunk meets its rule
on release 1.3's top: `make top-trunk-check` reads no marker on the held
trunk and redraws no net (attempts 3 and 4), and its bad input, the rule
widened to 2 um, reads 1,439 markers on the trunk (attempt 3).

Main's layout (42bd492, `runs/main-layout.rst`): the core signed off in
full (SIGNOFF PASS); the top SIGNOFF OPEN on one data slew, every other
check and every goal passing. It was built in four runs on one build
folder: `make signoff` twice (1e953ac, d4ab6ae), then the top again from
its tree stage (1abe8ad) and from its routed repair (42bd492), each stage
on inputs equal to 42bd492's. A single `make signoff` of 42bd492 was not
run. Own checks on its netlists pass: scan flush of every chain, four-state
reset, clock figures, BIST with and without injected memory faults, every
kit cell in both GDS files, the power peak (344.6 mW by `make power`), the
hand-off views read back, and flat clock (`clk` 2.967 to 3.623 ns, 0.656 ns
skew at the slow corner). Flat timing fails (below): the boundary paths
pass (setup +1.180 ns, hold +0.167 ns), paths within one level do not.

Main's second layout (8e3021f, `runs/main-layout-2.rst`): `make signoff`
of 8e3021f on a fresh clone with an empty build folder ran in one
invocation. The core is SIGNOFF PASS. The top's sign-off failed only on
the `tb/pending` row of the shift hold path that the run mended (+0.0126
ns); with the rows removed at a61f027, whose flow inputs equal 8e3021f's,
`signoff run signoff/ldpc_top.toml` on the same build reads SIGNOFF PASS.
Own checks on its netlists pass: scan flush of every chain, four-state
reset, clock figures, BIST with and without injected memory faults, and
every kit cell in both GDS files; the power peak is 344.70 mW (`make
power`). Flat timing passes on every path: setup +0.012 ns (the top's
`m_axis_tready` path; boundary +1.158 ns), hold +0.013 ns (`shift`, the
top's path to the ring node's reset synchronizer; boundary +0.150 ns), and
flat clock reads `clk` 2.974 to 3.612 ns, 0.639 ns skew at the slow
corner.

Main's third layout (8d93961, `runs/main-layout-3.rst`): `make signoff`
of 8d93961 ran in one invocation on a clone whose build folder kept the
core of 03cc870's run (core inputs equal; the core's repair ran again) and
had the top's build removed. Both levels read SIGNOFF PASS, the top's own
TopMetal2 wide-line deck (TM2.bR) included. Timing, cells, clocks, own
checks, the power peak (344.70 mW) and flat timing and clock equal the
second layout's; the top's static drop is 0.707% on VSS (8.48 mV) with its
5 um TopMetal2 ring rails.

Release 1.2 (3ec510f): the core, release 1.1's top and release 1.2's ECO
were signed off in full, with the kit's DRC deck and its extra rules clean;
the ECO's sign-off held the change to release 1.1's database in `[frozen]`
and to no added, removed, moved or resized cell.

Open and estimated:

| item | state |
|---|---|
| `ldpc_top:drc:rule/TM2.bR` in releases 1.0 to 1.3 and main's first two layouts | the top's TopMetal2 ring, 7 um rails 2 um apart along the north and south edges over the whole die width, breaks the kit's 5 um beside a line wider than 5 um over a run of more than 50 um: two markers, centred at 2,367.84, 12.68 um and 2,367.84, 2,357.38 um; sign-off's run of the kit's deck marks only a narrow line beside a wide one and passed them. Main's third layout has 5 um rails (`runs/main-layout-3.rst`) |
| TopMetal2 ring rails at the rule's width | the third layout's TopMetal2 rails are 5.0 um wide, which TM2.bR (lines wider than 5.0 um) leaves out; 7 um rails 5 um apart need a 25 um ring band, whose loss of a row at the north and south stopped the top's tree stage (GRT-0116, `runs/main-layout-3.rst`) |
| flat setup on the top's `m_axis_tready` path | +0.012 ns in flat timing of main's second layout, where the top's own sign-off reads +0.318 ns on the same path (+0.168 ns flat on 93ea822's top); it passes with little room, and the cause of the 0.31 ns between the two was not traced |
| main's top: wide rule held from the global router | the incremental global router stopped twice on an edge count below zero with the rule `wide_long` in place; the routed repairs hold those nets at the default rule while it works, so its congestion estimate leaves out their second track |
| releases 1.0 to 1.3 carry four RTL faults that main mends | a frame whose first beat is taken in the cycle of a BIST grant is overwritten by the run and decoded from what March C- left (hold input off, or wait until `s_axis_tready` is low, before a BIST request); a ring access after a read cut short by a marker can be answered not ready (send whole frames); the core's done and fail bits show an older run's result for one cycle at the start of a run, which the top's BIST controller ignores; after a request cancelled by a Test-Logic-Reset before its start, `BIST_STATUS` shows the engines' older done and fail bits under the cancelled request's mask (read the status only after a run that started) |
| releases 1.0 to 1.3 have twelve supply taps a rail | three on each side of the die; main has the six of the requirements, north and south, and the modem's top level feeds it from those edges alone |
| static drop at `make power`'s figure | with six taps the top's drop reaches its 1.0% share at about 77 mW a core; sign-off's 54.80 mW gives 0.707% with the third layout's 5 um TopMetal2 rails (0.624% with 7 um rails), `make power`'s propagated 96.6 mW would give about 1.2% (`doc/implementation.rst`, Top power grid) |
| the 130 MHz grade: transforms | each stage's `phase` register drives 72 selects: -0.454 ns at 7.692 ns, 420 endpoints a core; a copy for each butterfly, or selects precomputed, costs no cycle and 24 registers a core (`runs/timing-130.rst`) |
| the 130 MHz grade: streams | the input stream's `s_axis_tready` and first registers need the north pins and precomputed terms (-0.82 ns at the top, -0.96 ns flat); `m_axis_tready` needs a register slice at the east edge (-0.21 ns, one cycle of output latency) |
| the 130 MHz grade: memories, constraints, power | `u_chk_lo` and `u_in_buf` capture 0.43 and 0.40 ns early and read +0.061 and +0.008 ns: each memory's capture registers belong on its last clock buffer; the core's port budget at 7.692 ns fails on `rst_n` (-0.199 ns) and needs deriving again with the reset apart; power at 130 MHz on release 1.3's layout 62.10 mW a core and 256.30 mW at the top, against the grade's planned 64.0 and 266.8 mW, with the BIST windows to derive again at 7.692 ns |
| the top's repeat is shown from synthesis through the routed repair | two runs of 1bae3d1 on one machine at 8 threads, one beside other runs, give the same DEF at six stages (`runs/top-repeat.rst`); the core's stages, fill and GDS were not compared, and another machine only at the tree stage |
| glitch power | counted neither by sign-off nor by `make power` (gate-level activity without cell delays); main's 0.707% drop at the top leaves a margin of about 40% of the cores' power to its 1.0% |
| the kit's `sg13g2_antennanp` has no diffusion area in its LEF | `check_antennas` credits no diode; the top's post-route step splits a clock leaf instead (`flow/ldpc_top/antenna_eco.tcl`), and the diodes count only in the kit's own deck |
| `make power` propagates the activity of the combinational logic from the RTL's pins | on release 1.1's layout it reads 82.7 to 83.6 mW a core where sign-off's gate-level activity gives 54.2 mW; sign-off's figure is the peak (`doc/power_peak.rst`) |
| three core mutants survive | each is shown in `doc/verification.rst` to change nothing that a port can observe |
| the top bench turns every assertion off until the second reset fall | an assertion added to the bench later is also off for the first 290 ns |
| four-state run of the core alone holds its inputs at 0 | it cannot show an unknown that a reset-less register loads from an input |
| the top's timing reads each core as its abstract | the boundary is judged by flat timing of both netlists (`doc/flat_checks.rst`) |
| spare flip-flops are not held against repair | the tree builder stops on a held flip-flop; no step of the flow removes unloaded cells, and the spare table is written from the final databases |
| the routed repair takes sign-off's capacitance scale from its SPEF units | 1.12 (slow) and 0.88 (fast), typed into `flow/scripts/routed_repair.tcl` (`runs/extraction.rst`); the balance then reads sign-off's own means to within 1.4 ps, with no offset; a change to sign-off's extraction or corners needs the factors read again; the core's routed repair reads nominal capacitance in its first round and sign-off's in its hold rounds |
| the detailed router reads a routed wire of a non-default rule at the layer's default width | in a new session it sees the trunk's 1 um wire 0.2 um wide, reads its jogs as same-net spacing faults (28 markers on release 1.3's top) and redraws it; `make top-trunk-check` and a metal fix on release 1.3 therefore hold the trunk off the router, blocked at its drawn outline grown by the rule's spacing with cut corners (`flow/ldpc_top/trunk_hold.tcl`), which holds a neighbour off a corner to 0.415 um where the rule asks 0.42; the hold with a change has not been routed, since no fix is made |
| flat `clk` skew from the corner pin | 0.684 ns at the slow corner (limit 0.8; release 1.2: 0.507): the top's registers run later and wider than release 1.2's, the output slice 0.25 ns late |
| port skew at the tree stage | sign-off reads 0.410 ns (limit 0.5); the aim of 0.35 ns at the tree stage was not judged separately, since the tree stage's parasitics misjudge the top's tree by about 0.4 ns |
| the routed repair's extraction rewrites wires without the router's patches | the router therefore runs once more after a last round that only extracted (`flow/ldpc_top/route_repair.tcl`); trial 5 of `runs/release-1.3.rst` showed 7,277 Metal2 areas under the minimum without it |
| release 1.3's hand-off GDS is a stream of its rebuild's databases | attempt 4's databases are gone; the rebuild of 88e1384 differs from attempt 4 at the top (figures above) and its databases were streamed by `make stream` at 1bae3d1; that stream is in no build folder that `make signoff` of 88e1384 writes, and is made by `make stream` at main from such a build |
| shared ties are chosen within 30 um at placement | legalization moves some, and a tie can end up to about 43 um from a pin it drives; main's flow stopped on one at 43.47 um beside `u_in_buf`'s keep-out, and its check was loosened from 30 to 60 um (about 140 fF for a full tie net, against 300 fF) |
| the ECO's router moves neighbours | 6 nets beside the used spares' pins were redrawn on Metal1 to Metal3 (`nets_rerouted` 50 against the 44 touched); holding them as special wires left 12 markers or moved 92 nets (`runs/release-1.2.rst`, trial routes) |
| the ECO's stop on an antenna violation has not been seen to fail | it stops on a nonzero count from `check_antennas`, which read 0 in both attempts; no bad input with an antenna fault was made, and sign-off's antenna check judges the result |
| the ECO changes Metal5 and Via4 | `frames_dropped[0]`, which gains three loads, crossed on Metal5 and is routed again on lower layers; TopVia1 to TopMetal2 are unchanged |
| the bench times a ring write's effect from the ring node's structure | the edge at which the register file takes a write is not seen at the ports; the stepped reads show each series changing at one offset |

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
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels; the core flow through global placement with its checks; the early sign-off run of both levels; RTL assertions and the four-state run; the bad inputs of the kit-cell comparison, of the TopMetal2 wide-line deck and of the 130 MHz study's tables |
| `make signoff` | both levels from a clean checkout to GDS with the RTL of `rtl/`, the core's repair, both sign-off runs (their figures go to `runs/signoff.csv`), the hand-off views, the ten longest scan links (`make top-scan-links`) and every own check; stage ends in `build/signoff-stages.txt` |
| `make top-trunk-check`, `make top-trunk-check-bad-input` | one pass of the detailed router on an unchanged copy of the final top with the clock trunk held at its drawn outline and rule: its markers on the trunk, the nets it redraws and the trunk's wires once released; and the same with the trunk's rule widened to 2 um, where it must fail |
| `make eco-src`, `make eco-gds`, `make eco-report`, `make eco-bad-input`, `make eco-picture` | release 1.2, at its commit 3ec510f: the patched RTL and bench in `build/eco/src`; the ECO on the top's routed database; its nets' wires and slews; the release check on a database with a moved spare; the picture of the changed wiring. At main, `make eco-src` only says that `rtl/` holds the patch and that the next metal fix starts from release 1.3's routed top |
| `make core-gds`, `make core-eco`, `make top-gds` | one level's flow to GDS; the core's repair on its routed database |
| `make stream STREAM_LEVEL=ldpc_core\|ldpc_top STREAM_ODB=FILE [STREAM_CORE_GDS=FILE]` | one level's database streamed again by the flow's merge, as flow variant `stream`, the kit's cells read from `make kit-cells`' file |
| `make gds-kit`, `make gds-kit-bad-input` | every kit cell in both levels' final GDS (`GDS_KIT_CORE`, `GDS_KIT_TOP`), flattened, against the kit's GDS on every layer; and the core's kit files stacked as release 1.3's stream step read them, where it must fail |
| `make wide-space-bad-input` | the top sign-off's own TopMetal2 wide-line deck (`signoff/decks/topmetal2_wide_space.drc`, the kit's TM2.bR) on five pairs of lines, where it must mark exactly the two bad pairs |
| `make top-repeat-check REPEAT_FIRST=DIR REPEAT_SECOND=DIR` | the top's six stages from global placement to the routed repair of two build folders, written as DEF and compared |
| `make study-130` | release 1.3's final databases timed and powered at 7.692 ns by sign-off, flat timing at that period, and the study's tables (`runs/timing-130.rst`); `CLK_PERIOD_NS` sets the period of both constraint files (8.695 ns unless set) |
| `make verify` | RTL assertions, four-state runs of RTL and netlists, scan flush, clock figures, BIST with and without memory faults on the netlists |
| `make flat`, `make power` | flat timing and clock of both levels' final netlists; the chip's power under the workload and under BIST |
| `make handoff` | the views for the modem's top level, each read back (see `doc/integration.rst`): release 1.2's from the ECO's database at its commit, and at main from the top built from `rtl/` |
| `make clock-pictures`, `make power-table`, `make spare-table` | pictures and level tables of both levels' clock networks; power by tree level and group against releases 1.0 and 1.1, from both sign-off runs (`runs/release-1.3-power.inc`); the spare cells' table of the integration notes |
| `python3 model/gen_vectors.py` | writes the vectors in `tests/cases/` again |

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes.
