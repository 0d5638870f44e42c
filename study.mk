PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
SIGNOFF ?= signoff

.PHONY: study-130 study-130-signoff study-130-flat study-130-sessions study-130-paths study-130-tables study-130-bad-input

# Release 1.3's layout timed at the 130 MHz grade's period, with nothing else
# changed. Sign-off's own runs come first, then the flat timing of both
# netlists, then the project's own sessions, which list every endpoint.
STUDY_PERIOD := 7.692
STUDY_DIR := build/study/130
STUDY_THREADS := 4
STUDY_RECORD := runs/timing-130-tables.inc

study-130: study-130-bad-input study-130-signoff study-130-flat study-130-sessions study-130-paths study-130-tables

# A run that misses timing exits 1, which is the expected outcome here, so
# each run is judged by the figures that its report must hold.
study_signoff = $(SIGNOFF) run -j $(STUDY_THREADS) signoff/$(1)_130.toml --only $(2) \
  --out $(STUDY_DIR)/$(1).$(2) > $(STUDY_DIR)/$(1).$(2).log 2>&1 || true

study-130-signoff:
	mkdir -p $(STUDY_DIR)
	$(call study_signoff,ldpc_core,timing)
	$(call study_signoff,ldpc_top,timing)
	$(call study_signoff,ldpc_core,power)
	$(call study_signoff,ldpc_top,power)
	$(PYTHON) scripts/study_slack.py figures --period $(STUDY_PERIOD) \
	  --release build/signoff/ldpc_core/report.json build/signoff/ldpc_top/report.json \
	  --timing $(STUDY_DIR)/ldpc_core.timing/report.json $(STUDY_DIR)/ldpc_top.timing/report.json \
	  --power $(STUDY_DIR)/ldpc_core.power/report.json $(STUDY_DIR)/ldpc_top.power/report.json \
	  --out $(STUDY_DIR)/figures.inc

# flat.mk's own check, on both final netlists with sign-off's parasitics of release 1.3
study-130-flat:
	-CLK_PERIOD_NS=$(STUDY_PERIOD) $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(STUDY_DIR)/flat \
	  FLAT_MODES="func capture bist" FLAT_JOBS=$(STUDY_THREADS)
	test -s $(STUDY_DIR)/flat/timing.txt

# one session per level, corner and mode: setup at the slow corner, hold at the fast
STUDY_LEVELS := core top flat
STUDY_MODES := func capture bist
STUDY_SESSIONS := $(foreach level,$(STUDY_LEVELS),$(foreach corner,slow fast,$(foreach mode,$(STUDY_MODES),$(level).$(corner).$(mode))))
STUDY_REPORTS := $(foreach session,$(STUDY_SESSIONS),$(STUDY_DIR)/endpoints/$(session).txt)
study_corner_slow := slow_1p08V_125C
study_corner_fast := fast_1p32V_m40C
study_layout = $(STUDY_DIR)/ldpc_$(1).timing/layout/final.v
study_spef = $(STUDY_DIR)/ldpc_$(1).timing/parasitics/$(study_corner_$(2)).spef

study_level_core = FLAT_DESIGN=ldpc_core FLAT_SDC=sdc/ldpc_core.sdc \
  FLAT_TOP_NETLIST=$(call study_layout,core) FLAT_TOP_SPEF=$(call study_spef,core,$(1))
study_level_top = FLAT_DESIGN=ldpc_top FLAT_SDC=sdc/ldpc_top.sdc FLAT_LIBERTY=build/ldpc_top/abstract/ldpc_core_$(1).lib \
  FLAT_TOP_NETLIST=$(call study_layout,top) FLAT_TOP_SPEF=$(call study_spef,top,$(1))
study_level_flat = FLAT_DESIGN=ldpc_top FLAT_SDC=sdc/ldpc_top.sdc \
  FLAT_TOP_NETLIST=$(call study_layout,top) FLAT_TOP_SPEF=$(call study_spef,top,$(1)) \
  FLAT_CORE_NETLIST=$(call study_layout,core) FLAT_CORE_SPEF=$(call study_spef,core,$(1))

