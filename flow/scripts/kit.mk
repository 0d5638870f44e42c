# kit views
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL := $(KIT_REF)/sg13g2_stdcell
SRAM := $(KIT_REF)/sg13g2_sram

export PLATFORM = ihp-sg13g2
export TECH_LEF = $(STDCELL)/lef/sg13g2_tech.lef
export SC_LEF = $(STDCELL)/lef/sg13g2_stdcell.lef

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
export GDS_FILES = $(STDCELL)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

# Liberty as sign-off reads it: the platform's copy where there is one, else
# the kit's. The two differ, by up to 30 ps of hold.
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
liberty = $(firstword $(wildcard $(PLATFORM_LIB)/$(1).lib $(STDCELL)/lib/$(1).lib $(SRAM)/lib/$(1).lib) $(1).lib)

# the SRAM views name their fast corner -55 C, the cells -40 C
export SLOW_LIB_FILES = $(call liberty,sg13g2_stdcell_slow_1p08V_125C) \
  $(foreach macro,$(MACROS),$(call liberty,$(macro)_slow_1p08V_125C))
export FAST_LIB_FILES = $(call liberty,sg13g2_stdcell_fast_1p32V_m40C) \
  $(foreach macro,$(MACROS),$(call liberty,$(macro)_fast_1p32V_m55C))
export TYP_LIB_FILES = $(call liberty,sg13g2_stdcell_typ_1p20V_25C) \
  $(foreach macro,$(MACROS),$(call liberty,$(macro)_typ_1p20V_25C))
export CORNERS = slow fast

# synthesis maps against the slow corner, where setup binds
export LIB_FILES = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# cell grid tracks, Metal1 to Metal5 on 0.48 um by 0.42 um
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
