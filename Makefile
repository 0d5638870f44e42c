NUM_CORES ?= 6
SIGNOFF ?= signoff
OPENROAD ?= openroad
PYTHON ?= python3
PLATFORM_DIR := ihp-sg13g2

# ORFS for one level: $(call orfs,LEVEL) TARGET
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES)
results = build/$(1)/results/$(PLATFORM_DIR)/$(1)/base
reports = build/$(1)/reports/$(PLATFORM_DIR)/$(1)/base

# A result is dropped when a hook that ORFS does not track is newer, so that
# the flow restarts from that stage.
define restart_from
	@for source in $(2); do \
	  if [ -e $(1) ] && [ $$source -nt $(1) ]; then \
	    echo "$$source changed: rebuilding from $(notdir $(1))"; rm -f $(1); \
	  fi; \
	done
endef

.DEFAULT_GOAL := ci

# the kit's GDS files and the file of their cells that the stream step reads
include flow/scripts/kit_gds.mk
KIT_CELLS := build/kit/kit_cells.gds
.PHONY: dates core-synth core-floorplan core-gp core-place core-cts core-grt core-route core-gds core-stale
.PHONY: core-place-report core-cts-report core-check core-early core-bad-input
.PHONY: ci-flow ci-signoff ci signoff

CORE_RESULTS := $(call results,ldpc_core)
CORE_REPORTS := $(call reports,ldpc_core)
CORE_FLOOR_HOOKS := flow/ldpc_core/floorplan.tcl flow/scripts/scan_replace.tcl \
  flow/scripts/make_tracks.tcl flow/ldpc_core/fastroute.tcl flow/scripts/pin_helpers.tcl
CORE_PLACE_HOOKS := flow/ldpc_core/stitch.tcl flow/scripts/scan_stitch.tcl flow/scripts/share_ties.tcl flow/scripts/spare_cells.tcl
CORE_RESIZE_HOOKS := flow/ldpc_core/place_repair.tcl
CORE_CTS_HOOKS := flow/scripts/post_cts.tcl flow/scripts/split_clock_fanout.tcl flow/scripts/clock_delay.tcl flow/scripts/size_clock_leaves.tcl flow/ldpc_core/config.mk flow/ldpc_core/detach_sram_clocks.tcl flow/ldpc_core/post_cts.tcl \
  sdc/ldpc_core.sdc

# tracked files whose content is unchanged get back the date of the last build
dates:
	@$(PYTHON) scripts/restore_dates.py

core-stale: dates
	$(call restart_from,$(CORE_RESULTS)/2_1_floorplan.odb,$(CORE_FLOOR_HOOKS))
	$(call restart_from,$(CORE_RESULTS)/3_3_place_gp.odb,$(CORE_PLACE_HOOKS))
	$(call restart_from,$(CORE_RESULTS)/3_4_place_resized.odb,$(CORE_RESIZE_HOOKS))
	$(call restart_from,$(CORE_RESULTS)/4_1_cts.odb,$(CORE_CTS_HOOKS))

core-synth: core-stale
	$(call orfs,ldpc_core) synth

core-floorplan: core-stale
	$(call orfs,ldpc_core) floorplan

core-gp: core-stale
	$(call orfs,ldpc_core) 3_3_place_gp

core-place: core-stale
	$(call orfs,ldpc_core) place

core-cts: core-stale
	$(call orfs,ldpc_core) cts

core-grt: core-stale
	$(call orfs,ldpc_core) grt

core-route: core-stale
	$(call orfs,ldpc_core) route

core-gds: core-stale $(KIT_CELLS)
	$(call orfs,ldpc_core) finish

# timing at both corners, with placement parasitics
core-place-report: core-place
	SDC_FILE=$(CURDIR)/sdc/ldpc_core.sdc ODB_FILE=$(CORE_RESULTS)/3_place.odb \
	  REPORT_FILE=$(CORE_REPORTS)/3_place_corners.rpt $(OPENROAD) -exit -no_init flow/scripts/report_placed.tcl
	@head -3 $(CORE_REPORTS)/3_place_corners.rpt

core-cts-report: core-cts
	CLOCK_TREE_BUILT=1 SDC_FILE=$(CURDIR)/sdc/ldpc_core.sdc ODB_FILE=$(CORE_RESULTS)/4_cts.odb \
	  REPORT_FILE=$(CORE_REPORTS)/4_cts_corners.rpt $(OPENROAD) -exit -no_init flow/scripts/report_placed.tcl
	@head -3 $(CORE_REPORTS)/4_cts_corners.rpt

# held to the constraints, the macros' legality and the supplies
core-check: core-gp
	SDC_FILE=$(CURDIR)/sdc/ldpc_core.sdc ODB_FILE=$(CORE_RESULTS)/3_3_place_gp.odb \
	  $(OPENROAD) -exit -no_init flow/scripts/check_flow.tcl
	$(PYTHON) scripts/check_floorplan.py --odb $(CORE_RESULTS)/3_3_place_gp.odb \
	  --config flow/ldpc_core/config.mk --stage global

