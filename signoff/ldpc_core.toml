include = "signoff/ldpc_core.limits.toml"
design = "designs/ldpc_core.json"

# the layout's GDS, or one streamed again from the same database (-D core_gds=FILE)
[vars]
core_gds = "build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.gds"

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

# core port budgets: both ends registered, 5.2 ns of the 8.695 ns period for
# the top's register and wire, the rest for the core's own path
[[timing.port]]
name = ["rst_n", "load_*", "cfg_*", "bist_run", "bist_select*", "unload_*", "stat_*", "bist_done*", "bist_fail*"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan ports, a quarter of the period in each mode, as at the top
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# the clock
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# one constraint file; sign-off sets SIGNOFF_MODE for each mode
[[mode]]
name = "func"
sdc = ["sdc/ldpc_core.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ldpc_core.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/ldpc_core.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/ldpc_core.sdc"]

# the layout is the routed core after its repair on the routed database
[files]
synth = "build/ldpc_core/results/ihp-sg13g2/ldpc_core/base/1_2_yosys.v"
odb = "build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.odb"
gds = "$core_gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops at the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch, because at the top it continues on another clock tree"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the core takes its reset from the top's synchronizer and has nothing to bypass; the port keeps its scan interface equal to the top's"
