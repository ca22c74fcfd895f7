# Core partition targets

CORE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(CORE_HOME)/tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
CORE_BUILD ?= $(CORE_HOME)/build/core
CORE_THREADS ?= 8
CORE_CONFIG = $(CORE_HOME)/flow/core/config.mk
CORE_RESULTS = $(CORE_BUILD)/results/ihp-sg13g2/fsc_core/base
CORE_REPORTS = $(CORE_BUILD)/reports/ihp-sg13g2/fsc_core/base
CORE_STAMPS = $(CORE_BUILD)/stamps
CORE_RTL ?= $(filter-out %/fsc_chip.v,$(sort $(wildcard $(CORE_HOME)/rtl/*.v)))
CORE_SDC ?= $(CORE_HOME)/sdc/fsc_core_func.sdc

CORE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(CORE_BUILD) FLOW_HOME=$(FLOW_HOME) \
            NUM_CORES=$(CORE_THREADS) VERILOG_FILES="$(CORE_RTL)" SDC_FILE=$(CORE_SDC) \
            $(CORE_TOOL_SETTINGS)

# Stage inputs
CORE_SYNTH_INPUTS = $(CORE_RTL) $(CORE_SDC) $(CORE_CONFIG) $(CORE_TOOL_FILES)
CORE_FLOORPLAN_INPUTS = $(CORE_CONFIG) $(CORE_TOOL_FILES) \
  $(addprefix $(CORE_HOME)/flow/core/,scan_hold.tcl scan_swap.tcl macros.tcl pdn.tcl) \
  $(wildcard $(CORE_HOME)/flow/scripts/*.tcl)
CORE_PLACE_INPUTS = $(CORE_CONFIG) $(CORE_TOOL_FILES) \
  $(addprefix $(CORE_HOME)/flow/core/,scan_stitch.tcl pins.tcl scan_enable.tcl)

# Stamp a stage with the hash of its inputs
# The stamp is rewritten only when the hash changes, so make redoes a stage
# on a change of content and never on a date alone.
define core_stamp
	@mkdir -p $(CORE_STAMPS)
	@{ echo "$(CORE_TOOL_VERSIONS)"; sha256sum $(1) | sed 's| .*/| |'; $(if $(2),cat $(2);) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "Inputs of $(basename $(notdir $@)) changed"; fi
endef

.PHONY: core-synth core-floorplan core-place core-size core-report core-pictures core-clean FORCE
FORCE:

$(CORE_STAMPS)/synth.sum: FORCE
	$(call core_stamp,$(CORE_SYNTH_INPUTS))

$(CORE_STAMPS)/floorplan.sum: $(CORE_STAMPS)/synth.sum FORCE
	$(call core_stamp,$(CORE_FLOORPLAN_INPUTS),$(CORE_STAMPS)/synth.sum)

$(CORE_STAMPS)/place.sum: $(CORE_STAMPS)/floorplan.sum FORCE
	$(call core_stamp,$(CORE_PLACE_INPUTS),$(CORE_STAMPS)/floorplan.sum)

# Synthesize and read the netlist into a database
$(CORE_RESULTS)/1_synth.odb: $(CORE_STAMPS)/synth.sum
	@echo "Core synthesis"
	rm -f $(CORE_RESULTS)/1_*
	$(CORE_FLOW) run $(CORE_SYNTH_SETTINGS)
	$(CORE_FLOW) do-1_synth

# Build the floorplan from the saved synthesis database
$(CORE_RESULTS)/2_floorplan.odb: $(CORE_STAMPS)/floorplan.sum | $(CORE_RESULTS)/1_synth.odb
	@echo "Core floorplan"
	rm -f $(CORE_RESULTS)/2_*
	$(CORE_FLOW) do-floorplan
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_HOME)/flow/core/write_def.tcl RUN_LOG_NAME_STEM=2_write_def CORE_STAGE=2_floorplan

# Place from the saved floorplan database
$(CORE_RESULTS)/3_place.odb: $(CORE_STAMPS)/place.sum | $(CORE_RESULTS)/2_floorplan.odb
	@echo "Core placement"
	rm -f $(CORE_RESULTS)/3_*
	$(CORE_FLOW) do-place
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_HOME)/flow/core/write_def.tcl RUN_LOG_NAME_STEM=3_write_def CORE_STAGE=3_place

core-synth: $(CORE_RESULTS)/1_synth.odb
core-floorplan: $(CORE_RESULTS)/2_floorplan.odb
core-place: $(CORE_RESULTS)/3_place.odb

# Derive the core size from the synthesized area
core-size: $(CORE_RESULTS)/1_synth.odb
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_HOME)/flow/core/size.tcl RUN_LOG_NAME_STEM=1_size

# Report the placed design at the slow corner
core-report: $(CORE_RESULTS)/3_place.odb
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_HOME)/flow/core/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Draw the floorplan and placement from the DEF files
core-pictures: $(CORE_RESULTS)/3_place.odb
	for stage in 2_floorplan 3_place; do \
	  $(CORE_FLOW) run OPENROAD_EXE=openroad RUN_SCRIPT=$(CORE_HOME)/flow/core/pictures.tcl \
	    RUN_LOG_NAME_STEM=$${stage}_picture CORE_STAGE=$$stage || exit 1; \
	done

core-clean:
	rm -rf $(CORE_BUILD)/results $(CORE_BUILD)/logs $(CORE_BUILD)/reports $(CORE_BUILD)/objects $(CORE_STAMPS)