core-early: core-gp
	$(SIGNOFF) run signoff/ldpc_core.toml --early $(CORE_RESULTS)/3_3_place_gp.odb \
	  --out build/signoff/ldpc_core.early

# the floorplan check must reject a pin on the wrong edge, the flow check an
# unclocked flip-flop, and the tie check a tie with too many pins
core-bad-input: core-gp
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_pin_on_north_edge.def \
	  --config flow/ldpc_core/config.mk --only pins; then \
	  echo "check_floorplan.py passed a pin on the north edge"; false; \
	else echo "check_floorplan.py rejects the pin on the north edge, as it must"; fi
	ODB_FILE=$(CORE_RESULTS)/3_3_place_gp.odb OUTPUT_FILE=build/unclocked_flop.odb \
	  $(OPENROAD) -exit -no_init tests/cases/unclocked_flop.tcl
	@if SDC_FILE=$(CURDIR)/sdc/ldpc_core.sdc ODB_FILE=build/unclocked_flop.odb \
	  $(OPENROAD) -exit -no_init flow/scripts/check_flow.tcl; then \
	  echo "check_flow.tcl passed an unclocked flip-flop"; false; \
	else echo "check_flow.tcl rejects the unclocked flip-flop, as it must"; fi
	@if ODB_FILE=$(CORE_RESULTS)/3_3_place_gp.odb $(OPENROAD) -exit -no_init tests/cases/tie_overload.tcl; then \
	  echo "share_ties.tcl passed a tie with nine pins"; false; \
	else echo "share_ties.tcl rejects the tie with nine pins, as it must"; fi

# pictures and level tables of both levels' clock networks, from the final databases
.PHONY: clock-pictures
CLOCK_TREE_DIR := build/clock_tree

clock-pictures:
	mkdir -p $(CLOCK_TREE_DIR)
	ODB_FILE=$(CORE_ECO_RESULTS)/6_final.odb CLOCK_PORTS=clk OUTPUT_FILE=$(CLOCK_TREE_DIR)/core.edges \
	  LEVELS_FILE=$(CLOCK_TREE_DIR)/core.tsv AREA_FILE=$(CLOCK_TREE_DIR)/core.area \
	  $(OPENROAD) -exit -no_init scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/core.log
	ODB_FILE=$(TOP_RESULTS)/6_final.odb CLOCK_PORTS="clk ring_clk tck" OUTPUT_FILE=$(CLOCK_TREE_DIR)/top.edges \
	  LEVELS_FILE=$(CLOCK_TREE_DIR)/top.tsv AREA_FILE=$(CLOCK_TREE_DIR)/top.area \
	  $(OPENROAD) -exit -no_init scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/top.log
	$(PYTHON) scripts/clock_tree_picture.py $(CLOCK_TREE_DIR)/core.edges runs/core-clock.png --width 1000 --title "ldpc_core clk"
	$(PYTHON) scripts/clock_tree_picture.py $(CLOCK_TREE_DIR)/top.edges runs/top-clock.png --width 1000 --title "ldpc_top clk, ring_clk, tck"

# a release's power by tree level and by group against the earlier releases'
# columns, from make clock-pictures' level tables and both sign-off runs
# (release 1.1's table came from release 1.0's; release 1.2's tree is 1.1's)
.PHONY: power-table
POWER_LABEL := 1.3
POWER_BASELINE := runs/release-1.1-power.inc
POWER_OUT := runs/release-1.3-power.inc
power-table:
	$(PYTHON) scripts/clock_power_table.py --area $(CLOCK_TREE_DIR)/core.area --baseline $(POWER_BASELINE) \
	  --section ldpc_core --out $(CLOCK_TREE_DIR)/core-power.inc \
	  $(POWER_LABEL)=$(CLOCK_TREE_DIR)/core.tsv,build/signoff/ldpc_core/power/instances.tsv
	$(PYTHON) scripts/clock_power_table.py --area $(CLOCK_TREE_DIR)/top.area --baseline $(POWER_BASELINE) \
	  --section ldpc_top --out $(CLOCK_TREE_DIR)/top-power.inc \
	  $(POWER_LABEL)=$(CLOCK_TREE_DIR)/top.tsv,build/signoff/ldpc_top/power/instances.tsv,build/signoff/ldpc_top/report.json
	{ echo ".. generated by make power-table (scripts/clock_power_table.py) from make clock-pictures' level tables,"; \
	  echo "   sign-off's power/instances.tsv of each level, and the earlier columns from $(notdir $(POWER_BASELINE))"; echo; \
	  cat $(CLOCK_TREE_DIR)/core-power.inc; echo; cat $(CLOCK_TREE_DIR)/top-power.inc; } > $(POWER_OUT)

# the repair of the routed core, as flow variant eco
include flow/ldpc_core/make.mk

