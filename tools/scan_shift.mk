# Scan shift simulation of the core netlist

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(SCAN_ROOT)/build/verify/scan
SCAN_RESULTS ?= $(or $(CORE_RESULTS),$(SCAN_ROOT)/build/core/results/ihp-sg13g2/fsc_core/base)
SCAN_REPORTS ?= $(or $(CORE_REPORTS),$(SCAN_ROOT)/build/core/reports/ihp-sg13g2/fsc_core/base)

# The placed database now, the final one once the flow writes it
SCAN_DB ?= $(SCAN_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(SCAN_REPORTS)/scan_chains.rpt
SCAN_PNR ?= $(or $(CORE_PNR_EXE),laypnr)
SCAN_THREADS ?= 4
SCAN_BENCH = $(SCAN_ROOT)/tests/scan_shift_tb.sv
SCAN_CASE = $(SCAN_ROOT)/tests/cases/scan_shift_broken_chains.txt

# Kit simulation models, read where they lie
SCAN_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SCAN_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
SCAN_MODELS = $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(foreach sram,$(SCAN_SRAMS),$(SCAN_KIT)/sg13g2_sram/verilog/$(sram).v)

# Shift through the netlist from the database
# The cell models run without their timing, so every flop starts unknown
# and a chain's output turns known exactly when the pattern reaches it.
# Arguments: run folder, extra netlist edit files.
define scan_shift_run
	@mkdir -p $(1)
	@test -f $(SCAN_DB) || { echo "SCAN SHIFT FAIL: no layout database $(SCAN_DB)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "SCAN SHIFT FAIL: no chain report $(SCAN_CHAINS)"; exit 1; }
	@echo "scan-shift: writing the netlist of $(SCAN_DB)"
	@NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(1)/layout.v $(SCAN_PNR) -exit $(SCAN_ROOT)/scripts/write_netlist.tcl \
	  > $(1)/write_netlist.log 2>&1 || { tail -5 $(1)/write_netlist.log; echo "SCAN SHIFT FAIL: no netlist"; exit 1; }
	@$(if $(2),python3 $(SCAN_ROOT)/scripts/netlist_edit.py $(1)/layout.v $(1)/layout.v $(foreach file,$(2),--edits $(file)) \
	  || { echo "SCAN SHIFT FAIL: the netlist edits could not be applied"; exit 1; },true)
	@python3 $(SCAN_ROOT)/scripts/scan_lengths.py $(SCAN_CHAINS) $(1)/chains.args --netlist $(1)/layout.v \
	  || { echo "SCAN SHIFT FAIL: the chain report could not be used"; exit 1; }
	@printf '%s\n' $(1)/layout.v $(SCAN_BENCH) $(SCAN_MODELS) > $(1)/files.f
	@echo "scan-shift: simulating, log in $(1)/sim.log"
	@start=$$(date +%s); \
	poppy sim -DFUNCTIONAL -nospecify --seed 1 --threads $(SCAN_THREADS) -f $(1)/files.f -f $(1)/chains.args \
	  --top scan_shift_tb > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep '^scan shift\|^SCAN SHIFT' $(1)/sim.log; \
	echo "scan-shift: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(1)/sim.log
endef

.PHONY: scan-shift scan-shift-case

scan-shift:
	$(call scan_shift_run,$(SCAN_BUILD))

# Show that a chain cut in the netlist is caught
scan-shift-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-broken \
	     SCAN_BUILD=$(SCAN_BUILD)/case; then \
	  echo "SCAN SHIFT CASE FAIL: the check passed a netlist with a cut chain"; exit 1; fi
	@grep -q 'to eng_data\[3\] FAILS' $(SCAN_BUILD)/case/sim.log || \
	  { echo "SCAN SHIFT CASE FAIL: the run did not fail chain 3, which the case cuts"; exit 1; }
	@echo "SCAN SHIFT CASE PASS: the check caught chain 3 cut by $(notdir $(SCAN_CASE))"

.PHONY: scan-shift-broken
scan-shift-broken:
	$(call scan_shift_run,$(SCAN_BUILD),$(SCAN_CASE))
