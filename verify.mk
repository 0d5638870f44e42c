PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
VERIFY_DIR := build/verify
VERIFY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERIFY_CORE_RESULTS := build/ldpc_core/results/ihp-sg13g2/ldpc_core/eco
VERIFY_CORE_LOGS := build/ldpc_core/logs/ihp-sg13g2/ldpc_core/base

# kit models: the memories' behavioural views, the cells' Verilog and Liberty
SRAM_VERILOG := $(VERIFY_KIT)/sg13g2_sram/verilog
CORE_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(CORE_SRAMS) $(TOP_SRAMS),$(SRAM_VERILOG)/$(macro).v)
CELL_VERILOG := $(VERIFY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(VERIFY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CELL_LIBERTY := $(VERIFY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBERTY := $(foreach macro,$(CORE_SRAMS) $(TOP_SRAMS),\
  $(VERIFY_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: verify verify-bad-input assertions fourstate scanshift clocks
.PHONY: assertions-bad-input fourstate-bad-input scanshift-bad-input clocks-bad-input
.PHONY: fourstate-netlists fourstate-core-netlist fourstate-core-netlist-bad-input
.PHONY: bist-rtl bist-netlist bist-core-netlist bist-top-rtl-core-netlist
.PHONY: bist-netlist-bad-input bist-core-netlist-bad-input
.PHONY: bist-faults bist-faults-netlist bist-faults-netlist-bad-input

verify: assertions fourstate scanshift clocks fourstate-netlists bist-rtl bist-netlist bist-faults \
  bist-faults-netlist

verify-bad-input: assertions-bad-input fourstate-bad-input scanshift-bad-input clocks-bad-input \
  bist-netlist-bad-input bist-faults-netlist-bad-input

# RTL assertions, in every bench run
assertions:
	$(PYTHON) scripts/run_assertions.py --design designs/ldpc_core.json --out $(VERIFY_DIR)/assertions/ldpc_core
	$(PYTHON) scripts/run_assertions.py --design designs/ldpc_top.json --out $(VERIFY_DIR)/assertions/ldpc_top

# one rule of core_ctrl and one of the memory wrappers broken in a copy
assertions-bad-input:
	@if $(PYTHON) scripts/run_assertions.py --design designs/ldpc_core.json \
	  --out $(VERIFY_DIR)/assertions/bypass_stage --patch tests/cases/assertion_bypass_stage.patch \
	  --only +test=workload; then \
	  echo "the bypass taken from stage 11 passed"; false; \
	else echo "the bypass taken from stage 11 fails, as it must"; fi
	@if $(PYTHON) scripts/run_assertions.py --design designs/ldpc_core.json \
	  --out $(VERIFY_DIR)/assertions/sram_read_write --patch tests/cases/assertion_sram_read_write.patch \
	  --only +test=workload; then \
	  echo "a read with every write of u_post_lo passed"; false; \
	else echo "a read with every write of u_post_lo fails, as it must"; fi

# Four-state simulation of the top. Icarus cannot read the RTL's unpacked
# array parameters, so the RTL is elaborated by Yosys first. A netlist is
# simulated by setting FOURSTATE_DESIGN to its files. FOURSTATE_TOP=ldpc_core
# runs the core alone.
FOURSTATE_DIR ?= $(VERIFY_DIR)/fourstate
FOURSTATE_RTL_ROOT ?= .
FOURSTATE_TOP ?= ldpc_top
FOURSTATE_BENCH ?= $(if $(filter ldpc_core,$(FOURSTATE_TOP)),fourstate_core_tb,fourstate_tb)
FOURSTATE_DESIGN ?= $(FOURSTATE_DIR)/$(FOURSTATE_TOP)_rtl.v

elaborate = mkdir -p $(dir $(2)); \
  $(YOSYS) -q -l $(2:.v=.log) -p "\
  read_liberty -lib $(CELL_LIBERTY) $(SRAM_LIBERTY); \
  read_slang --ignore-assertions --top $(1) \
    $(sort $(wildcard $(3)/rtl/common/*.sv $(3)/rtl/core/*.sv $(3)/rtl/top/*.sv)); \
  hierarchy -top $(1); proc; bwmuxmap; opt_clean; \
  write_verilog -noattr $(2)"

$(FOURSTATE_DIR)/%_rtl.v: $(wildcard $(FOURSTATE_RTL_ROOT)/rtl/*/*.sv)
	$(call elaborate,$*,$@,$(FOURSTATE_RTL_ROOT))

fourstate: $(FOURSTATE_DESIGN)
	mkdir -p $(FOURSTATE_DIR)
	rm -f $(FOURSTATE_DIR)/fourstate.vvp
	iverilog -g2012 -DFUNCTIONAL -s $(FOURSTATE_BENCH) -o $(FOURSTATE_DIR)/fourstate.vvp \
	  $(SRAM_MODELS) $(CELL_VERILOG) $(FOURSTATE_DESIGN) scripts/fourstate_tb.v \
	  2>&1 | grep -v "ifnone with an edge-sensitive path" || true
	test -s $(FOURSTATE_DIR)/fourstate.vvp
	timeout 600 vvp -n $(FOURSTATE_DIR)/fourstate.vvp > $(FOURSTATE_DIR)/fourstate.log
	@cat $(FOURSTATE_DIR)/fourstate.log
	@grep -qx "FOURSTATE PASS" $(FOURSTATE_DIR)/fourstate.log

# the same run on a copy of the RTL whose m_axis_tlast has no reset
fourstate-bad-input:
	rm -rf $(VERIFY_DIR)/fourstate_bad
	mkdir -p $(VERIFY_DIR)/fourstate_bad/source
	cp -r rtl $(VERIFY_DIR)/fourstate_bad/source/
	patch -p1 -d $(VERIFY_DIR)/fourstate_bad/source < tests/cases/fourstate_tlast_no_reset.patch
	@if $(MAKE) --no-print-directory -f verify.mk fourstate FOURSTATE_DIR=$(VERIFY_DIR)/fourstate_bad \
	  FOURSTATE_RTL_ROOT=$(VERIFY_DIR)/fourstate_bad/source; then \
	  echo "m_axis_tlast without reset passed"; false; \
	else echo "m_axis_tlast without reset fails, as it must"; fi

# Final netlists, written from the databases. NETLIST_CORE_ODB and
# NETLIST_TOP_ODB may name earlier databases, but the top's 4_cts.odb has
# cells and nets of the same name until the final renaming, which Icarus
# rejects.
# The top's netlist is built from rtl/, whose IDCODE the BIST runs expect;
# release 1.2's ECO database (flow variant eco) gives 0x2005_11D3.
VERIFY_TOP_RESULTS := build/ldpc_top/results/ihp-sg13g2/ldpc_top/base
NETLIST_CORE_ODB ?= $(VERIFY_CORE_RESULTS)/6_final.odb
NETLIST_TOP_ODB ?= $(VERIFY_TOP_RESULTS)/6_final.odb
NETLIST_TOP_IDCODE ?= $(if $(findstring /eco/,$(NETLIST_TOP_ODB)),200511D3,400511D3)

export_netlist = mkdir -p $(dir $(2)); rm -f $(2); \
  ODB_FILE=$(1) VERILOG_FILE=$(2) $(OPENROAD) -exit -no_init scripts/export_netlist.tcl \
    > $(2:.v=.export.log) 2>&1 || { tail -n 3 $(2:.v=.export.log); exit 1; }; \
  test -s $(2) && echo "$(2) written from $(1)"

# the top with four instances of the core's netlist
FOURSTATE_NET_DIR := $(VERIFY_DIR)/fourstate_net

fourstate-netlists:
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(FOURSTATE_NET_DIR)/ldpc_core.v)
	@$(call export_netlist,$(NETLIST_TOP_ODB),$(FOURSTATE_NET_DIR)/ldpc_top.v)
	$(MAKE) --no-print-directory -f verify.mk fourstate FOURSTATE_DIR=$(FOURSTATE_NET_DIR) \
	  FOURSTATE_DESIGN="$(FOURSTATE_NET_DIR)/ldpc_top.v $(FOURSTATE_NET_DIR)/ldpc_core.v"

# the core's outputs, seen alone
fourstate-core-netlist:
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(VERIFY_DIR)/fourstate_core_net/ldpc_core.v)
	$(MAKE) --no-print-directory -f verify.mk fourstate FOURSTATE_DIR=$(VERIFY_DIR)/fourstate_core_net \
	  FOURSTATE_TOP=ldpc_core FOURSTATE_DESIGN=$(VERIFY_DIR)/fourstate_core_net/ldpc_core.v

# the flip-flop that ends chain 0 loses its reset in a copy of the netlist
fourstate-core-netlist-bad-input:
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(VERIFY_DIR)/fourstate_core_bad/ldpc_core.v)
	$(PYTHON) scripts/fourstate_drop_reset.py --netlist $(VERIFY_DIR)/fourstate_core_bad/ldpc_core.v \
	  --out $(VERIFY_DIR)/fourstate_core_bad/ldpc_core_no_reset.v --latch scan_lockup_0
	@if $(MAKE) --no-print-directory -f verify.mk fourstate FOURSTATE_DIR=$(VERIFY_DIR)/fourstate_core_bad \
	  FOURSTATE_TOP=ldpc_core FOURSTATE_DESIGN=$(VERIFY_DIR)/fourstate_core_bad/ldpc_core_no_reset.v; then \
	  echo "chain 0 ending without reset passed"; false; \
	else echo "chain 0 ending without reset fails, as it must"; fi

# Scan shift through every chain of a netlist written from the database.
# For the top, set SCAN_TOP=ldpc_top, the top's database and log, the core's
# netlist in SCAN_SUBNETLISTS, and
# SCAN_BLOCKS=ldpc_core=build/verify/scanshift/ldpc_core/lengths.json.
SCAN_TOP ?= ldpc_core
SCAN_SUBNETLISTS ?=
SCAN_ODB ?= $(VERIFY_CORE_RESULTS)/6_final.odb
SCAN_STITCH_LOG ?= $(VERIFY_CORE_LOGS)/3_3_place_gp.log
SCAN_CLOCKS ?= clk
SCAN_HIGH ?= rst_n scan_mode scan_en
SCAN_BLOCKS ?=
SCAN_DIR := $(VERIFY_DIR)/scanshift
SCAN_NETLIST ?= $(SCAN_DIR)/$(SCAN_TOP).v

$(SCAN_DIR)/cells.v: $(CELL_LIBERTY)
	mkdir -p $(SCAN_DIR)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@"

$(SCAN_DIR)/$(SCAN_TOP).v: $(SCAN_ODB)
	mkdir -p $(SCAN_DIR)
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD) -exit -no_init scripts/export_netlist.tcl > $(SCAN_DIR)/$(SCAN_TOP).export.log 2>&1

# the kit's clock gate has no Liberty function, so it comes from its own model
scan_shift = $(PYTHON) scripts/scan_shift.py --netlist $(1) --top $(SCAN_TOP) --out $(2) \
  $(if $(3),--stitch-log $(3)) $(foreach port,$(SCAN_CLOCKS),--clock $(port)) \
  $(foreach port,$(SCAN_HIGH),--high $(port)) $(foreach block,$(SCAN_BLOCKS),--block $(block)) \
  --model $(SCAN_DIR)/cells.v --model scripts/models/sg13g2_slgcp_1.v \
  $(foreach netlist,$(SCAN_SUBNETLISTS),--model $(netlist)) \
  $(foreach model,$(SRAM_MODELS),--model $(model))

scanshift: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/$(SCAN_TOP),$(SCAN_STITCH_LOG))

# chain 3 claimed one flip-flop long, then its first scan connection cut
scanshift-bad-input: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	@if $(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/claimed_wrong,tests/cases/scan_stitch_wrong_length.log); then \
	  echo "a wrong chain length passed"; false; \
	else echo "the wrong length of chain 3 fails, as it must"; fi
	sed 's/\.SCD(scan_chain_3_in)/.SCD(1'"'"'b0)/' $(SCAN_NETLIST) > $(SCAN_DIR)/chain_3_cut.v
	@if $(call scan_shift,$(SCAN_DIR)/chain_3_cut.v,$(SCAN_DIR)/chain_3_cut,$(SCAN_STITCH_LOG)); then \
	  echo "a cut chain passed"; false; \
	else echo "the cut chain 3 fails, as it must"; fi

# March C- on every memory, through the TAP at the top and through the BIST
# ports of a core alone. Icarus is used for its four states, since an unknown
# status bit must fail. The cells are modelled from their Liberty functions,
# as in the scan shift run, because the kit's flip-flop models switch in the
# same time step as the clock-tree buffers in front of them, and a flip-flop
# deep in one tree then takes the new value of one in a shallower tree.
BIST_TIMEOUT ?= 3600
BIST_NET_DIR := $(VERIFY_DIR)/bist_net
BIST_CORE_NET_DIR := $(VERIFY_DIR)/bist_core_net
BIST_RTL_DIR := $(VERIFY_DIR)/bist_rtl
BIST_CELLS := $(SCAN_DIR)/cells.v scripts/models/sg13g2_slgcp_1.v

bist_sim = mkdir -p $(2); rm -f $(2)/bist.vvp $(2)/bist.log; \
  iverilog -g2012 -DFUNCTIONAL $(4) -s $(1) -o $(2)/bist.vvp $(SRAM_MODELS) $(BIST_CELLS) $(3) \
    scripts/bist_netlist_tb.v > $(2)/compile.log 2>&1; \
  grep -v "ifnone with an edge-sensitive path" $(2)/compile.log; \
  test -s $(2)/bist.vvp || exit 1; \
  timeout $(BIST_TIMEOUT) vvp -n $(2)/bist.vvp $(5) > $(2)/bist.log 2>&1; status=$$?; \
  cat $(2)/bist.log; test $$status -eq 0 || { echo "vvp exits with $$status"; exit 1; }; \
  grep -qx "BIST PASS" $(2)/bist.log && ! grep -q "BIST FAIL" $(2)/bist.log

$(BIST_RTL_DIR)/%_rtl.v: $(wildcard rtl/*/*.sv)
	$(call elaborate,$*,$@,.)

bist-rtl: $(BIST_RTL_DIR)/ldpc_top_rtl.v $(BIST_RTL_DIR)/ldpc_core_rtl.v $(SCAN_DIR)/cells.v
	@$(call bist_sim,bist_top_tb,$(BIST_RTL_DIR)/top,$(BIST_RTL_DIR)/ldpc_top_rtl.v)
	@$(call bist_sim,bist_core_tb,$(BIST_RTL_DIR)/core,$(BIST_RTL_DIR)/ldpc_core_rtl.v)

# The top's RTL with the core's netlist in all four places, for use before the
# top has a database. The core is kept as a black box, and its parameter
# dropped, since the netlist has none.
$(BIST_RTL_DIR)/ldpc_top_cores.v: $(wildcard rtl/*/*.sv)
	mkdir -p $(BIST_RTL_DIR)
	$(YOSYS) -q -l $(BIST_RTL_DIR)/ldpc_top_cores.log -p "\
	  read_liberty -lib $(CELL_LIBERTY) $(SRAM_LIBERTY); \
	  read_slang --ignore-assertions --blackboxed-module ldpc_core --top ldpc_top \
	    $(sort $(wildcard rtl/common/*.sv rtl/core/*.sv rtl/top/*.sv)); \
	  hierarchy -top ldpc_top; proc; bwmuxmap; opt_clean; setparam -unset BUTTERFLIES t:ldpc_core; \
	  write_verilog -noattr $@"

bist-top-rtl-core-netlist: $(BIST_RTL_DIR)/ldpc_top_cores.v $(SCAN_DIR)/cells.v
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(VERIFY_DIR)/bist_top_rtl_core_net/ldpc_core.v)
	@$(call bist_sim,bist_top_tb,$(VERIFY_DIR)/bist_top_rtl_core_net,$(BIST_RTL_DIR)/ldpc_top_cores.v \
	  $(VERIFY_DIR)/bist_top_rtl_core_net/ldpc_core.v)

bist-netlist: $(SCAN_DIR)/cells.v
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(BIST_NET_DIR)/ldpc_core.v)
	@$(call export_netlist,$(NETLIST_TOP_ODB),$(BIST_NET_DIR)/ldpc_top.v)
	@$(call bist_sim,bist_top_tb,$(BIST_NET_DIR),$(BIST_NET_DIR)/ldpc_top.v $(BIST_NET_DIR)/ldpc_core.v,,+idcode=$(NETLIST_TOP_IDCODE))

bist-core-netlist: $(SCAN_DIR)/cells.v
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(BIST_CORE_NET_DIR)/ldpc_core.v)
	@$(call bist_sim,bist_core_tb,$(BIST_CORE_NET_DIR),$(BIST_CORE_NET_DIR)/ldpc_core.v)

# Bit 7 of a memory's read data held at 0 in a copy of the netlist. The run
# must fail on that memory's fail bit, not on anything else.
bist-netlist-bad-input: $(SCAN_DIR)/cells.v
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(BIST_NET_DIR)_bad/ldpc_core.v)
	@$(call export_netlist,$(NETLIST_TOP_ODB),$(BIST_NET_DIR)_bad/ldpc_top.v)
	$(PYTHON) scripts/bist_stuck_bit.py --netlist $(BIST_NET_DIR)_bad/ldpc_top.v \
	  --out $(BIST_NET_DIR)_bad/ldpc_top_stuck.v --macro RM_IHPSG13_2P_512x32_c2_bm_bist --pin B_DOUT --bit 7
	@if ($(call bist_sim,bist_top_tb,$(BIST_NET_DIR)_bad,$(BIST_NET_DIR)_bad/ldpc_top_stuck.v \
	  $(BIST_NET_DIR)_bad/ldpc_core.v,,+idcode=$(NETLIST_TOP_IDCODE))); then \
	  echo "a stuck read bit of u_in_buf passed"; false; \
	elif grep -qx "memory 16 done 1 fail 1" $(BIST_NET_DIR)_bad/bist.log; then \
	  echo "the stuck read bit of u_in_buf fails, as it must"; \
	else echo "the run failed without the fail bit of u_in_buf"; false; fi

bist-core-netlist-bad-input: $(SCAN_DIR)/cells.v
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(BIST_CORE_NET_DIR)_bad/ldpc_core.v)
	$(PYTHON) scripts/bist_stuck_bit.py --netlist $(BIST_CORE_NET_DIR)_bad/ldpc_core.v \
	  --out $(BIST_CORE_NET_DIR)_bad/ldpc_core_stuck.v --macro RM_IHPSG13_1P_512x32_c2_bm_bist --pin A_DOUT --bit 7
	@if ($(call bist_sim,bist_core_tb,$(BIST_CORE_NET_DIR)_bad,$(BIST_CORE_NET_DIR)_bad/ldpc_core_stuck.v)); then \
	  echo "a stuck read bit of u_chk_hi passed"; false; \
	elif grep -qx "memory 3 done 1 fail 1" $(BIST_CORE_NET_DIR)_bad/bist.log; then \
	  echo "the stuck read bit of u_chk_hi fails, as it must"; \
	else echo "the run failed without the fail bit of u_chk_hi"; false; fi

# March C- with memory faults: at the top a stuck-at cell, then a coupling
# fault, in one memory of each macro at once; in the core one fault at a time.
# The monitors that place them are written for each design by
# scripts/bist_fault_paths.py, because the memories' instance names differ.
BIST_FAULT_DIR := $(VERIFY_DIR)/bist_faults

bist_fault_sim = mkdir -p $(2); \
  $(PYTHON) scripts/bist_fault_paths.py $(foreach file,$(3),--netlist $(file)) --top $(4) \
    --out $(2)/bist_fault_paths.vh || exit 1; \
  $(call bist_sim,$(1),$(2),$(3),-DBIST_FAULTS -Iscripts -I$(2),$(5))

bist-faults: $(BIST_RTL_DIR)/ldpc_top_rtl.v $(BIST_RTL_DIR)/ldpc_core_rtl.v $(SCAN_DIR)/cells.v
	@$(call bist_fault_sim,bist_top_tb,$(BIST_FAULT_DIR)/rtl_top,$(BIST_RTL_DIR)/ldpc_top_rtl.v,ldpc_top)
	@$(call bist_fault_sim,bist_core_tb,$(BIST_FAULT_DIR)/rtl_core,$(BIST_RTL_DIR)/ldpc_core_rtl.v,ldpc_core)

bist-faults-netlist: $(SCAN_DIR)/cells.v
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(BIST_FAULT_DIR)/net/ldpc_core.v)
	@$(call export_netlist,$(NETLIST_TOP_ODB),$(BIST_FAULT_DIR)/net/ldpc_top.v)
	@$(call bist_fault_sim,bist_top_tb,$(BIST_FAULT_DIR)/net_top,\
	  $(BIST_FAULT_DIR)/net/ldpc_top.v $(BIST_FAULT_DIR)/net/ldpc_core.v,ldpc_top,+idcode=$(NETLIST_TOP_IDCODE))
	@$(call bist_fault_sim,bist_core_tb,$(BIST_FAULT_DIR)/net_core,$(BIST_FAULT_DIR)/net/ldpc_core.v,ldpc_core)

# the core's fault runs with nothing injected must fail on the first fail bit
bist-faults-netlist-bad-input: $(SCAN_DIR)/cells.v
	@$(call export_netlist,$(NETLIST_CORE_ODB),$(BIST_FAULT_DIR)/net_bad/ldpc_core.v)
	@if ($(call bist_fault_sim,bist_core_tb,$(BIST_FAULT_DIR)/net_bad,$(BIST_FAULT_DIR)/net_bad/ldpc_core.v,\
	  ldpc_core,+no_faults)); then \
	  echo "fault runs without faults passed"; false; \
	elif grep -qx "BIST FAIL memory 0 did not fail with its fault" $(BIST_FAULT_DIR)/net_bad/bist.log; then \
	  echo "fault runs without faults fail, as they must"; \
	else echo "the run failed without the missing fail bit of u_post_lo"; false; fi

# Insertion and skew of clk at both corners, and the hold buffers' share.
# For the top, BLOCK_LIBERTY (the core's abstract) and BLOCK_REPORTS
# (ldpc_core=build/verify/clocks/ldpc_core.@CORNER@.rpt) add the core's own
# latency at its clk pin, @CORNER@ standing for slow and fast.
CLOCK_ODB ?= $(VERIFY_CORE_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(VERIFY_CORE_RESULTS)/6_final.spef
CLOCK_SDC ?= sdc/ldpc_core.sdc
CLOCK_REPORT ?= ldpc_core
CLOCK_DIR := $(VERIFY_DIR)/clocks

clock_check = CORNER=$(1) ODB_FILE=$(2) SDC_FILE=$(CLOCK_SDC) $(if $(3),SPEF_FILE=$(3)) \
  $(if $(BLOCK_LIBERTY),BLOCK_LIBERTY="$(subst @CORNER@,$(1),$(BLOCK_LIBERTY))") \
  $(if $(BLOCK_REPORTS),BLOCK_REPORTS="$(subst @CORNER@,$(1),$(BLOCK_REPORTS))") \
  REPORT_FILE=$(CLOCK_DIR)/$(4).$(1).rpt \
  $(OPENROAD) -exit -no_init scripts/clock_insertion.tcl > $(CLOCK_DIR)/$(4).$(1).log 2>&1; \
  status=$$?; tail -n 12 $(CLOCK_DIR)/$(4).$(1).log; exit $$status

clocks:
	mkdir -p $(CLOCK_DIR)
	@$(call clock_check,slow,$(CLOCK_ODB),$(CLOCK_SPEF),$(CLOCK_REPORT))
	@$(call clock_check,fast,$(CLOCK_ODB),$(CLOCK_SPEF),$(CLOCK_REPORT))

# the placed database has no tree, so its clock is one unbuffered net
clocks-bad-input:
	mkdir -p $(CLOCK_DIR)
	@if ($(call clock_check,slow,$(VERIFY_CORE_RESULTS)/3_place.odb,,no_tree)); then \
	  echo "a clock without a tree passed"; false; \
	else echo "the clock without a tree fails, as it must"; fi
