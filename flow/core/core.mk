# Core partition targets

CORE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(CORE_HOME)/tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
CORE_BUILD ?= $(CORE_HOME)/build/core
CORE_THREADS ?= 8
CORE_DIR = $(CORE_HOME)/flow/core
CORE_CONFIG = $(CORE_DIR)/config.mk
CORE_RESULTS = $(CORE_BUILD)/results/ihp-sg13g2/fsc_core/base
CORE_REPORTS = $(CORE_BUILD)/reports/ihp-sg13g2/fsc_core/base
CORE_LOGS = $(CORE_BUILD)/logs/ihp-sg13g2/fsc_core/base
CORE_STAMPS = $(CORE_BUILD)/stamps
CORE_RTL ?= $(filter-out %/fsc_chip.v,$(sort $(wildcard $(CORE_HOME)/rtl/*.v)))
CORE_SDC ?= $(CORE_HOME)/sdc/fsc_core_func.sdc
CORE_SHIFT_SDC ?= $(CORE_HOME)/sdc/fsc_core_shift.sdc

CORE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(CORE_BUILD) FLOW_HOME=$(FLOW_HOME) \
            NUM_CORES=$(CORE_THREADS) VERILOG_FILES="$(CORE_RTL)" SDC_FILE=$(CORE_SDC) \
            CORE_REPORTS=$(CORE_REPORTS) $(CORE_TOOL_SETTINGS)

# Time a command into the run log of the stages
CORE_TIME = $(CORE_HOME)/flow/core/stage_time.sh $(CORE_BUILD)/stage_times.txt

# Stage inputs
# Each stage hashes config.mk up to the heading of the next stage, so a
# setting of a later stage never redoes an earlier one.
CORE_SYNTH_INPUTS = $(CORE_RTL) $(CORE_SDC) $(CORE_TOOL_FILES)
CORE_FLOORPLAN_INPUTS = $(CORE_TOOL_FILES) \
  $(addprefix $(CORE_DIR)/,scan_hold.tcl scan_swap.tcl macros.tcl rows.tcl pdn.tcl tracks.tcl)
CORE_PLACE_INPUTS = $(CORE_TOOL_FILES) \
  $(addprefix $(CORE_DIR)/,scan_stitch.tcl pins.tcl scan_enable.tcl)
CORE_CTS_INPUTS = $(CORE_TOOL_FILES) $(addprefix $(CORE_DIR)/,cts_repair.tcl clock_roots.tcl timing.tcl)
CORE_GRT_INPUTS = $(CORE_TOOL_FILES) $(addprefix $(CORE_DIR)/,global_route.tcl antennas.tcl timing.tcl)
CORE_ROUTE_INPUTS = $(CORE_TOOL_FILES) $(CORE_DIR)/route_ready.tcl
CORE_FINAL_INPUTS = $(CORE_TOOL_FILES) $(CORE_SHIFT_SDC) \
  $(addprefix $(CORE_DIR)/,views.tcl report_final.tcl timing.tcl fill.py)
CORE_ECO_INPUTS = $(CORE_TOOL_FILES) $(CORE_SHIFT_SDC) \
  $(addprefix $(CORE_DIR)/,eco.tcl timing.tcl report_final.tcl views.tcl fill.py)
CORE_LATE_INPUTS = $(CORE_TOOL_FILES) $(CORE_SHIFT_SDC) \
  $(addprefix $(CORE_DIR)/,late_eco.tcl timing.tcl report_final.tcl views.tcl fill.py)

# A variant's own scripts join the inputs of the stage that runs them
CORE_FLOORPLAN_INPUTS += $(CORE_FLOORPLAN_EXTRA)
CORE_PLACE_INPUTS += $(CORE_PLACE_EXTRA)
CORE_CTS_EXTRA ?= $(addprefix $(CORE_DIR)/,cts_repair_shift.tcl repair_shift.sdc) $(CORE_SHIFT_SDC)
CORE_CTS_INPUTS += $(CORE_CTS_EXTRA)
CORE_GRT_INPUTS += $(CORE_GRT_EXTRA)
CORE_FINAL_INPUTS += $(CORE_FINAL_EXTRA)
CORE_ECO_INPUTS += $(CORE_FINAL_EXTRA)

# Write the fill and extraction settings to a file that the final stages
# hash, so that a new value redoes them as new script content does
CORE_FINAL_SETTINGS = $(CORE_STAMPS)/final_settings.txt
CORE_FINAL_INPUTS += $(CORE_FINAL_SETTINGS)
CORE_ECO_INPUTS += $(CORE_FINAL_SETTINGS)
CORE_LATE_INPUTS += $(CORE_FINAL_SETTINGS)
$(CORE_FINAL_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "fill $(CORE_FILL_RESERVE) $(CORE_FILL_ARGS) rc $(CORE_RC_SCALES)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(addprefix $(CORE_STAMPS)/,final.sum eco.sum late.sum): $(CORE_FINAL_SETTINGS)

# Stamp a stage with the hash of its inputs
# The stamp is rewritten only when the hash changes, so make redoes a stage
# on a change of content and never on a date alone. The third argument is
# the config.mk heading where the stage's settings end.
define core_stamp
	@mkdir -p $(CORE_STAMPS)
	@{ echo "$(CORE_TOOL_VERSIONS)"; sha256sum $(1) | sed 's| .*/| |'; \
	   $(if $(3),sed -n '/^# $(3)$$/q;p' $(CORE_CONFIG),cat $(CORE_CONFIG)) | sha256sum | sed 's|-$$|config.mk|'; \
	   $(if $(2),cat $(2);) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "Inputs of $(basename $(notdir $@)) changed"; fi
endef

.PHONY: core-synth core-floorplan core-place core-cts core-grt core-route core-final core-eco core-late-eco core-late-synth \
        core-size core-report core-pictures core-clean FORCE
FORCE:

$(CORE_STAMPS)/synth.sum: FORCE
	$(call core_stamp,$(CORE_SYNTH_INPUTS),,Floorplan)

$(CORE_STAMPS)/floorplan.sum: $(CORE_STAMPS)/synth.sum FORCE
	$(call core_stamp,$(CORE_FLOORPLAN_INPUTS),$(CORE_STAMPS)/synth.sum,Place)

$(CORE_STAMPS)/place.sum: $(CORE_STAMPS)/floorplan.sum FORCE
	$(call core_stamp,$(CORE_PLACE_INPUTS),$(CORE_STAMPS)/floorplan.sum,Clock tree)

$(CORE_STAMPS)/cts.sum: $(CORE_STAMPS)/place.sum FORCE
	$(call core_stamp,$(CORE_CTS_INPUTS),$(CORE_STAMPS)/place.sum,Global route)

$(CORE_STAMPS)/grt.sum: $(CORE_STAMPS)/cts.sum FORCE
	$(call core_stamp,$(CORE_GRT_INPUTS),$(CORE_STAMPS)/cts.sum,Detailed route)

$(CORE_STAMPS)/route.sum: $(CORE_STAMPS)/grt.sum FORCE
	$(call core_stamp,$(CORE_ROUTE_INPUTS),$(CORE_STAMPS)/grt.sum)

$(CORE_STAMPS)/final.sum: $(CORE_STAMPS)/route.sum FORCE
	$(call core_stamp,$(CORE_FINAL_INPUTS),$(CORE_STAMPS)/route.sum)

$(CORE_STAMPS)/eco.sum: $(CORE_STAMPS)/final.sum FORCE
	$(call core_stamp,$(CORE_ECO_INPUTS),$(CORE_STAMPS)/final.sum)

$(CORE_STAMPS)/late.sum: $(CORE_STAMPS)/final.sum FORCE
	$(call core_stamp,$(CORE_LATE_INPUTS),$(CORE_STAMPS)/final.sum)

# Synthesize and read the netlist into a database
$(CORE_RESULTS)/1_synth.odb: $(CORE_STAMPS)/synth.sum
	@echo "Core synthesis"
	rm -f $(CORE_RESULTS)/1_*
	$(CORE_TIME) synth $(CORE_FLOW) run $(CORE_SYNTH_SETTINGS)
	$(CORE_TIME) synth_odb $(CORE_FLOW) do-1_synth

# Build the floorplan from the saved synthesis database
$(CORE_RESULTS)/2_floorplan.odb: $(CORE_STAMPS)/floorplan.sum | $(CORE_RESULTS)/1_synth.odb
	@echo "Core floorplan"
	rm -f $(CORE_RESULTS)/2_*
	$(CORE_TIME) floorplan $(CORE_FLOW) do-floorplan
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/write_def.tcl RUN_LOG_NAME_STEM=2_write_def CORE_STAGE=2_floorplan

# Place from the saved floorplan database
$(CORE_RESULTS)/3_place.odb: $(CORE_STAMPS)/place.sum | $(CORE_RESULTS)/2_floorplan.odb
	@echo "Core placement"
	rm -f $(CORE_RESULTS)/3_*
	$(CORE_TIME) place $(CORE_FLOW) do-place
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/write_def.tcl RUN_LOG_NAME_STEM=3_write_def CORE_STAGE=3_place

# Build the clock trees and repair timing from the saved placement
$(CORE_RESULTS)/4_cts.odb: $(CORE_STAMPS)/cts.sum | $(CORE_RESULTS)/3_place.odb
	@echo "Core clock tree"
	rm -f $(CORE_RESULTS)/4_*
	$(CORE_TIME) cts $(CORE_FLOW) do-cts

# Route globally from the saved clock tree database
$(CORE_RESULTS)/5_1_grt.odb: $(CORE_STAMPS)/grt.sum | $(CORE_RESULTS)/4_cts.odb
	@echo "Core global route"
	rm -f $(CORE_RESULTS)/5_* $(CORE_REPORTS)/congestion*
	$(CORE_TIME) grt $(CORE_FLOW) do-grt

# Route in detail once the global route is fit for it, then fill
# CORE_ROUTE_ANYWAY=1 routes a global route that misses the thresholds.
$(CORE_RESULTS)/5_route.odb: $(CORE_STAMPS)/route.sum | $(CORE_RESULTS)/5_1_grt.odb
	@echo "Core detailed route"
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/route_ready.tcl RUN_LOG_NAME_STEM=5_route_ready \
	  CORE_ROUTE_ANYWAY=$(CORE_ROUTE_ANYWAY)
	rm -f $(CORE_RESULTS)/5_2_* $(CORE_RESULTS)/5_3_* $(CORE_RESULTS)/5_route.*
	$(CORE_TIME) route $(CORE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill the streamed layout for density, in the core's own top cell
# The fill keeps eight bands of TopMetal2 free for the chip's straps, each
# 50 um from the lower edge of one strap to the upper edge of the other, every
# 116 um from 23.76 um above the core's lower edge. The chip reads the same
# value (CHIP_STRAP_BANDS) and lays its strap pairs in these bands.
CORE_FILL_RESERVE ?= 134:23.76:73.76:116:8
# Fill options of the two-lane core (fill.py --activ, --dense, --spaced)
# Release 1.0 passed none. Its Metal2 to Metal5 strips, placed polygon by
# polygon, then came within the kit's 0.42 um fill space of one another
# (M2Fil.b to M5Fil.b of the maximal deck). From release 1.1 every such pass
# leaves out the strips that come closer, as the derivative's do. The clock
# gates took the hold multiplexers out of the gated groups, and the cells alone
# then left Activ under the kit's 35% minimum (AFil.g), so Activ is filled
# beside the macros as in the derivative.
CORE_FILL_ARGS ?= --activ --spaced Metal2 --spaced Metal3 --spaced Metal4 --spaced Metal5
define core_fill
	$(CORE_TIME) fill python3 $(CORE_DIR)/fill.py --input $(1)/6_1_merged.gds --def $(1)/6_final.def \
	  --top fsc_core --reserve $(CORE_FILL_RESERVE) $(CORE_FILL_ARGS) --cell-prefix fsc_core_ --output $(1)/6_final.gds \
	  > $(1)/6_fill.log 2>&1 || { tail -20 $(1)/6_fill.log; exit 1; }
	@grep "^Fill:" $(1)/6_fill.log
	cp $(1)/6_final.gds $(1)/fsc_core.gds
endef

# Extraction rules of each corner
# CORE_RC_SCALES lists corner:factor pairs; each corner's rules are the
# platform's with every capacitance and resistance scaled by its factor.
# Without it, one extraction serves every corner.
CORE_RC_SCALES ?=
CORE_RC_DIR = $(CORE_BUILD)/rc
CORE_RC_RULES = $(foreach pair,$(CORE_RC_SCALES),$(word 1,$(subst :, ,$(pair))) $(CORE_RC_DIR)/$(word 1,$(subst :, ,$(pair))).rules)
define core_rc_rules
	$(if $(CORE_RC_SCALES),mkdir -p $(CORE_RC_DIR))
	$(foreach pair,$(CORE_RC_SCALES),python3 $(CORE_HOME)/scripts/rc_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(CORE_RC_DIR)/$(word 1,$(subst :, ,$(pair))).rules --scale $(word 2,$(subst :, ,$(pair))) &&) true
endef

# Write the timing views of a variant, each corner in a session of its own
define core_views
	mkdir -p $(dir $(CORE_VIEWS_SDC))
	grep -v '^ *set_driving_cell' $(CORE_SDC) > $(CORE_VIEWS_SDC)
	grep -v '^ *set_driving_cell' $(CORE_SHIFT_SDC) > $(CORE_VIEWS_SHIFT_SDC)
	for corner in fast typ slow; do \
	  $(CORE_TIME) view_$$corner $(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/views.tcl FLOW_VARIANT=$(1) \
	    RUN_LOG_NAME_STEM=6_view_$$corner CORNERS=$$corner CORE_VIEW_CORNER=$$corner \
	    CORE_VIEW_NAME=fsc_core_$$corner CORE_VIEWS_SDC=$(CORE_VIEWS_SDC) || exit 1; \
	done
	for corner in fast slow; do \
	  $(CORE_TIME) view_shift_$$corner $(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/views.tcl FLOW_VARIANT=$(1) \
	    RUN_LOG_NAME_STEM=6_view_shift_$$corner CORNERS=$$corner CORE_VIEW_CORNER=$$corner \
	    CORE_VIEW_NAME=fsc_core_shift_$$corner CORE_VIEWS_SDC=$(CORE_VIEWS_SHIFT_SDC) || exit 1; \
	done
endef

# Write the final database, DEF, netlist, GDS, parasitics and hand-off views
# Each timing view is written in a session with its own corner alone.
CORE_VIEWS_SDC = $(CORE_BUILD)/views/fsc_core_views.sdc
CORE_VIEWS_SHIFT_SDC = $(CORE_BUILD)/views/fsc_core_shift_views.sdc
$(CORE_RESULTS)/fsc_core.lef: $(CORE_STAMPS)/final.sum | $(CORE_RESULTS)/5_route.odb
	@echo "Core final"
	rm -f $(CORE_RESULTS)/6_* $(CORE_RESULTS)/fsc_core*
	$(CORE_TIME) final $(CORE_FLOW) do-finish
	$(CORE_TIME) gds $(CORE_FLOW) do-gds
	$(call core_fill,$(CORE_RESULTS))
	$(call core_rc_rules)
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/report_final.tcl RUN_LOG_NAME_STEM=6_report_func \
	  CORE_REPORT_MODE=func CORE_REPORT_SDC=$(CORE_SDC) CORE_RC_RULES="$(CORE_RC_RULES)"
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/report_final.tcl RUN_LOG_NAME_STEM=6_report_shift \
	  CORE_REPORT_MODE=shift CORE_REPORT_SDC=$(CORE_SHIFT_SDC)
	$(call core_views,base)

# Repair the last violations on the routed database
CORE_ECO_RESULTS = $(CORE_BUILD)/results/ihp-sg13g2/fsc_core/eco
CORE_ECO_REPORTS = $(CORE_BUILD)/reports/ihp-sg13g2/fsc_core/eco
$(CORE_ECO_RESULTS)/fsc_core.lef: $(CORE_STAMPS)/eco.sum | $(CORE_RESULTS)/fsc_core.lef
	@echo "Core timing ECO"
	rm -rf $(CORE_ECO_RESULTS)
	mkdir -p $(CORE_ECO_RESULTS)
	$(call core_rc_rules)
	$(CORE_TIME) eco $(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  FLOW_VARIANT=eco CORE_ECO_SOURCE=$(CORE_RESULTS)/6_final.odb CORE_RC_RULES="$(CORE_RC_RULES)"
	$(CORE_TIME) eco_final $(CORE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	$(call core_fill,$(CORE_ECO_RESULTS))
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/report_final.tcl RUN_LOG_NAME_STEM=7_report_func \
	  FLOW_VARIANT=eco CORE_REPORTS=$(CORE_ECO_REPORTS) CORE_REPORT_MODE=func CORE_REPORT_SDC=$(CORE_SDC) \
	  CORE_RC_RULES="$(CORE_RC_RULES)"
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/report_final.tcl RUN_LOG_NAME_STEM=7_report_shift \
	  FLOW_VARIANT=eco CORE_REPORTS=$(CORE_ECO_REPORTS) CORE_REPORT_MODE=shift CORE_REPORT_SDC=$(CORE_SHIFT_SDC)
	$(call core_views,eco)

# Make the late change on the frozen routed database
# Its cells go beside the registers they feed, the others stay where they
# are, and only the touched nets are routed again.
CORE_LATE_RESULTS = $(CORE_BUILD)/results/ihp-sg13g2/fsc_core/late_eco
CORE_LATE_REPORTS = $(CORE_BUILD)/reports/ihp-sg13g2/fsc_core/late_eco
$(CORE_LATE_RESULTS)/fsc_core.lef: $(CORE_STAMPS)/late.sum | $(CORE_RESULTS)/fsc_core.lef
	@echo "Core late change"
	rm -rf $(CORE_LATE_RESULTS) $(CORE_LATE_REPORTS)
	mkdir -p $(CORE_LATE_RESULTS) $(CORE_LATE_REPORTS)
	$(CORE_TIME) late_eco $(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/late_eco.tcl RUN_LOG_NAME_STEM=7_late \
	  FLOW_VARIANT=late_eco CORE_ECO_SOURCE=$(CORE_RESULTS)/6_final.odb CORE_REPORTS=$(CORE_LATE_REPORTS)
	$(CORE_TIME) late_final $(CORE_FLOW) FLOW_VARIANT=late_eco do-6_report do-gds
	$(call core_fill,$(CORE_LATE_RESULTS))
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/report_final.tcl RUN_LOG_NAME_STEM=7_report_func \
	  FLOW_VARIANT=late_eco CORE_REPORTS=$(CORE_LATE_REPORTS) CORE_REPORT_MODE=func CORE_REPORT_SDC=$(CORE_SDC)
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/report_final.tcl RUN_LOG_NAME_STEM=7_report_shift \
	  FLOW_VARIANT=late_eco CORE_REPORTS=$(CORE_LATE_REPORTS) CORE_REPORT_MODE=shift CORE_REPORT_SDC=$(CORE_SHIFT_SDC)
	$(call core_views,late_eco)

core-late-eco: $(CORE_LATE_RESULTS)/fsc_core.lef

# Synthesize the patched RTL alone, for the equivalence proof of the change
CORE_LATE_SYNTH_BUILD = $(CORE_HOME)/build/core_late_synth
core-late-synth: eco-src
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory core-synth CORE_BUILD=$(CORE_LATE_SYNTH_BUILD) \
	  CORE_RTL="$$(ls $(ECO_SRC)/rtl/*.v | grep -v '/fsc_chip\.v$$' | tr '\n' ' ')"

core-synth: $(CORE_RESULTS)/1_synth.odb
core-floorplan: $(CORE_RESULTS)/2_floorplan.odb
core-place: $(CORE_RESULTS)/3_place.odb
core-cts: $(CORE_RESULTS)/4_cts.odb
core-grt: $(CORE_RESULTS)/5_1_grt.odb
core-route: $(CORE_RESULTS)/5_route.odb
core-final: $(CORE_RESULTS)/fsc_core.lef
core-eco: $(CORE_ECO_RESULTS)/fsc_core.lef

# Derive the core size from the synthesized area
core-size: $(CORE_RESULTS)/1_synth.odb
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/size.tcl RUN_LOG_NAME_STEM=1_size \
	  CORE_SIZE_REPORT=$(CORE_BUILD)/size.txt

# Report the placed design at the slow corner
core-report: $(CORE_RESULTS)/3_place.odb
	$(CORE_FLOW) run RUN_SCRIPT=$(CORE_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Draw the floorplan, placement and, once routed, the final layout from
# the DEF files
core-pictures: $(CORE_RESULTS)/3_place.odb
	for stage in 2_floorplan 3_place $(if $(wildcard $(CORE_RESULTS)/6_final.def),6_final); do \
	  $(CORE_FLOW) run OPENROAD_EXE=openroad RUN_SCRIPT=$(CORE_DIR)/pictures.tcl \
	    RUN_LOG_NAME_STEM=$${stage}_picture CORE_STAGE=$$stage || exit 1; \
	done

core-clean:
	rm -rf $(CORE_BUILD)/results $(CORE_BUILD)/logs $(CORE_BUILD)/reports $(CORE_BUILD)/objects $(CORE_STAMPS)