# flow/ldpc_top/make.mk gives the top's stage targets, top-early and top-signoff
-include flow/ldpc_top/make.mk

# release 1.2's metal ECO on release 1.1's routed top, kept as its record:
# rtl/ holds its patch now, so it is built from release 1.2's commit
include eco/make.mk

# the project's own checks: RTL assertions, four-state, scan shift, clock figures
include verify.mk

# the power of the workload against all memories under BIST
include power.mk

# both levels' final netlists in one timing session: boundary paths, flat clock
include flat.mk

# the kit's cells for the stream step, a database streamed again, and the
# kit's cells in both levels' GDS against the kit's own
include gds.mk

# hand-off views of both levels
include flow/handoff/make.mk

# release 1.3's layout timed at the 130 MHz grade's period
include study.mk

ci-signoff:
	$(SIGNOFF) run signoff/ldpc_core.toml --only lock,design,bench,coverage,mutants --out build/signoff/ldpc_core.function
	$(SIGNOFF) run signoff/ldpc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ldpc_top.function

ci-flow: core-check core-bad-input core-early

ci: ci-signoff ci-flow top-early assertions fourstate gds-kit-bad-input wide-space-bad-input study-130-bad-input

# The whole run, on release 1.1's flow with the RTL of rtl/: the core to its
# repaired GDS, then the core's sign-off beside the top's flow. The top's
# sign-off waits for the core's, since its DRC and LVS take the core as a
# black box only once the core's own run has passed both on the same GDS. The
# own checks run beside the top's sign-off, the hand-off views after it, and
# flat timing last, since it reads both levels' parasitics. Each sign-off's
# verdict is read at the end, and both write their figures to
# runs/signoff.csv, to be committed after the run with the integration notes'
# tables that the hand-off writes.
FLOW_THREADS := 8
CORE_SIGNOFF_THREADS := 6
TOP_SIGNOFF_THREADS := 6
STAGE_LOG := build/signoff-stages.txt
stage = echo "$$(date -u '+%F %T') $(1)" >> $(STAGE_LOG)

SCAN_TOP_VARS := SCAN_TOP=ldpc_top SCAN_ODB=$(TOP_RESULTS)/6_final.odb \
  SCAN_STITCH_LOG=build/ldpc_top/logs/$(PLATFORM_DIR)/ldpc_top/base/3_3_place_gp.log \
  SCAN_SUBNETLISTS=build/verify/scanshift/ldpc_core.v \
  SCAN_BLOCKS=ldpc_core=build/verify/scanshift/ldpc_core/lengths.json \
  SCAN_CLOCKS="clk ring_clk" SCAN_HIGH="rst_n ring_rst_n trst_n scan_mode scan_en"

.PHONY: signoff-core signoff-top-flow signoff-top signoff-checks

signoff:
	mkdir -p build; $(call stage,start)
	$(MAKE) core-eco NUM_CORES=$(FLOW_THREADS)
	$(call stage,core repaired)
	status=0; $(MAKE) -k -j3 signoff-top signoff-checks || status=1; \
	  $(MAKE) flat || status=1; $(call stage,flat checks ended); \
	  $(PYTHON) scripts/verdicts.py build/signoff/ldpc_core build/signoff/ldpc_top || status=1; exit $$status

# a verdict other than PASS is read at the end, so the other runs go on
signoff-core:
	-$(SIGNOFF) run -j $(CORE_SIGNOFF_THREADS) signoff/ldpc_core.toml --record --out build/signoff/ldpc_core
	$(call stage,core sign-off ended)

# The flow's own makefile is not safe in parallel (a stage's .sdc copy can be
# asked for before the stage has run), so the flow and the checks run serially
# inside the parallel sign-off stage.
signoff-top-flow:
	$(MAKE) -j1 top-gds NUM_CORES=$(FLOW_THREADS)
	$(call stage,top GDS)

# the hand-off's models and port tables read the top's sign-off extraction and report
signoff-top: signoff-core signoff-top-flow
	-$(SIGNOFF) run -j $(TOP_SIGNOFF_THREADS) signoff/ldpc_top.toml --record --out build/signoff/ldpc_top
	$(call stage,top sign-off ended)
	$(MAKE) -j1 handoff HANDOFF_TOP_TIMING_SPEF=build/signoff/ldpc_top/parasitics/@CORNER@.spef HANDOFF_WRITE_DOC=1
	$(call stage,hand-off views ended)
	$(MAKE) -j1 top-scan-links
	$(call stage,scan links listed)

signoff-checks: signoff-top-flow
	status=0; \
	  $(MAKE) -j1 verify || status=1; $(MAKE) -j1 scanshift $(SCAN_TOP_VARS) || status=1; \
	  $(MAKE) -j1 gds-kit || status=1; $(call stage,own checks ended); \
	  $(MAKE) -j1 power || status=1; $(call stage,power ended); exit $$status
