# kit views
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL := $(KIT_REF)/sg13g2_stdcell
SRAM := $(KIT_REF)/sg13g2_sram

export PLATFORM = ihp-sg13g2
export TECH_LEF = $(STDCELL)/lef/sg13g2_tech.lef
export SC_LEF = $(STDCELL)/lef/sg13g2_stdcell.lef

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)

# The stream step reads the kit's cells from one file that make kit-cells
# writes (flow/scripts/kit_cells.py), not from the kit's files one after
# another: it adds a second file's shapes to a cell of the same name, and the
# memory files share inner cell names, some drawn differently. In that file
# each such form has a name of its own and every other cell stands once.
include $(PROJECT_ROOT)/flow/scripts/kit_gds.mk
export KIT_CELLS_GDS = $(PROJECT_ROOT)/build/kit/kit_cells.gds
export ADDITIONAL_GDS =
export GDS_FILES = $(KIT_CELLS_GDS) $(ADDITIONAL_GDS)
$(if $(filter-out $(KIT_MEMORIES),$(MACROS)),$(error kit_gds.mk lists no GDS of $(filter-out $(KIT_MEMORIES),$(MACROS))))

# Cells' Liberty as sign-off reads it, the platform's copy. Its copies of the
# 256x64 and 512x64 memories differ from the kit's only in a max_capacitance
# written in farads (6.4e-14), which stops repair_design (RSZ-0169), so the
# memories' views are the kit's, with the same tables.
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
cell_liberty = $(firstword $(wildcard $(PLATFORM_LIB)/sg13g2_stdcell_$(1).lib) $(STDCELL)/lib/sg13g2_stdcell_$(1).lib)

# the SRAM views name their fast corner -55 C, the cells -40 C
export SLOW_LIB_FILES = $(call cell_liberty,slow_1p08V_125C) \
  $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(call cell_liberty,fast_1p32V_m40C) \
  $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(call cell_liberty,typ_1p20V_25C) \
  $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# synthesis maps against the slow corner, where setup binds
export LIB_FILES = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# cell grid tracks, Metal1 to Metal5 on 0.48 um by 0.42 um
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
