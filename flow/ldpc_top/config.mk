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
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl

# spare groups for metal-only fixes, added after scan stitching
export SPARE_GROUPS = 8
export SPARE_SPACING = 50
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

# the core's repaired layout, merged into the GDS
export ADDITIONAL_GDS += $(PROJECT_ROOT)/build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.gds
