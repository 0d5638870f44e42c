PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

.PHONY: handoff handoff-views handoff-doc handoff-check handoff-bad-input pin-table spare-table integration-tables

HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= 2
HANDOFF_CORE_DB ?= build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco/6_final.odb
HANDOFF_TOP_DB ?= build/ldpc_top/results/ihp-sg13g2/ldpc_top/base/6_final.odb
HANDOFF_TOP_GDS ?= $(dir $(HANDOFF_TOP_DB))6_final.gds

# delivered SPEF and the timer's parasitics, @CORNER@ for a corner's full name
HANDOFF_CORE_SPEF ?= $(dir $(HANDOFF_CORE_DB))6_final.spef
HANDOFF_TOP_SPEF ?= $(dir $(HANDOFF_TOP_DB))6_final.spef
HANDOFF_CORE_TIMING_SPEF ?= $(HANDOFF_CORE_SPEF)
HANDOFF_TOP_TIMING_SPEF ?= $(HANDOFF_TOP_SPEF)

HANDOFF_CORE_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
HANDOFF_TOP_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
HANDOFF_MODES := func shift capture bist
HANDOFF_CORNERS := slow typ fast

# The core's constraints are the same in func, capture and bist, and the
# top's in func and bist, so those modes share one timing model.
HANDOFF_CORE_MODEL_MODES := func shift
HANDOFF_TOP_MODEL_MODES := func shift capture
handoff_core_model_mode = $(if $(filter shift,$(1)),shift,func)
HANDOFF_SAME_CONSTRAINTS := ldpc_core:func:capture ldpc_core:func:bist ldpc_top:func:bist

# the only warning a session may print: clocks without a common period
HANDOFF_KNOWN_WARNINGS := 1010

handoff_names = $(foreach mode,$(2),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).$(3)))
HANDOFF_VIEWS := $(HANDOFF_DIR)/ldpc_top/ldpc_top.gds $(HANDOFF_DIR)/ldpc_top/ldpc_top.lef \
  $(foreach level,ldpc_core ldpc_top,$(HANDOFF_DIR)/$(level)/$(level).v $(HANDOFF_DIR)/$(level)/$(level).spef \
    $(call handoff_names,$(level),$(HANDOFF_MODES),sdc)) \
  $(call handoff_names,ldpc_core,$(HANDOFF_CORE_MODEL_MODES),lib) \
  $(call handoff_names,ldpc_top,$(HANDOFF_TOP_MODEL_MODES),lib) \
  $(HANDOFF_DIR)/ldpc_top/pin_table.inc $(HANDOFF_DIR)/ldpc_top/spare_table.inc

# errors and unlisted warnings fail a session
handoff_log = grep -E '^(\[(ERROR|WARNING)|Error|Warning)' $(1) | grep -v -E '(STA-|Warning )($(subst $() ,|,$(HANDOFF_KNOWN_WARNINGS)))\b' \
  && { echo "$(1) has errors or warnings"; exit 1; } || true

# $(call handoff_session,LEVEL,STEP,MODE,CORNER,OUTPUT,DATABASE,SPEF,SDC,BLOCK LIBERTY)
handoff_session = mkdir -p $(dir $(5))work; \
  VIEW_LEVEL=$(1) VIEW_STEP=$(2) VIEW_MODE=$(3) VIEW_CORNER=$(4) VIEW_OUTPUT=$(5) VIEW_DB=$(6) \
  VIEW_SPEF=$(7) VIEW_SDC=$(8) VIEW_BLOCK_LIB=$(9) VIEW_LEF=$(if $(filter ldpc_top,$(1)),$(dir $(5))work/$(1).raw.lef) \
  VIEW_MODEL_SDC=$(dir $(5))work/$(1)_$(3)_$(4).model.sdc VIEW_MARGINS=$(dir $(5))work/$(1)_$(3)_$(4).margins \
  $(OPENROAD) -exit -no_init -threads 1 flow/handoff/views.tcl > $(dir $(5))work/$(notdir $(5)).log 2>&1 \
  || { tail -n 5 $(dir $(5))work/$(notdir $(5)).log; exit 1; }; \
  $(call handoff_log,$(dir $(5))work/$(notdir $(5)).log); \
  test -s $(5) || { echo "$(5) was not written"; exit 1; }

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_core_model = $(HANDOFF_DIR)/ldpc_core/ldpc_core_$(call handoff_core_model_mode,$(call handoff_mode,$(1)))_$(call handoff_corner,$(1)).lib