# $(call study_session,LEVEL.CORNER.MODE,REPORT,PATHS)
study_words = $(subst ., ,$(1))
study_session = CLK_PERIOD_NS=$(STUDY_PERIOD) FLAT_CORNER=$(word 2,$(call study_words,$(1))) \
  SIGNOFF_MODE=$(word 3,$(call study_words,$(1))) \
  $(call study_level_$(word 1,$(call study_words,$(1))),$(word 2,$(call study_words,$(1)))) \
  STUDY_REPORT=$(2) $(3) $(STA) -no_init -exit scripts/study_timing.tcl > $(basename $(2)).log 2>&1

$(STUDY_DIR)/endpoints/%.txt: scripts/study_timing.tcl scripts/flat_timing.tcl $(call study_layout,core) $(call study_layout,top)
	mkdir -p $(@D)
	rm -f $@
	$(call study_session,$*,$@)

study-130-sessions:
	$(MAKE) --no-print-directory -j $(STUDY_THREADS) $(STUDY_REPORTS)

# the worst path of each class, slow corner, func, in full with its wire lengths
STUDY_PATH_LEVELS := core top flat
study-130-paths: study-130-sessions
	for level in $(STUDY_PATH_LEVELS); do \
	  $(PYTHON) scripts/study_slack.py worst $(STUDY_DIR)/endpoints/$$level.slow.func.txt \
	    > $(STUDY_DIR)/endpoints/$$level.worst.txt || exit 1; \
	done
	$(MAKE) --no-print-directory -j $(STUDY_THREADS) $(foreach level,$(STUDY_PATH_LEVELS),$(STUDY_DIR)/paths/$(level).txt)
	awk '$$1 == "net" {print $$3}' $(STUDY_DIR)/paths/core.txt > $(STUDY_DIR)/paths/nets.core.txt
	awk '$$1 == "net" && sub(/^u_core[0-3]\//, "", $$3) {print $$3}' $(STUDY_DIR)/paths/flat.txt >> $(STUDY_DIR)/paths/nets.core.txt
	awk '$$1 == "net" && $$3 !~ /^u_core[0-3]\// {print $$3}' $(STUDY_DIR)/paths/top.txt $(STUDY_DIR)/paths/flat.txt \
	  > $(STUDY_DIR)/paths/nets.top.txt
	for level in core top; do \
	  STUDY_ODB=$(STUDY_DIR)/ldpc_$$level.timing/layout/final.odb STUDY_NETS=$(STUDY_DIR)/paths/nets.$$level.txt \
	    $(OPENROAD) -exit -no_init scripts/study_wires.tcl > $(STUDY_DIR)/paths/wires.$$level.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/study_slack.py paths $(foreach level,$(STUDY_PATH_LEVELS),$(STUDY_DIR)/paths/$(level).txt) \
	  --core-wires $(STUDY_DIR)/paths/wires.core.log --top-wires $(STUDY_DIR)/paths/wires.top.log \
	  --out $(STUDY_DIR)/paths.txt

$(STUDY_DIR)/paths/%.txt: $(STUDY_DIR)/endpoints/%.worst.txt scripts/study_timing.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call study_session,$*.slow.func,$@,STUDY_PATHS=$<)

# tables of the record, from the sessions and sign-off's reports
study-130-tables: study-130-sessions
	$(PYTHON) scripts/study_slack.py tables $(STUDY_REPORTS) --out $(STUDY_DIR)/tables.inc
	cat $(STUDY_DIR)/figures.inc $(STUDY_DIR)/tables.inc > $(STUDY_RECORD)

# the tables must reject a line that they cannot read, and a missing session
study-130-bad-input:
	@if $(PYTHON) scripts/study_slack.py tables tests/cases/study_unparsed.txt; then \
	  echo "study_slack.py read a role of two words as one line"; false; \
	else echo "study_slack.py rejects the unparsed line, as it must"; fi
	@if $(PYTHON) scripts/study_slack.py tables $(STUDY_DIR)/endpoints/missing.txt; then \
	  echo "study_slack.py passed a missing session"; false; \
	else echo "study_slack.py rejects the missing session, as it must"; fi
