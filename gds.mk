.PHONY: kit-cells stream gds-kit gds-kit-bad-input wide-space-bad-input

GDS_KIT_DIR := build/gds-kit

$(KIT_CELLS): flow/scripts/kit_cells.py flow/scripts/gds_shapes.py flow/scripts/kit_gds.mk
	mkdir -p $(dir $@)
	$(PYTHON) flow/scripts/kit_cells.py --gds $(KIT_GDS_FILES) --out $@ > $(@:.gds=.log) 2>&1 \
	  || { tail -n 3 $(@:.gds=.log); exit 1; }
	@cat $(@:.gds=.log)

kit-cells: $(KIT_CELLS)

# One level's database streamed by the flow's own merge, as flow variant
# stream, for example make stream STREAM_LEVEL=ldpc_top STREAM_ODB=FILE
# STREAM_CORE_GDS=FILE. The top takes the core's GDS through core_gds.py, as
# its flow does.
STREAM_LEVEL ?= ldpc_core
STREAM_ODB ?= $(if $(filter ldpc_top,$(STREAM_LEVEL)),$(TOP_RESULTS),$(CORE_ECO_RESULTS))/6_final.odb
STREAM_CORE_GDS ?= $(CORE_ECO_RESULTS)/6_final.gds
STREAM_RESULTS = $(patsubst %/base,%/stream,$(call results,$(STREAM_LEVEL)))
STREAM_LOGS = $(patsubst %/base,%/stream,build/$(STREAM_LEVEL)/logs/$(PLATFORM_DIR)/$(STREAM_LEVEL)/base)
stream_top = $(filter ldpc_top,$(STREAM_LEVEL))
stream_orfs = $(call orfs,$(STREAM_LEVEL)) FLOW_VARIANT=stream \
  $(if $(stream_top),ADDITIONAL_GDS=$(CURDIR)/$(STREAM_RESULTS)/ldpc_core.gds)

stream: $(KIT_CELLS)
	@test -f $(STREAM_ODB) || { echo "$(STREAM_ODB) is missing"; exit 1; }
	mkdir -p $(STREAM_RESULTS) $(STREAM_LOGS)
	ODB_FILE=$(STREAM_ODB) DEF_FILE=$(STREAM_RESULTS)/6_final.def $(OPENROAD) -exit -no_init flow/scripts/stream_def.tcl \
	  > $(STREAM_RESULTS)/stream_def.log 2>&1 || { tail -n 3 $(STREAM_RESULTS)/stream_def.log; exit 1; }
	$(if $(stream_top),merge="$$($(stream_orfs) print-GDS_FILES | sed -n 's/^GDS_FILES: //p')"; \
	  $(PYTHON) flow/ldpc_top/core_gds.py --core $(STREAM_CORE_GDS) --merge $$merge --kit $(TOP_KIT_GDS) \
	  --out $(STREAM_RESULTS)/ldpc_core.gds > $(STREAM_RESULTS)/core_gds.log 2>&1 || { tail -n 3 $(STREAM_RESULTS)/core_gds.log; exit 1; }; \
	  cat $(STREAM_RESULTS)/core_gds.log)
	$(stream_orfs) do-gds
	@! grep "^\[ERROR\]" $(STREAM_LOGS)/6_1_merge.log
	@echo "$(STREAM_ODB) streamed to $(STREAM_RESULTS)/6_final.gds"

# every kit cell in each level's final GDS against the kit's own
GDS_KIT_CORE ?= $(CORE_ECO_RESULTS)/6_final.gds
GDS_KIT_TOP ?= $(TOP_RESULTS)/6_final.gds

# $(call gds_kit_check,GDS,TOP CELL,LOG)
gds_kit_check = mkdir -p $(dir $(3)); \
  $(PYTHON) scripts/check_kit_cells.py $(1) --top $(2) --kit $(KIT_GDS_FILES) > $(3) 2>&1; \
  status=$$?; head -n 20 $(3); [ $$(wc -l < $(3)) -le 20 ] || { echo "..."; tail -n 2 $(3); }; \
  test $$status -eq 0

gds-kit:
	@status=0; \
	  { $(call gds_kit_check,$(GDS_KIT_CORE),ldpc_core,$(GDS_KIT_DIR)/ldpc_core.log); } || status=1; \
	  { $(call gds_kit_check,$(GDS_KIT_TOP),ldpc_top,$(GDS_KIT_DIR)/ldpc_top.log); } || status=1; \
	  exit $$status