# Every view afresh from the final databases. With HANDOFF_WRITE_DOC set, as
# in make signoff, the integration notes' tables are written from the same
# views before the check, to be committed after the run.
handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(if $(HANDOFF_WRITE_DOC),$(MAKE) --no-print-directory handoff-doc)
	$(MAKE) --no-print-directory handoff-check

handoff-doc:
	cp $(HANDOFF_DIR)/ldpc_top/pin_table.inc doc/pin_table.inc
	cp $(HANDOFF_DIR)/ldpc_top/spare_table.inc doc/spare_table.inc
	$(call handoff_tables,$(HANDOFF_DIR),doc/clock_ports.inc)

handoff-views: $(HANDOFF_VIEWS)
	@for triple in $(HANDOFF_SAME_CONSTRAINTS); do \
	  level=$${triple%%:*}; modes=$${triple#*:}; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cmp -s $(HANDOFF_DIR)/$$level/$${level}_$${modes%%:*}_$$corner.sdc $(HANDOFF_DIR)/$$level/$${level}_$${modes##*:}_$$corner.sdc \
	    || { echo "$$level: $${modes##*:} is constrained unlike $${modes%%:*} at $$corner, and has no timing model"; exit 1; }; \
	  done; \
	done
	@echo "views written to $(HANDOFF_DIR)"

# constraints of one mode and corner, as the timer reads them
$(HANDOFF_DIR)/ldpc_core/ldpc_core_%.sdc:
	@$(call handoff_session,ldpc_core,constraints,$(call handoff_mode,$*),$(call handoff_corner,$*),$@,$(HANDOFF_CORE_DB),$(HANDOFF_CORE_TIMING_SPEF),sdc/ldpc_core.sdc,)

$(HANDOFF_DIR)/ldpc_top/ldpc_top_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ldpc_core/ldpc_core_func_$(corner).lib $(HANDOFF_DIR)/ldpc_core/ldpc_core_shift_$(corner).lib)
	@$(call handoff_session,ldpc_top,constraints,$(call handoff_mode,$*),$(call handoff_corner,$*),$@,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_TIMING_SPEF),sdc/ldpc_top.sdc,$(call handoff_core_model,$*))

# timing models, from the constraints without driving cells
$(HANDOFF_DIR)/ldpc_core/ldpc_core_%.lib: $(HANDOFF_DIR)/ldpc_core/ldpc_core_%.sdc
	@$(call handoff_session,ldpc_core,model,$(call handoff_mode,$*),$(call handoff_corner,$*),$@,$(HANDOFF_CORE_DB),$(HANDOFF_CORE_TIMING_SPEF),$(HANDOFF_DIR)/ldpc_core/work/ldpc_core_$*.model.sdc,)

$(HANDOFF_DIR)/ldpc_top/ldpc_top_%.lib: $(HANDOFF_DIR)/ldpc_top/ldpc_top_%.sdc
	@$(call handoff_session,ldpc_top,model,$(call handoff_mode,$*),$(call handoff_corner,$*),$@,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_TIMING_SPEF),$(HANDOFF_DIR)/ldpc_top/work/ldpc_top_$*.model.sdc,$(call handoff_core_model,$*))

# netlists, and the top's abstract
$(HANDOFF_DIR)/ldpc_core/ldpc_core.v:
	@$(call handoff_session,ldpc_core,netlist,,typ,$@,$(HANDOFF_CORE_DB),,,)

$(HANDOFF_DIR)/ldpc_top/ldpc_top.v:
	@$(call handoff_session,ldpc_top,netlist,,typ,$@,$(HANDOFF_TOP_DB),,,)

# The flow's annotator adds each pin's antenna gate and diffusion areas from
# the database. Without it the abstract has none, and the read-back fails.
HANDOFF_ANTENNA := flow/scripts/antenna_pins.py

