.PHONY: core-eco core-eco-gds

CORE_ECO_RESULTS := $(patsubst %/base,%/eco,$(CORE_RESULTS))

# repair and reroute on the routed core, as flow variant eco, from the final
# database, whose net names are those of its SPEF
core-eco: core-gds
	mkdir -p $(CORE_ECO_RESULTS)
	cp $(CORE_RESULTS)/6_final.odb $(CORE_ECO_RESULTS)/5_route.odb
	cp $(CORE_RESULTS)/6_final.sdc $(CORE_ECO_RESULTS)/5_route.sdc
	cp $(CORE_RESULTS)/6_final.spef $(CORE_ECO_RESULTS)/5_route.spef
	$(call orfs,ldpc_core) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/ldpc_core/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(MAKE) --no-print-directory core-eco-gds

core-eco-gds: $(KIT_CELLS)
	$(call orfs,ldpc_core) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
