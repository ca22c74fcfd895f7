# Four-state simulation after reset

VERIFY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VERIFY_BUILD ?= $(VERIFY_ROOT)/build/verify
VERIFY_CORE_RESULTS ?= $(or $(CORE_RESULTS),$(VERIFY_ROOT)/build/core/results/ihp-sg13g2/fsc_core/base)
VERIFY_THREADS ?= 4
VERIFY_SEED ?= 1

# Kit simulation models, read where they lie
KIT_REFS ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
KIT_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
KIT_CELL_MODELS = $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS = $(foreach sram,$(KIT_SRAMS),$(KIT_REFS)/sg13g2_sram/verilog/$(sram).v)
KIT_IO_MODELS = $(KIT_REFS)/sg13g2_io/verilog/sg13g2_io.v

# The SRAM models take their functional view, and the cell models run
# without their timing, so that a netlist starts from unknown and settles
# by its logic alone.
POPPY_SIM = poppy sim -DFUNCTIONAL -nospecify --seed $(VERIFY_SEED) --threads $(VERIFY_THREADS)

FOURSTATE_BUILD = $(VERIFY_BUILD)/fourstate
FOURSTATE_RTL ?= $(sort $(wildcard $(VERIFY_ROOT)/rtl/*.v))
FOURSTATE_NETLIST ?= $(VERIFY_CORE_RESULTS)/1_2_yosys.v
FOURSTATE_BENCH = $(VERIFY_ROOT)/tests/fourstate_tb.sv
FOURSTATE_MODELS = $(KIT_CELL_MODELS) $(KIT_IO_MODELS) $(KIT_SRAM_MODELS)
FOURSTATE_CASE = $(VERIFY_ROOT)/tests/cases/fourstate_reset_sync_no_clear.v

# Run one simulation of the bench and require its pass line
# Arguments: run name, source files.
define fourstate_run
	@mkdir -p $(FOURSTATE_BUILD)
	@for file in $(2); do test -f $$file || { echo "FOURSTATE FAIL: $(1): missing $$file"; exit 1; }; done
	@printf '%s\n' $(2) > $(FOURSTATE_BUILD)/$(1).f
	@echo "fourstate: $(1): simulating, log in $(FOURSTATE_BUILD)/$(1).log"
	@start=$$(date +%s); \
	$(POPPY_SIM) -f $(FOURSTATE_BUILD)/$(1).f --top fourstate_tb > $(FOURSTATE_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep '^fourstate\|^FOURSTATE' $(FOURSTATE_BUILD)/$(1).log | sed 's/^/  /'; \
	echo "fourstate: $(1): simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/$(1).log
endef

.PHONY: fourstate fourstate-rtl fourstate-netlist fourstate-case

fourstate: fourstate-rtl fourstate-netlist
	@echo "FOURSTATE PASS: no control output is unknown after reset, on the RTL and on $(FOURSTATE_NETLIST)"

fourstate-rtl:
	$(call fourstate_run,rtl,$(FOURSTATE_RTL) $(FOURSTATE_BENCH) $(FOURSTATE_MODELS))

fourstate-netlist:
	$(call fourstate_run,netlist,$(VERIFY_ROOT)/rtl/fsc_chip.v $(FOURSTATE_NETLIST) $(FOURSTATE_BENCH) $(FOURSTATE_MODELS))

# Show that a reset synchronizer without its clear is caught
fourstate-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fourstate-rtl \
	     FOURSTATE_BUILD=$(FOURSTATE_BUILD)/case \
	     FOURSTATE_RTL="$(filter-out %/fsc_reset_sync.v,$(FOURSTATE_RTL)) $(FOURSTATE_CASE)"; then \
	  echo "FOURSTATE CASE FAIL: the check passed $(notdir $(FOURSTATE_CASE))"; exit 1; fi
	@grep -q 'unknown control output' $(FOURSTATE_BUILD)/case/rtl.log || \
	  { echo "FOURSTATE CASE FAIL: the run failed, but not on an unknown control output"; exit 1; }
	@echo "FOURSTATE CASE PASS: the check caught the unknown outputs of $(notdir $(FOURSTATE_CASE))"