# The core's kit files (the standard cells and its four memories) read one
# after another into one layout, as release 1.3's stream step of the core read
# them: the check must fail with layer 235/4 in exactly the three memories
# whose inner cells the 512x32's file alone draws on it. GDS_KIT_BAD may add
# GDS:TOP pairs, such as release 1.3's own GDS files.
GDS_KIT_STACKED := $(GDS_KIT_DIR)/stacked.gds
GDS_KIT_CORE_FILES := $(filter-out %/RM_IHPSG13_2P_512x32_c2_bm_bist.gds %/RM_IHPSG13_2P_256x16_c2_bm_bist.gds,$(KIT_GDS_FILES))
GDS_KIT_BAD ?= $(GDS_KIT_STACKED):stacked
GDS_KIT_BAD_235 := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

gds-kit-bad-input:
	mkdir -p $(GDS_KIT_DIR)
	$(PYTHON) tests/cases/kit_files_stacked.py --gds $(GDS_KIT_CORE_FILES) --top stacked --out $(GDS_KIT_STACKED)
	@for pair in $(GDS_KIT_BAD); do \
	  gds=$${pair%:*}; top=$${pair##*:}; log=$(GDS_KIT_DIR)/bad_$$(echo $$gds | tr / _).log; \
	  if $(PYTHON) scripts/check_kit_cells.py $$gds --top $$top --kit $(KIT_GDS_FILES) > $$log 2>&1; then \
	    echo "check_kit_cells.py passed $$gds"; exit 1; fi; \
	  grep -q "^GDS KIT CELLS DIFFER" $$log || { echo "check_kit_cells.py did not finish on $$gds"; tail -n 3 $$log; exit 1; }; \
	  found="$$(grep " on layer 235/4: XOR" $$log | cut -d' ' -f1 | sort | xargs)"; \
	  [ "$$found" = "$(GDS_KIT_BAD_235)" ] || { echo "$$gds: 235/4 differs in \"$$found\", not in $(GDS_KIT_BAD_235)"; exit 1; }; \
	  echo "check_kit_cells.py fails on $$gds, as it must: $$(tail -n 1 $$log)"; \
	  grep " on layer 235/4" $$log; \
	done

# The sign-off's own deck of TopMetal2's wide-line space (TM2.bR) on pairs of
# lines drawn for it: it must mark exactly the two bad pairs, 7 um lines 2 and
# 4.9 um apart over 100 um, and neither the pair 5 um apart, the 5 um lines,
# nor the pair over a 50 um run.
WIDE_SPACE_DIR := build/wide-space
WIDE_SPACE_DECK := signoff/decks/topmetal2_wide_space.drc
KLAYOUT ?= klayout

wide-space-bad-input:
	mkdir -p $(WIDE_SPACE_DIR)
	$(PYTHON) tests/cases/topmetal2_wide_space.py --out $(WIDE_SPACE_DIR)/pairs.gds
	rm -f $(WIDE_SPACE_DIR)/pairs.lyrdb
	$(KLAYOUT) -b -r $(WIDE_SPACE_DECK) -rd input=$(abspath $(WIDE_SPACE_DIR))/pairs.gds -rd top_cell=wide_space \
	  -rd report=$(abspath $(WIDE_SPACE_DIR))/pairs.lyrdb > $(WIDE_SPACE_DIR)/pairs.log 2>&1 || { tail -n 3 $(WIDE_SPACE_DIR)/pairs.log; exit 1; }
	@test -f $(WIDE_SPACE_DIR)/pairs.lyrdb || { echo "$(WIDE_SPACE_DECK) wrote no report"; exit 1; }
	@found="$$(grep -o '<value>edge-pair: [^<]*' $(WIDE_SPACE_DIR)/pairs.lyrdb | sed 's/<value>edge-pair: //' | xargs)"; \
	  want="(0,7;100,7)|(100,9;0,9) (0,43;100,43)|(100,47.9;0,47.9)"; \
	  [ "$$found" = "$$want" ] || { echo "$(WIDE_SPACE_DECK) marks \"$$found\", not \"$$want\""; exit 1; }; \
	  echo "$(WIDE_SPACE_DECK) marks the two bad pairs and no other, as it must: $$found"
