export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CORE_FLOW := $(PROJECT_ROOT)/flow/ldpc_core
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = ldpc_core
export DESIGN_NICKNAME = ldpc_core
export MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
include $(FLOW_SCRIPTS)/kit.mk

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/core/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/sdc/ldpc_core.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# floorplan, macros and pins
export PRE_FLOORPLAN_TCL = $(CORE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(CORE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CORE_FLOW)/macros.tcl
export FASTROUTE_TCL = $(CORE_FLOW)/fastroute.tcl
export CORE_TARGET_UTILIZATION = 0.52
export CORE_MACRO_HALO = 20
export TAPCELL_TCL = $(CORE_FLOW)/tapcell.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# power grid
export PDN_TCL = $(CORE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CORE_FLOW)/stitch.tcl
export POST_RESIZE_TCL = $(CORE_FLOW)/place_repair.tcl
# Repair works to 15% under the SDC's 0.75 ns: sign-off extracts 1.12 times
# the flow's capacitance, which takes a load-bound slew 11% higher.
export SLEW_MARGIN = 15
export SCAN_CHAINS = 10

# spare groups for metal-only fixes, added after scan stitching
export SPARE_GROUPS = 32
export SPARE_SPACING = 150

# clock tree
# Clusters of at most 8 registers (the kit's fanout limit) within 60 um get
# sg13g2_buf_2, and the levels above sg13g2_buf_8 every 200 um. The stock
# choice was sg13g2_buf_16 throughout, with dummy loads for balance.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_2 -distance_between_buffers 200 -repair_clock_nets \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -dont_use_dummy_load
export PRE_CTS_TCL = $(CORE_FLOW)/detach_sram_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CORE_FLOW)/post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.03

# nets named after an instance renamed ahead of the final report, as at the top
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/eco_names.tcl

# Fill uses plain cells only, because the kit's decap cells break M1.b. The
# widest come first, since each fill cell adds its shapes to the DRC run.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
