PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
POWER_DIR ?= build/verify/power
POWER_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# final databases and their parasitics
POWER_CORE_ODB ?= build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.odb
POWER_CORE_SPEF ?= $(basename $(POWER_CORE_ODB)).spef
POWER_TOP_ODB ?= build/ldpc_top/results/ihp-sg13g2/ldpc_top/base/6_final.odb
POWER_TOP_SPEF ?= $(basename $(POWER_TOP_ODB)).spef

# typical corner, sign-off's power corner
POWER_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
POWER_LIBERTY ?= $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(POWER_MEMORIES),$(POWER_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# shares of the driver pins that the SPEF must annotate, and of the register
# outputs and memory pins that the simulation must annotate
POWER_MIN_PARASITICS ?= 0.95
POWER_MIN_REGISTERS ?= 0.95
POWER_MIN_MEMORY_PINS ?= 0.95

# the whole chip, flat through the four cores
power_design_chip := ldpc_top
power_netlists_chip := $(POWER_DIR)/ldpc_top.v $(POWER_DIR)/ldpc_core.v
power_spef_chip := $(POWER_TOP_SPEF)
power_blocks_chip := $(foreach core,u_core0 u_core1 u_core2 u_core3,$(core)=$(POWER_CORE_SPEF))
power_parasitics_chip := $(POWER_TOP_SPEF) $(POWER_CORE_SPEF)
power_sdc_chip := sdc/ldpc_top.sdc
power_prefix_chip := ldpc_top_tb.dut

# the core alone, with the activity of u_core0
power_design_core := ldpc_core
power_netlists_core := $(POWER_DIR)/ldpc_core.v
power_spef_core := $(POWER_CORE_SPEF)
power_blocks_core :=
power_parasitics_core := $(POWER_CORE_SPEF)
power_sdc_core := sdc/ldpc_core.sdc
power_prefix_core := ldpc_top_tb.dut.u_core0

# the core again, with parasitics that do not exist, and with those of its clock input alone
power_design_nospef := $(power_design_core)
power_netlists_nospef := $(power_netlists_core)
power_spef_nospef := $(POWER_DIR)/bad/missing.spef
power_sdc_nospef := $(power_sdc_core)
power_design_clockspef := $(power_design_core)
power_netlists_clockspef := $(power_netlists_core)
power_spef_clockspef := tests/cases/power_clock_only.spef
power_sdc_clockspef := $(power_sdc_core)

power_mode_workload := func
power_mode_bist := bist

.PHONY: power power-core power-vcd power-compare power-bad-input
.PRECIOUS: $(POWER_DIR)/chip/%.vcd $(POWER_DIR)/core/%.vcd

power: $(POWER_DIR)/chip/workload.json $(POWER_DIR)/chip/bist.json
	$(PYTHON) scripts/power_peak.py compare --workload $(POWER_DIR)/chip/workload.json \
	  --bist $(POWER_DIR)/chip/bist.json --out $(POWER_DIR)/chip/peak.json | tee $(POWER_DIR)/chip/peak.txt

power-core: $(POWER_DIR)/core/workload.json $(POWER_DIR)/core/bist.json
	$(PYTHON) scripts/power_peak.py compare --workload $(POWER_DIR)/core/workload.json \
	  --bist $(POWER_DIR)/core/bist.json --out $(POWER_DIR)/core/peak.json | tee $(POWER_DIR)/core/peak.txt

power-vcd: $(POWER_DIR)/rtl/workload.vcd $(POWER_DIR)/rtl/bist.vcd

# RTL simulations: four cores at the iteration limit on low-SNR frames, and
# March C- on all 18 memories
POWER_SOURCES := designs/ldpc_top.json tb/ldpc_top_tb.sv tb/sram_faults.sv tb/power_dump.sv $(wildcard rtl/*/*.sv)

$(POWER_DIR)/rtl/workload.vcd: $(POWER_SOURCES)
	rm -rf $(POWER_DIR)/rtl/obj
	$(PYTHON) scripts/power_peak.py simulate --design designs/ldpc_top.json --plusargs +test=workload \
	  --window workload --vcd $@ --out $(POWER_DIR)/rtl

$(POWER_DIR)/rtl/bist.vcd: $(POWER_DIR)/rtl/workload.vcd
	$(PYTHON) scripts/power_peak.py simulate --design designs/ldpc_top.json --plusargs +test=bist \
	  --window bist --vcd $@ --out $(POWER_DIR)/rtl

# netlists written from the databases
$(POWER_DIR)/ldpc_core.v: $(POWER_CORE_ODB)
	mkdir -p $(POWER_DIR)
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD) -exit -no_init scripts/export_netlist.tcl > $(POWER_DIR)/ldpc_core.export.log 2>&1

$(POWER_DIR)/ldpc_top.v: $(POWER_TOP_ODB)
	mkdir -p $(POWER_DIR)
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD) -exit -no_init scripts/export_netlist.tcl > $(POWER_DIR)/ldpc_top.export.log 2>&1

# one session of sta: $(call power_sta,STEP,LEVEL,ACTIVITY,VCD,OUTPUT)
power_sta = POWER_STEP=$(1) POWER_DESIGN=$(power_design_$(2)) POWER_NETLISTS="$(power_netlists_$(2))" \
  POWER_LIBERTY="$(POWER_LIBERTY)" POWER_SPEF=$(power_spef_$(2)) POWER_BLOCK_SPEF="$(power_blocks_$(2))" \
  POWER_SDC=$(power_sdc_$(2)) POWER_MODE=$(power_mode_$(3)) POWER_VCD=$(4) POWER_SCOPE=power \
  POWER_MIN_PARASITICS=$(POWER_MIN_PARASITICS) POWER_MIN_REGISTERS=$(POWER_MIN_REGISTERS) \
  POWER_MIN_MEMORY_PINS=$(POWER_MIN_MEMORY_PINS) \
  POWER_OUT=$(5) $(STA) -no_init -exit scripts/power_peak.tcl > $(5).log 2>&1; \
  status=$$?; grep -v "^ *vcd " $(5).log | tail -n 16; exit $$status

# names, activity and power of one level
define power_level
$(POWER_DIR)/$(1)/names.tsv: $$(power_netlists_$(1)) scripts/power_peak.tcl
	mkdir -p $$(@D)
	@$$(call power_sta,map,$(1),workload,,$$@)

$(POWER_DIR)/$(1)/%.vcd: $(POWER_DIR)/rtl/%.vcd $(POWER_DIR)/$(1)/names.tsv scripts/power_peak.py
	$$(PYTHON) scripts/power_peak.py convert --vcd $$< --window $(POWER_DIR)/rtl/$$*.window.json \
	  --map $(POWER_DIR)/$(1)/names.tsv --prefix $$(power_prefix_$(1)) --out $$@

$(POWER_DIR)/$(1)/%.json: $(POWER_DIR)/$(1)/%.vcd $$(power_parasitics_$(1)) $$(power_sdc_$(1)) scripts/power_peak.tcl
	@$$(call power_sta,power,$(1),$$*,$$<,$(POWER_DIR)/$(1)/$$*)
endef

$(eval $(call power_level,core))
$(eval $(call power_level,chip))

# the core with the activity of sign-off's gate-level run of its workload:
# $(call power_rates,RATES,KEPT PINS,OUTPUT)
POWER_RATES ?= build/signoff/ldpc_core/activity/activity.tcl

power_rates = POWER_DESIGN=$(power_design_core) POWER_NETLISTS="$(power_netlists_core)" \
  POWER_LIBERTY="$(POWER_LIBERTY)" POWER_SPEF=$(power_spef_core) POWER_SDC=$(power_sdc_core) \
  POWER_MODE=$(power_mode_workload) POWER_RATES=$(1) POWER_KEEP=$(2) \
  POWER_OUT=$(3) $(STA) -no_init -exit scripts/power_rates.tcl > $(3).log 2>&1; \
  status=$$?; tail -n 14 $(3).log; exit $$status

# every pin at its gate-level rate, and only the pins that the RTL simulation annotates
power-compare: $(POWER_DIR)/core/workload.json $(POWER_RATES) scripts/power_rates.tcl
	mkdir -p $(POWER_DIR)/compare
	@$(call power_rates,$(POWER_RATES),,$(POWER_DIR)/compare/gate)
	@$(call power_rates,$(POWER_RATES),$(POWER_DIR)/core/workload.annotation,$(POWER_DIR)/compare/rtl_pins)
	$(PYTHON) scripts/power_peak.py table rtl=$(POWER_DIR)/core/workload.json gate=$(POWER_DIR)/compare/gate.json \
	  rtl_pins=$(POWER_DIR)/compare/rtl_pins.json | tee $(POWER_DIR)/compare/table.txt

# bad inputs: a VCD of the core's ports alone, a missing SPEF, a SPEF of the
# clock net alone, a rate for a pin that the netlist lacks and an unreadable rate
power-bad-input: $(POWER_DIR)/core/names.tsv $(POWER_DIR)/core/workload.vcd
	mkdir -p $(POWER_DIR)/bad
	$(PYTHON) scripts/power_peak.py convert --vcd tests/cases/power_ports_only.vcd \
	  --map $(POWER_DIR)/core/names.tsv --prefix $(power_prefix_core) --out $(POWER_DIR)/bad/ports_only.vcd
	@if ($(call power_sta,power,core,workload,$(POWER_DIR)/bad/ports_only.vcd,$(POWER_DIR)/bad/ports_only)); then \
	  echo "a VCD of the ports alone passed"; false; \
	else echo "the VCD of the ports alone fails, as it must"; fi
	@if ($(call power_sta,power,nospef,workload,$(POWER_DIR)/core/workload.vcd,$(POWER_DIR)/bad/no_spef)); then \
	  echo "a run without parasitics passed"; false; \
	else echo "the run without parasitics fails, as it must"; fi
	@if ($(call power_sta,power,clockspef,workload,$(POWER_DIR)/core/workload.vcd,$(POWER_DIR)/bad/clock_spef)); then \
	  echo "a SPEF of the clock net alone passed"; false; \
	else echo "the SPEF of the clock net alone fails, as it must"; fi
	printf '%s\n' 'set "::so::activity(clk)" {2.3e+08 0.5}' 'set "::so::activity(no_such_cell.Y)" {1e+06 0.5}' \
	  > $(POWER_DIR)/bad/foreign_rates.tcl
	@if ($(call power_rates,$(POWER_DIR)/bad/foreign_rates.tcl,,$(POWER_DIR)/bad/foreign_rates)); then \
	  echo "a rate of another netlist's pin passed"; false; \
	else echo "the rate of another netlist's pin fails, as it must"; fi
	printf '%s\n' 'set "::so::activity(clk)" {fast}' > $(POWER_DIR)/bad/unparsed_rates.tcl
	@if ($(call power_rates,$(POWER_DIR)/bad/unparsed_rates.tcl,,$(POWER_DIR)/bad/unparsed_rates)); then \
	  echo "an unparsed rate passed"; false; \
	else echo "the unparsed rate fails, as it must"; fi
