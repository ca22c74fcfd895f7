# Chip floorplan and placement

CHIP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHIP_ROOT := $(abspath $(CHIP_FLOW_DIR)/../..)
CHIP_BUILD ?= $(CHIP_ROOT)/build/chip
CHIP_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# Sources of the chip
CHIP_RTL ?= $(CHIP_ROOT)/rtl/fsc_chip.v
CHIP_SDC_SOURCE ?= $(CHIP_ROOT)/sdc/fsc_chip_func.sdc
CHIP_PAD_ORDER_SOURCE ?= $(CHIP_FLOW_DIR)/pad_order.txt
CHIP_CORE_DIR ?= $(CHIP_ROOT)/build/core/results/ihp-sg13g2/fsc_core/base
CHIP_CORE_LEF_SOURCE ?= $(CHIP_CORE_DIR)/fsc_core.lef
CHIP_CORE_LIB_DIR ?= $(CHIP_CORE_DIR)

# The chip holds only pads and the core, so its RTL serves as the netlist.
# Point CHIP_NETLIST_SOURCE at $(CHIP_BUILD)/synth/fsc_chip.v once the chip
# level holds logic of its own.
CHIP_NETLIST_SOURCE ?= $(CHIP_RTL)

include $(CHIP_ROOT)/tools/chip.mk

CHIP_INPUTS := $(CHIP_BUILD)/inputs
CHIP_WORK := $(CHIP_BUILD)/flow
CHIP_RESULTS := $(CHIP_WORK)/results/ihp-sg13g2/fsc_chip/base
CHIP_SCRIPTS := pad_order.tcl die_size.tcl tracks.tcl pad_ring.tcl core_place.tcl rows.tcl \
                pdn.tcl pad_joints.tcl write_def.tcl picture.tcl

CHIP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHIP_INPUTS)/config.mk CHIP_INPUTS=$(CHIP_INPUTS) \
  WORK_HOME=$(CHIP_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CHIP_THREADS) \
  OPENROAD_EXE=$(CHIP_PNR_EXE)

.PHONY: chip-floorplan chip-place chip-clean chip-force
chip-force:

# Copy each input into the build folder only when its content changes, so
# that a stage is redone on new content and never on a new time stamp alone.
define chip_input
$(CHIP_INPUTS)/$(1): $(2) chip-force
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "Chip: missing input $(2)"; exit 1; }
	@cmp -s $(2) $$@ || { cp $(2) $$@; echo "Chip: new $(1)"; }
endef

$(eval $(call chip_input,fsc_chip.v,$(CHIP_NETLIST_SOURCE)))
$(eval $(call chip_input,fsc_chip.sdc,$(CHIP_SDC_SOURCE)))
$(eval $(call chip_input,pad_order.txt,$(CHIP_PAD_ORDER_SOURCE)))
$(eval $(call chip_input,fsc_core.lef,$(CHIP_CORE_LEF_SOURCE)))
$(eval $(call chip_input,config.mk,$(CHIP_FLOW_DIR)/config.mk))
$(foreach script,$(CHIP_SCRIPTS),$(eval $(call chip_input,$(script),$(CHIP_FLOW_DIR)/$(script))))
$(foreach corner,slow fast typ,\
  $(if $(wildcard $(CHIP_CORE_LIB_DIR)/fsc_core_$(corner).lib),\
    $(eval $(call chip_input,fsc_core_$(corner).lib,$(CHIP_CORE_LIB_DIR)/fsc_core_$(corner).lib))))
CHIP_CORE_LIBS = $(foreach corner,slow fast typ,\
  $(if $(wildcard $(CHIP_CORE_LIB_DIR)/fsc_core_$(corner).lib),$(CHIP_INPUTS)/fsc_core_$(corner).lib))

# Derive the die from the core's outline and the pad count. The report is
# rewritten on every run, die.mk only when its content changes.
$(CHIP_BUILD)/die_size.txt: $(CHIP_INPUTS)/die_size.tcl $(CHIP_INPUTS)/pad_order.tcl \
                            $(CHIP_INPUTS)/fsc_core.lef $(CHIP_INPUTS)/pad_order.txt
	tclsh $(CHIP_INPUTS)/die_size.tcl $(CHIP_INPUTS)/fsc_core.lef $(CHIP_INPUTS)/pad_order.txt \
	  $(CHIP_INPUTS)/die.mk.new > $@.new
	@cat $@.new && mv $@.new $@
	@cmp -s $(CHIP_INPUTS)/die.mk.new $(CHIP_INPUTS)/die.mk && rm $(CHIP_INPUTS)/die.mk.new \
	  || mv $(CHIP_INPUTS)/die.mk.new $(CHIP_INPUTS)/die.mk
$(CHIP_INPUTS)/die.mk: $(CHIP_BUILD)/die_size.txt
	@test -f $@

# Netlist and constraints
$(CHIP_RESULTS)/1_2_yosys.v: $(CHIP_INPUTS)/fsc_chip.v
	@mkdir -p $(@D)
	cp $< $@
