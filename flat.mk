PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

.PHONY: flat flat-timing flat-clock flat-netlists flat-runs flat-bad-input flat-always

FLAT_DIR := build/verify/flat
FLAT_JOBS ?= 4
FLAT_CORE_ODB ?= build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.odb
FLAT_TOP_ODB ?= build/ldpc_top/results/ihp-sg13g2/ldpc_top/base/6_final.odb
FLAT_SDC ?= sdc/ldpc_top.sdc
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS := slow fast

# Parasitics come from sign-off's extraction of each corner, @CORNER@ standing
# for the corner's name. The flow's 6_final.spef is extracted once at nominal
# RC, and the top's is written before its nets are renamed, so it does not
# match the final netlist.
FLAT_CORE_SPEF ?= build/signoff/ldpc_core/parasitics/@CORNER@.spef
FLAT_TOP_SPEF ?= build/signoff/ldpc_top/parasitics/@CORNER@.spef
flat_corner_names := slow=slow_1p08V_125C fast=fast_1p32V_m40C
flat_spef = $(subst @CORNER@,$(patsubst $(1)=%,%,$(filter $(1)=%,$(flat_corner_names))),$(2))

FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner).$(mode)))
FLAT_TIMING_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/timing.$(run).rpt)
FLAT_CLOCK_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/clock.$(run).rpt)

flat: flat-timing flat-clock

# netlists written from the final databases
flat-netlists:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/ldpc_core.v $(FLAT_DIR)/ldpc_top.v
	ODB_FILE=$(FLAT_CORE_ODB) VERILOG_FILE=$(FLAT_DIR)/ldpc_core.v \
	  $(OPENROAD) -exit -no_init scripts/export_netlist.tcl > $(FLAT_DIR)/ldpc_core.export.log 2>&1
	ODB_FILE=$(FLAT_TOP_ODB) VERILOG_FILE=$(FLAT_DIR)/ldpc_top.v \
	  $(OPENROAD) -exit -no_init scripts/export_netlist.tcl > $(FLAT_DIR)/ldpc_top.export.log 2>&1

# $(call flat_session,SCRIPT,CORNER,MODE,REPORT,SDC,CORE SPEF): one sta session, logged beside its report
flat_session = FLAT_CORNER=$(2) SIGNOFF_MODE=$(3) FLAT_REPORT=$(4) FLAT_SDC=$(5) \
  FLAT_TOP_NETLIST=$(FLAT_DIR)/ldpc_top.v FLAT_TOP_SPEF=$(call flat_spef,$(2),$(FLAT_TOP_SPEF)) \
  FLAT_CORE_NETLIST=$(FLAT_DIR)/ldpc_core.v FLAT_CORE_SPEF=$(call flat_spef,$(2),$(6)) \
  $(STA) -no_init -exit $(1) > $(basename $(4)).log 2>&1

# Every report is made afresh, and a failing session does not stop the
# others, so that the summary judges all of them.
flat_run = $(call flat_session,scripts/flat_$(1).tcl,$(word 1,$(subst ., ,$(2))),$(word 2,$(subst ., ,$(2))),$(3),$(FLAT_SDC),$(FLAT_CORE_SPEF))

$(FLAT_DIR)/timing.%.rpt: flat-always
	@rm -f $@
	-@$(call flat_run,timing,$*,$@)

$(FLAT_DIR)/clock.%.rpt: flat-always
	@rm -f $@
	-@$(call flat_run,clock,$*,$@)

flat-always:

flat-runs: $(FLAT_RUNS_WANTED)

flat-timing: flat-netlists
	$(MAKE) --no-print-directory -f flat.mk -j $(FLAT_JOBS) flat-runs FLAT_RUNS_WANTED="$(FLAT_TIMING_REPORTS)"
	$(PYTHON) scripts/flat_summary.py --kind timing $(FLAT_TIMING_REPORTS) | tee $(FLAT_DIR)/timing.txt
	@grep -q "^FLAT TIMING PASS" $(FLAT_DIR)/timing.txt

flat-clock: flat-netlists
	$(MAKE) --no-print-directory -f flat.mk -j $(FLAT_JOBS) flat-runs FLAT_RUNS_WANTED="$(FLAT_CLOCK_REPORTS)"
	$(PYTHON) scripts/flat_summary.py --kind clock $(FLAT_CLOCK_REPORTS) | tee $(FLAT_DIR)/clock.txt
	@grep -q "^FLAT CLOCK PASS" $(FLAT_DIR)/clock.txt

# u_core0 clocked late, and the core's SPEF missing
flat-bad-input: flat-netlists
	@if $(call flat_session,scripts/flat_timing.tcl,fast,func,$(FLAT_DIR)/bad.clock_late.rpt,tests/cases/flat_core0_clock_late.sdc,$(FLAT_CORE_SPEF)); then \
	  echo "a late clock in u_core0 passed"; false; \
	elif grep "^FAIL hold top_to_core" $(FLAT_DIR)/bad.clock_late.rpt; then \
	  echo "the late clock in u_core0 fails hold from top to core, as it must"; \
	else echo "the late clock in u_core0 failed, but not on hold from top to core"; false; fi
	@if $(call flat_session,scripts/flat_timing.tcl,fast,func,$(FLAT_DIR)/bad.no_spef.rpt,$(FLAT_SDC),$(FLAT_DIR)/missing.spef); then \
	  echo "a missing SPEF passed"; false; \
	elif grep "missing input" $(FLAT_DIR)/bad.no_spef.log; then \
	  echo "the missing SPEF fails, as it must"; \
	else echo "the missing SPEF failed for another reason"; false; fi
