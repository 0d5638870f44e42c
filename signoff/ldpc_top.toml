include = "signoff/ldpc_top.limits.toml"
design = "designs/ldpc_top.json"

# the layouts' GDS, or ones streamed again from the same databases, with the
# core's run on its GDS (-D top_gds=FILE -D core_gds=FILE -D core_report=FILE)
[vars]
top_gds = "build/ldpc_top/results/ihp-sg13g2/ldpc_top/base/6_final.gds"
core_gds = "build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.gds"
core_report = "build/signoff/ldpc_core/report.json"

# Time-outs as given: on the rows trimmed to the spine's cells and filled
# widest first, drc took 28.5 min, 19 of them reading the GDS, and no deck run
# over 10 of its 180 min; the longest other check, lvs, took 27 of 90.
patience = 1

[timing]
# data slew, slow corner, as the SDC sets it
max_slew_ns = 0.75

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_fault_models.sv"]

# the hardened core, as the top's flow reads it
[[macro]]
name = "ldpc_core"
lef = "build/ldpc_top/abstract/ldpc_core.lef"
gds = "$core_gds"
report = "$core_report"
lib = { slow = "build/ldpc_top/abstract/ldpc_core_slow.lib", typical = "build/ldpc_top/abstract/ldpc_core_typ.lib", fast = "build/ldpc_top/abstract/ldpc_core_fast.lib" }

# one constraint file; sign-off sets SIGNOFF_MODE for each mode
[[mode]]
name = "func"
sdc = ["sdc/ldpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ldpc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/ldpc_top.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/ldpc_top.sdc"]

# the kit's TM2.bR, which the kit's deck does not mark between two wide lines
[decks]
own = ["signoff/decks/topmetal2_wide_space.drc"]

[files]
synth = "build/ldpc_top/results/ihp-sg13g2/ldpc_top/base/1_2_yosys.v"
odb = "build/ldpc_top/results/ihp-sg13g2/ldpc_top/base/6_final.odb"
gds = "$top_gds"

[[inserted]]
hold = { scan_en = 0, "u_core0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops and stitched into the cores' chains after global placement, so u_core0's scan_in pins are fed by the top's segments and no longer by the ports; with scan_en at 0 the core reads them nowhere, so both sides hold them at 0, and the scan flush of the final netlist checks the chains"

[[allow]]
what = "latch"
names = ["scan_lockup_top_*"]
reason = "each top segment ends in a lockup latch before it enters u_core0, and one more stands where the segment changes from clk to ring_clk"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[7]"]
reason = "TUSER bit 7 is reserved and always 0 in the interface"

# handshakes between clk, ring_clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
to = ["u_regfile.u_request_sync.first_stage"]
reason = "ring access requests, each held high until the register file's acknowledge comes back through the ring node's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.acknowledge", "u_regfile.not_ready"]
to = ["u_ring_node.u_acknowledge_sync.first_stage", "u_ring_node.u_clk_reset_sync.first_stage"]
reason = "the acknowledges, each held until its request falls, and the clk domain's reset state, a level set while clk is in reset and cleared one cycle after release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_tap.test_logic_reset"]
to = ["u_bist_ctrl.u_tap_sync.first_stage"]
reason = "the BIST request, held until acknowledged or cancelled, and the Test-Logic-Reset state, which lasts at least one tck period"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.bist_acknowledge", "u_bist_ctrl.bist_busy"]
to = ["u_tap.u_bist_sync.first_stage"]
reason = "the BIST acknowledge, held until the request falls, and the busy level of a run"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_data"]
to = ["u_regfile.response_data", "u_regfile.input_enable", "u_regfile.max_iter", "u_regfile.frame_discarded"]
reason = "The ring node loads an access only into a channel whose request and synchronized acknowledge are low, and holds it while the request is high. The register file takes it only in a cycle that its synchronized request enables. u_regfile.frame_discarded is the frame-discard flag, which a write to STATUS clears through the same strobe."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_data"]
to = ["u_ring_node.ring_out_data"]
reason = "Read data is written in the cycle that raises the acknowledge and held until the next request on that channel. The ring node selects it only once the synchronized acknowledge has arrived."

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask"]
to = ["u_bist_ctrl.requested"]
reason = "The mask is loaded with the request and not changed while a request is pending. clk takes it only in the cycle that the synchronized request enables."

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.select", "u_bist_ctrl.bist_cycles", "u_bist_ctrl.u_in_buf_bist.done", "u_bist_ctrl.u_in_buf_bist.fail", "u_bist_ctrl.u_reorder_bist.done", "u_bist_ctrl.u_reorder_bist.fail", "u_core*.bist_done", "u_core*.bist_fail"]
to = ["u_tap.data_shift"]
reason = "BIST results change only while a request is pending or a run is going on, and when rst_n clears them. Capture-DR of BIST_STATUS selects them only while the request and the synchronized acknowledge and busy levels are all low."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_clock_reset.u_clk_reset.first_stage", "u_clock_reset.u_clk_reset.second_stage", "u_clock_reset.u_ring_reset.first_stage", "u_clock_reset.u_ring_reset.second_stage"]
modes = ["func", "bist"]
reason = "each reset is released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, so the reset ports drive the flip-flops and the cores directly, and the tester holds them steady through shift and capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "trst_n resets the TAP directly, release included, as IEEE 1149.1 requires. With tms held high at release, as that standard asks, every TAP flip-flop's next state equals its reset state, so a release near a tck edge changes nothing."

# scan
[[crossing]]
scheme = "other"
from = ["scan_lockup_top_*"]
to = ["u_core0.scan_in"]
modes = ["func", "capture", "bist"]
reason = "The cores read scan_in only while scan_en is high, in shift, where the tester runs clk and ring_clk in phase. The lockup latch that ends each top segment holds its bit across that change of clock."

# the top's own clock network, typical corner: half of release 1.1's 5.45 mW
[[goal]]
figure = "clock_power_mw"
max = 2.7

# mean port-register arrival, held within 0.05 ns of release 1.2's
# (clk 3.0718, 1.9866, 1.3789; ring_clk 3.5010, 2.2180, 1.5216 ns)
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min = 3.0218
max = 3.1218

[[goal]]
figure = "clock_arrival_clk_func_typ_1p20V_25C_ns"
min = 1.9366
max = 2.0366

[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min = 1.3289
max = 1.4289

[[goal]]
figure = "clock_arrival_ring_clk_func_slow_1p08V_125C_ns"
min = 3.4510
max = 3.5510

[[goal]]
figure = "clock_arrival_ring_clk_func_typ_1p20V_25C_ns"
min = 2.1680
max = 2.2680

[[goal]]
figure = "clock_arrival_ring_clk_func_fast_1p32V_m40C_ns"
min = 1.4716
max = 1.5716
