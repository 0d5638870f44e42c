.PHONY: eco-src eco-synth eco-route eco-gds eco-release-check eco-bad-input eco-report eco-signoff eco-picture

ECO_SRC := build/eco/src
ECO_PATCH := eco/release-1.2.patch
TOP_ECO_RESULTS := $(patsubst %/base,%/eco,$(TOP_RESULTS))
TOP_ECO_REPORTS := $(patsubst %/base,%/eco,$(TOP_REPORTS))
TOP_ECO_RTL_RESULTS := $(patsubst %/base,%/eco_rtl,$(TOP_RESULTS))
ECO_TOP_FILES := $(filter-out %/sram_1p_256x32.sv %/sram_1p_256x64.sv %/sram_1p_512x32.sv %/sram_1p_512x64.sv, \
  $(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv))

# release 1.1's RTL and testbench, patched in a copy; after release 1.2's
# commit rtl/ holds the patch, so there it stops
$(ECO_SRC)/applied: $(ECO_PATCH) $(wildcard rtl/*/*.sv) $(wildcard tb/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_SRC)/patch.log 2>&1 \
	  || { cat $(ECO_SRC)/patch.log; echo "$(ECO_PATCH) does not apply to rtl/ and tb/: build release 1.2 at its commit (doc/eco.rst)"; exit 1; }
	touch $@

# On a commit whose rtl/ holds the change there is nothing to patch, and the
# next metal fix starts from release 1.3's routed top (doc/eco.rst).
eco-src:
	@if patch -p1 -d . --dry-run --forward --no-backup-if-mismatch < $(ECO_PATCH) > /dev/null 2>&1; then \
	  $(MAKE) --no-print-directory $(ECO_SRC)/applied; \
	else \
	  echo "rtl/ already holds $(ECO_PATCH); the next metal fix starts from release 1.3's routed top (doc/eco.rst)"; \
	fi

# the patched RTL through the top's own synthesis, for the equivalence proof
$(TOP_ECO_RTL_RESULTS)/1_2_yosys.v: $(ECO_SRC)/applied $(TOP_VIEWS)
	$(call orfs,ldpc_top) FLOW_VARIANT=eco_rtl VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SRC)/,$(ECO_TOP_FILES))" synth

eco-synth: $(TOP_ECO_RTL_RESULTS)/1_2_yosys.v

# release 1.1's routed top, as make rebuilt it, must be release 1.1's
eco-release-check: $(TOP_RESULTS)/6_final.odb
	ODB_FILE=$(TOP_RESULTS)/6_final.odb $(OPENROAD) -exit -no_init eco/check_database.tcl

# the check must stop on a database with one spare moved by a site
eco-bad-input: $(TOP_RESULTS)/6_final.odb
	mkdir -p build/eco/bad
	ODB_FILE=$(TOP_RESULTS)/6_final.odb OUTPUT_FILE=build/eco/bad/moved_spare.odb \
	  $(OPENROAD) -exit -no_init tests/cases/move_spare.tcl > build/eco/bad/move.log 2>&1 || { tail -n 3 build/eco/bad/move.log; exit 1; }
	@if ODB_FILE=build/eco/bad/moved_spare.odb $(OPENROAD) -exit -no_init eco/check_database.tcl > build/eco/bad/check.log 2>&1; then \
	  echo "the release check passed a database with a moved spare"; exit 1; \
	elif grep -q "spare_1_nand2_0 is" build/eco/bad/check.log; then \
	  echo "the release check stops on the moved spare, as it must: $$(grep -m1 'spare_1_nand2_0 is' build/eco/bad/check.log)"; \
	else echo "the release check failed, but not on the moved spare"; tail -n 5 build/eco/bad/check.log; exit 1; fi

# the change on release 1.1's routed top, as flow variant eco
# The spare table is read by the release check, which stops the ECO on any
# difference, and is not a prerequisite: the hand-off writes it again.
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb eco/discard_flag.tcl eco/release_check.tcl eco/route_step.tcl flow/scripts/routed_repair.tcl
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	STITCH_LOG=$(CURDIR)/build/ldpc_top/logs/$(PLATFORM_DIR)/ldpc_top/base/3_3_place_gp.log \
	  $(call orfs,ldpc_top) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/discard_flag.tcl RUN_LOG_NAME_STEM=5_4_eco

eco-route: $(TOP_ECO_RESULTS)/6_1_fill.odb

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_CORE_GDS)
	$(call orfs,ldpc_top) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

eco-gds: $(TOP_ECO_RESULTS)/6_final.gds

# wires and slews of the nets that the ECO made or rewired
eco-report:
	PROJECT_ROOT=$(CURDIR) ABSTRACT_DIR=$(CURDIR)/$(TOP_ABSTRACT) ECO_DIR=$(TOP_ECO_RESULTS) \
	  ECO_LOG=build/ldpc_top/logs/$(PLATFORM_DIR)/ldpc_top/eco/5_4_eco.log \
	  REPORT_FILE=$(TOP_ECO_REPORTS)/eco_nets.rpt $(OPENROAD) -exit -no_init eco/report.tcl > $(TOP_ECO_REPORTS)/eco_report.log 2>&1 \
	  || { tail -n 5 $(TOP_ECO_REPORTS)/eco_report.log; exit 1; }
	@cat $(TOP_ECO_REPORTS)/eco_nets.rpt

eco-signoff: eco-gds eco-synth eco-src
	$(SIGNOFF) run signoff/ldpc_top_eco.toml --out build/signoff/ldpc_top_eco

# the changed wiring over release 1.1's, around the used spare groups
eco-picture:
	klayout -zz -r eco/region_picture.py -rd def_file=$(TOP_ECO_RESULTS)/6_final.def -rd base_def=$(TOP_RESULTS)/6_final.def \
	  -rd extra_lef=$(TOP_ABSTRACT)/ldpc_core.lef -rd out=runs/top-eco-1.2.png