$(HANDOFF_DIR)/ldpc_top/ldpc_top.lef: $(HANDOFF_DIR)/ldpc_top/ldpc_top.v
	cp $(HANDOFF_DIR)/ldpc_top/work/ldpc_top.raw.lef $@
	@test -e $(HANDOFF_ANTENNA) || { echo "$(HANDOFF_ANTENNA) is missing: $@ has no antenna areas"; exit 1; }
	ANTENNA_DB=$(HANDOFF_TOP_DB) ANTENNA_LEF=$@ $(OPENROAD) -python -exit -no_init $(HANDOFF_ANTENNA) \
	  > $(HANDOFF_DIR)/ldpc_top/work/antenna.log 2>&1 || { tail -n 3 $(HANDOFF_DIR)/ldpc_top/work/antenna.log; rm -f $@; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/ldpc_top/work/antenna.log

$(HANDOFF_DIR)/ldpc_core/ldpc_core.spef:
	mkdir -p $(dir $@)
	cp $(HANDOFF_CORE_SPEF) $@

$(HANDOFF_DIR)/ldpc_top/ldpc_top.spef:
	mkdir -p $(dir $@)
	cp $(HANDOFF_TOP_SPEF) $@

# the top's layout, with the cores' and the memories' merged by the flow
$(HANDOFF_DIR)/ldpc_top/ldpc_top.gds:
	mkdir -p $(dir $@)
	cp $(HANDOFF_TOP_GDS) $@

# the pin table of the integration notes, from the final database
$(HANDOFF_DIR)/ldpc_top/pin_table.inc:
	mkdir -p $(dir $@)work
	ODB_FILE=$(HANDOFF_TOP_DB) TABLE_FILE=$@ $(OPENROAD) -exit -no_init scripts/pin_table.tcl \
	  > $(dir $@)work/pin_table.log 2>&1 || { tail -n 3 $(dir $@)work/pin_table.log; exit 1; }

pin-table:
	mkdir -p $(HANDOFF_DIR)/work
	ODB_FILE=$(HANDOFF_TOP_DB) TABLE_FILE=doc/pin_table.inc $(OPENROAD) -exit -no_init scripts/pin_table.tcl \
	  > $(HANDOFF_DIR)/work/pin_table.log 2>&1 || { tail -n 3 $(HANDOFF_DIR)/work/pin_table.log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/work/pin_table.log

# the spare cells of both levels, from the final databases
spare_table = $(PYTHON) scripts/spare_table.py $(HANDOFF_CORE_DB) $(HANDOFF_TOP_DB) --units flow/ldpc_top/config.mk --out $(1) > $(2) 2>&1 \
  || { tail -n 3 $(2); exit 1; }

$(HANDOFF_DIR)/ldpc_top/spare_table.inc:
	mkdir -p $(dir $@)work
	$(call spare_table,$@,$(dir $@)work/spare_table.log)

spare-table:
	mkdir -p $(HANDOFF_DIR)/work
	$(call spare_table,doc/spare_table.inc,$(HANDOFF_DIR)/work/spare_table.log)

# the clock and port timing tables of the integration notes, from the margins
# of the top's constraints and sign-off's mean clock arrivals
HANDOFF_SIGNOFF_REPORT ?= build/signoff/ldpc_top/report.json

handoff_tables = $(PYTHON) scripts/integration_tables.py --margins $(1)/ldpc_top/work --report $(HANDOFF_SIGNOFF_REPORT) --out $(2)

integration-tables:
	$(call handoff_tables,$(HANDOFF_DIR),doc/clock_ports.inc)

# each view read back once, by KLayout and Python, OpenROAD and OpenSTA
HANDOFF_KIT_GDS := $(KIT_GDS_FILES)

handoff_check_views = $(PYTHON) flow/handoff/check_views.py --gds $(1)/ldpc_top/ldpc_top.gds --lef $(1)/ldpc_top/ldpc_top.lef \
  --core-netlist $(1)/ldpc_core/ldpc_core.v --top-netlist $(1)/ldpc_top/ldpc_top.v \
  $(foreach macro,$(HANDOFF_CORE_MACROS) $(HANDOFF_TOP_MACROS),--macro $(macro)) \
  $(foreach kit,$(HANDOFF_KIT_GDS),--kit $(kit)) > $(1)/check_views.log 2>&1; \
  status=$$?; cat $(1)/check_views.log; test $$status -eq 0

# every kit cell in the GDS, flat, against the kit's own
handoff_check_kit = $(call gds_kit_check,$(1)/ldpc_top/ldpc_top.gds,ldpc_top,$(1)/check_kit_cells.log)

handoff_check_layout = CHECK_DIR=$(1) CHECK_MACROS="$(HANDOFF_CORE_MACROS) $(HANDOFF_TOP_MACROS)" \
  $(OPENROAD) -exit -no_init flow/handoff/check_layout.tcl > $(1)/check_layout.log 2>&1; \
  grep -E '^(abstract|netlist):|Error' $(1)/check_layout.log; $(call handoff_log,$(1)/check_layout.log); \
  grep -qx "HANDOFF LAYOUT VIEWS READ" $(1)/check_layout.log

handoff_check_timing = CHECK_DIR=$(1) CHECK_LEVEL=$(2) CHECK_MODES="$(HANDOFF_MODES)" CHECK_CORNERS="$(HANDOFF_CORNERS)" \
  CHECK_MODEL_MODES="$(if $(filter ldpc_top,$(2)),$(HANDOFF_TOP_MODEL_MODES),$(HANDOFF_CORE_MODEL_MODES))" \
  CHECK_MACROS="$(HANDOFF_CORE_MACROS) $(if $(filter ldpc_top,$(2)),$(HANDOFF_TOP_MACROS))" \
  $(STA) -no_init -exit flow/handoff/check_timing.tcl > $(1)/check_timing_$(2).log 2>&1; \
  grep -E '^(constraints|model):|Error' $(1)/check_timing_$(2).log; $(call handoff_log,$(1)/check_timing_$(2).log); \
  grep -qx "HANDOFF TIMING VIEWS READ" $(1)/check_timing_$(2).log

handoff_check_pins = diff -q $(1)/ldpc_top/pin_table.inc doc/pin_table.inc > /dev/null \
  || { echo "doc/pin_table.inc differs from $(1)/ldpc_top/pin_table.inc: run make pin-table"; exit 1; }

handoff_check_spares = diff -q $(1)/ldpc_top/spare_table.inc doc/spare_table.inc > /dev/null \
  || { echo "doc/spare_table.inc differs from $(1)/ldpc_top/spare_table.inc: run make spare-table"; exit 1; }

handoff_check_tables = $(call handoff_tables,$(1),$(1)/clock_ports.inc) || exit 1; \
  diff -q $(1)/clock_ports.inc doc/clock_ports.inc > /dev/null \
  || { echo "doc/clock_ports.inc differs from $(1)/clock_ports.inc: run make integration-tables"; exit 1; }

handoff-check:
	@$(call handoff_check_views,$(HANDOFF_DIR))
	@$(call handoff_check_kit,$(HANDOFF_DIR))
	@$(call handoff_check_layout,$(HANDOFF_DIR))
	@$(call handoff_check_timing,$(HANDOFF_DIR),ldpc_core)
	@$(call handoff_check_timing,$(HANDOFF_DIR),ldpc_top)
	@$(call handoff_check_pins,$(HANDOFF_DIR))
	@$(call handoff_check_spares,$(HANDOFF_DIR))
	@$(call handoff_check_tables,$(HANDOFF_DIR))
	@echo "HANDOFF VIEWS READ BACK"

# copies of the views, each with one file spoiled
HANDOFF_BAD := build/handoff-test/bad

handoff_bad_case = rm -rf $(HANDOFF_BAD)/$(1); mkdir -p $(HANDOFF_BAD)/$(1)/ldpc_core $(HANDOFF_BAD)/$(1)/ldpc_top; \
  for view in $(HANDOFF_DIR)/ldpc_core/* $(HANDOFF_DIR)/ldpc_top/*; do \
    ln -s $(CURDIR)/$$view $(HANDOFF_BAD)/$(1)/$$(basename $$(dirname $$view))/$$(basename $$view); \
  done

# a kit cell drawn twice on the same shapes, as a merge into a cell of the same name leaves it
handoff_double_cell = $(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  cell = layout.cell(sys.argv[2]); twin = layout.create_cell("twin"); twin.copy_shapes(cell); cell.copy_shapes(twin); \
  layout.delete_cell(twin.cell_index()); layout.write(sys.argv[3])'

handoff_must_fail = if ( $(1) ) > $(2).out 2>&1; then echo "$(3) passed"; exit 1; \
  elif grep -q -e "$(4)" $(2).out; then echo "$(3) fails, as it must: $$(grep -m1 -e "$(4)" $(2).out)"; \
  else echo "$(3) failed, but not with \"$(4)\""; tail -n 5 $(2).out; exit 1; fi

handoff-bad-input:
	@$(call handoff_bad_case,lef)
	@cp --remove-destination $(HANDOFF_DIR)/ldpc_top/work/ldpc_top.raw.lef $(HANDOFF_BAD)/lef/ldpc_top/ldpc_top.lef
	@$(call handoff_must_fail,$(call handoff_check_layout,$(HANDOFF_BAD)/lef),$(HANDOFF_BAD)/lef,the abstract without antenna areas,has no antenna gate area)
	@$(call handoff_bad_case,liberty)
	@head -c 20000 $(HANDOFF_DIR)/ldpc_top/ldpc_top_func_slow.lib > $(HANDOFF_BAD)/liberty/ldpc_top/ldpc_top_func_slow.lib.cut
	@mv -f $(HANDOFF_BAD)/liberty/ldpc_top/ldpc_top_func_slow.lib.cut $(HANDOFF_BAD)/liberty/ldpc_top/ldpc_top_func_slow.lib
	@$(call handoff_must_fail,$(call handoff_check_timing,$(HANDOFF_BAD)/liberty,ldpc_top),$(HANDOFF_BAD)/liberty,a cut timing model,ldpc_top_func_slow.lib)
	@$(call handoff_bad_case,spef)
	@rm $(HANDOFF_BAD)/spef/ldpc_top/ldpc_top.spef
	@$(call handoff_must_fail,$(call handoff_check_timing,$(HANDOFF_BAD)/spef,ldpc_top),$(HANDOFF_BAD)/spef,a missing SPEF,ldpc_top.spef is missing)
	@$(call handoff_bad_case,gds)
	@ln -sf $(CURDIR)/$(dir $(HANDOFF_CORE_DB))6_final.gds $(HANDOFF_BAD)/gds/ldpc_top/ldpc_top.gds
	@$(call handoff_must_fail,$(call handoff_check_views,$(HANDOFF_BAD)/gds),$(HANDOFF_BAD)/gds,a GDS without ldpc_top,not ldpc_top alone)
	@$(call handoff_bad_case,kit)
	@$(handoff_double_cell) $(HANDOFF_DIR)/ldpc_top/ldpc_top.gds sg13g2_buf_1 $(HANDOFF_BAD)/kit/ldpc_top/ldpc_top.doubled.gds
	@mv -f $(HANDOFF_BAD)/kit/ldpc_top/ldpc_top.doubled.gds $(HANDOFF_BAD)/kit/ldpc_top/ldpc_top.gds
	@$(call handoff_must_fail,$(call handoff_check_views,$(HANDOFF_BAD)/kit),$(HANDOFF_BAD)/kit,a GDS with sg13g2_buf_1 drawn twice,sg13g2_buf_1 has shapes)
	@$(call handoff_must_fail,$(call handoff_check_kit,$(HANDOFF_BAD)/kit),$(HANDOFF_BAD)/kit-cells,a GDS with sg13g2_buf_1 drawn twice,sg13g2_buf_1 differs from)
	@$(call handoff_bad_case,netlist)
	@{ cat $(HANDOFF_DIR)/ldpc_core/ldpc_core.v; printf 'module ldpc_top;\nendmodule\n'; } > $(HANDOFF_BAD)/netlist/ldpc_core/ldpc_core.v.extra
	@mv -f $(HANDOFF_BAD)/netlist/ldpc_core/ldpc_core.v.extra $(HANDOFF_BAD)/netlist/ldpc_core/ldpc_core.v
	@$(call handoff_must_fail,$(call handoff_check_views,$(HANDOFF_BAD)/netlist),$(HANDOFF_BAD)/netlist,a core netlist that also defines ldpc_top,module names in both netlists)
	@$(call handoff_bad_case,pins)
	@sed 's/``clk``/``clock``/' $(HANDOFF_DIR)/ldpc_top/pin_table.inc > $(HANDOFF_BAD)/pins/ldpc_top/pin_table.inc.renamed
	@mv -f $(HANDOFF_BAD)/pins/ldpc_top/pin_table.inc.renamed $(HANDOFF_BAD)/pins/ldpc_top/pin_table.inc
	@$(call handoff_must_fail,$(call handoff_check_pins,$(HANDOFF_BAD)/pins),$(HANDOFF_BAD)/pins,a pin table that names clk clock,differs from)
	@$(call handoff_bad_case,margins)
	@rm $(HANDOFF_BAD)/margins/ldpc_top/work
	@mkdir $(HANDOFF_BAD)/margins/ldpc_top/work
	@ln -s $(CURDIR)/$(HANDOFF_DIR)/ldpc_top/work/* $(HANDOFF_BAD)/margins/ldpc_top/work/
	@sed '2 s/ [^ ]*$$//' $(HANDOFF_DIR)/ldpc_top/work/ldpc_top_func_slow.margins > $(HANDOFF_BAD)/margins/ldpc_top/work/ldpc_top_func_slow.margins.cut
	@mv -f $(HANDOFF_BAD)/margins/ldpc_top/work/ldpc_top_func_slow.margins.cut $(HANDOFF_BAD)/margins/ldpc_top/work/ldpc_top_func_slow.margins
	@$(call handoff_must_fail,$(call handoff_check_tables,$(HANDOFF_BAD)/margins),$(HANDOFF_BAD)/margins,a margins file with one line cut,cannot parse)