$(CHIP_RESULTS)/1_2_yosys.sdc: $(CHIP_INPUTS)/fsc_chip.sdc
	@mkdir -p $(@D)
	cp $< $@

CHIP_COMMON = $(CHIP_INPUTS)/config.mk $(CHIP_INPUTS)/die.mk $(CHIP_INPUTS)/fsc_core.lef $(CHIP_CORE_LIBS)

# Run one step of the flow on new content; each step saves its database
define chip_step
$(CHIP_RESULTS)/$(1).odb: $(2) $(CHIP_COMMON)
	@echo "Chip: step $(1)"
	@rm -f $$@
	$$(CHIP_ORFS) $(3)
endef

$(eval $(call chip_step,1_synth,$(CHIP_RESULTS)/1_2_yosys.v $(CHIP_RESULTS)/1_2_yosys.sdc,do-1_synth))
$(eval $(call chip_step,2_1_floorplan,$(CHIP_RESULTS)/1_synth.odb $(CHIP_INPUTS)/pad_ring.tcl \
  $(CHIP_INPUTS)/pad_order.tcl $(CHIP_INPUTS)/pad_order.txt $(CHIP_INPUTS)/tracks.tcl,do-2_1_floorplan))
$(eval $(call chip_step,2_2_floorplan_macro,$(CHIP_RESULTS)/2_1_floorplan.odb \
  $(CHIP_INPUTS)/core_place.tcl,do-2_2_floorplan_macro))
$(eval $(call chip_step,2_3_floorplan_tapcell,$(CHIP_RESULTS)/2_2_floorplan_macro.odb \
  $(CHIP_INPUTS)/rows.tcl,do-2_3_floorplan_tapcell))
$(eval $(call chip_step,2_4_floorplan_pdn,$(CHIP_RESULTS)/2_3_floorplan_tapcell.odb \
  $(CHIP_INPUTS)/pdn.tcl $(CHIP_INPUTS)/pad_joints.tcl,do-2_4_floorplan_pdn))
$(eval $(call chip_step,2_floorplan,$(CHIP_RESULTS)/2_4_floorplan_pdn.odb,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call chip_step,3_1_place_gp_skip_io,$(CHIP_RESULTS)/2_floorplan.odb,do-3_1_place_gp_skip_io))
$(eval $(call chip_step,3_2_place_iop,$(CHIP_RESULTS)/3_1_place_gp_skip_io.odb,do-3_2_place_iop))
$(eval $(call chip_step,3_3_place_gp,$(CHIP_RESULTS)/3_2_place_iop.odb,do-3_3_place_gp))
$(eval $(call chip_step,3_4_place_resized,$(CHIP_RESULTS)/3_3_place_gp.odb,do-3_4_place_resized))
$(eval $(call chip_step,3_5_place_dp,$(CHIP_RESULTS)/3_4_place_resized.odb,do-3_5_place_dp))
$(eval $(call chip_step,3_place,$(CHIP_RESULTS)/3_5_place_dp.odb,do-3_place do-3_place.sdc))

# DEF and picture of a stage
CHIP_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(CHIP_INPUTS)/fsc_core.lef
CHIP_VIEW_EXE ?= openroad

$(CHIP_BUILD)/fsc_chip_%.def: $(CHIP_RESULTS)/%.odb $(CHIP_INPUTS)/write_def.tcl
	CHIP_STAGE_ODB=$< CHIP_STAGE_DEF=$@ $(CHIP_PNR_EXE) -no_init -exit $(CHIP_INPUTS)/write_def.tcl \
	  > $(CHIP_BUILD)/write_def_$*.log 2>&1 || { tail -20 $(CHIP_BUILD)/write_def_$*.log; exit 1; }

$(CHIP_BUILD)/fsc_chip_%.png: $(CHIP_BUILD)/fsc_chip_%.def $(CHIP_INPUTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen CHIP_PICTURE_LEFS="$(CHIP_PICTURE_LEFS)" CHIP_PICTURE_DEF=$< CHIP_PICTURE=$@ \
	  $(CHIP_VIEW_EXE) -no_init -no_splash -exit $(CHIP_INPUTS)/picture.tcl \
	  > $(CHIP_BUILD)/picture_$*.log 2>&1 || { tail -20 $(CHIP_BUILD)/picture_$*.log; exit 1; }

chip-floorplan: $(CHIP_RESULTS)/2_floorplan.odb $(CHIP_BUILD)/fsc_chip_2_floorplan.def \
                $(CHIP_BUILD)/fsc_chip_2_floorplan.png

chip-place: $(CHIP_RESULTS)/3_place.odb $(CHIP_BUILD)/fsc_chip_3_place.def \
            $(CHIP_BUILD)/fsc_chip_3_place.png

chip-clean:
	rm -rf $(CHIP_INPUTS) $(CHIP_WORK) $(CHIP_BUILD)/fsc_chip_*.def $(CHIP_BUILD)/fsc_chip_*.png
