ifndef PROJECT_ROOT
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
TOP_FLOW := $(PROJECT_ROOT)/flow/ldpc_top
SHARED_FLOW := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = ldpc_top
export DESIGN_NICKNAME = ldpc_top
export MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
include $(SHARED_FLOW)/kit.mk

# hardened core views, written by abstract.tcl
export CORE_ABSTRACT ?= $(PROJECT_ROOT)/build/ldpc_top/abstract
export ADDITIONAL_LEFS += $(CORE_ABSTRACT)/ldpc_core.lef
export ADDITIONAL_LIBS = $(CORE_ABSTRACT)/ldpc_core_slow.lib
export SLOW_LIB_FILES += $(CORE_ABSTRACT)/ldpc_core_slow.lib
export FAST_LIB_FILES += $(CORE_ABSTRACT)/ldpc_core_fast.lib
export TYP_LIB_FILES += $(CORE_ABSTRACT)/ldpc_core_typ.lib

# Synthesis reads the core as its Liberty cell, a black box, and leaves out the
# core-only memory wrappers, whose macros the top does not load.
export VERILOG_FILES = $(filter-out %/sram_1p_256x32.sv %/sram_1p_256x64.sv %/sram_1p_512x32.sv %/sram_1p_512x64.sv, \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/sdc/ldpc_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ldpc_core
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# floorplan, scan, macros and pins
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export SCAN_EXCLUDE = u_tap.*
# Pins are placed by script at the floorplan, and as FOOTPRINT_TCL the script
# also keeps the flow's pin placer from moving them.
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export TOP_MARGIN = 60
export TOP_SPINE = 1150
export TOP_CHANNEL = 25
export TOP_RING_BAND = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export TOP_ROUTING_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply_taps.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# The placer's own repair is not kept: at overflow 0.63 it buffered 1,284
# nets to the data slew limit on early estimates (+15% area). Repair follows
# placement instead.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl

# spare groups for metal-only fixes, added after scan stitching, one at the
# median point of each unit's registers
export SPARE_UNITS = input=u_axis_in,u_llr_expander,u_in_buf dispatcher=u_dispatcher \
  reorder=u_reorder_buffer,u_reorder unload=u_unload_arbiter output=u_axis_out \
  regfile=u_regfile,u_ring_node tap=u_tap bist=u_bist_ctrl clock=u_clock_reset
export SPARE_GROUPS = 9
export SPARE_SPACING = 30
export HOLD_SLACK_MARGIN = 0.05

# Repair works to 20% under the SDC's 0.75 ns: sign-off extracts 1.12 times
# the flow's capacitance, and the antenna diodes at the cores' pins come
# after the routed repair.
export SLEW_MARGIN = 20

export SKIP_REPORT_METRICS ?= 0

# clock tree: trunk by script, the tree builder below the split
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)

# routing and fill
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/post_route.tcl
export PRE_FILLCELL_TCL = $(TOP_FLOW)/trim_rows.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_FINAL_REPORT_TCL = $(SHARED_FLOW)/eco_names.tcl

# The core's repaired layout, as flow/ldpc_top/core_gds.py copies it for the
# merge. Read as it is, its kit cells would be drawn a second time into the
# kit's, and its vias into the top's of the same name. In the copy the kit
# cells are references and the rest carry the prefix ldpc_core_.
export ADDITIONAL_GDS += $(CORE_ABSTRACT)/ldpc_core.gds
