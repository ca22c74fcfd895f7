# Core equivalence with the RTL

EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIV_BUILD ?= $(EQUIV_ROOT)/build/verify
EQUIV_RESULTS ?= $(or $(CORE_RESULTS),$(EQUIV_ROOT)/build/core/results/ihp-sg13g2/fsc_core/base)

# The last netlist of the flow and the stages of the synthesis that built it
EQUIV_DB ?= $(EQUIV_RESULTS)/3_place.odb
EQUIV_STAGES ?= $(EQUIV_RESULTS)/synth_stages
EQUIV_RTL ?= $(filter-out %/fsc_chip.v,$(sort $(wildcard $(EQUIV_ROOT)/rtl/*.v)))

# Libraries, the standard cells first since they set the units
EQUIV_PLATFORM_LIB ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib
EQUIV_SRAM_LIB ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIV_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
EQUIV_LIBS ?= $(EQUIV_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach sram,$(EQUIV_SRAMS),$(EQUIV_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)

# The proof must end well inside the five minutes that CI gives the step
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 240
EQUIV_PNR ?= $(or $(CORE_PNR_EXE),laypnr)
EQUIV_CASE = $(EQUIV_ROOT)/tests/cases/equiv_host_ready_stuck.txt

EQUIV_SETTINGS = EQUIV_DB="$(EQUIV_DB)" EQUIV_STAGES="$(EQUIV_STAGES)" EQUIV_RTL="$(EQUIV_RTL)" \
                 EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
                 EQUIV_PNR="$(EQUIV_PNR)"

.PHONY: core-equiv core-equiv-case

core-equiv:
	@$(EQUIV_SETTINGS) sh $(EQUIV_ROOT)/tools/equiv.sh $(EQUIV_BUILD)/equiv

# Show that a netlist with host_ready stuck high is found different
core-equiv-case:
	@$(EQUIV_SETTINGS) EQUIV_EDITS=$(EQUIV_CASE) EQUIV_EXPECT=1 \
	  sh $(EQUIV_ROOT)/tools/equiv.sh $(EQUIV_BUILD)/equiv_case
