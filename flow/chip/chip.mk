# Chip floorplan, placement, routing and GDS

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

# The core's layout. Until the core is hardened, point this at the stand-in
# that chip-core-standin draws from the abstract:
# CHIP_CORE_GDS_SOURCE=$(CHIP_BUILD)/standin/fsc_core_standin.gds
CHIP_CORE_GDS_SOURCE ?= $(CHIP_CORE_DIR)/6_final.gds

# The chip holds only pads and the core, so its RTL serves as the netlist.
# Point CHIP_NETLIST_SOURCE at $(CHIP_BUILD)/synth/fsc_chip.v once the chip
# level holds logic of its own.
CHIP_NETLIST_SOURCE ?= $(CHIP_RTL)

include $(CHIP_ROOT)/tools/chip.mk

CHIP_INPUTS := $(CHIP_BUILD)/inputs
CHIP_WORK := $(CHIP_BUILD)/flow
CHIP_RESULTS := $(CHIP_WORK)/results/ihp-sg13g2/fsc_chip/base
CHIP_SCRIPTS := pad_order.tcl die_size.tcl tracks.tcl pad_ring.tcl core_place.tcl rows.tcl \
                pdn.tcl pad_joints.tcl write_def.tcl picture.tcl antennas.tcl global_route.tcl \
                detail_route.tcl core_standin.py stream.py fill.py
CHIP_LOGS := $(CHIP_BUILD)/logs
CHIP_REPORTS := $(CHIP_BUILD)/reports

# Joints from the ring to the supply pads: cut pitch in um, and whether an
# east or west joint gets cuts to the ring. Release 1.0 had 2.5 um and no
# cuts to the ring, so one TopVia2 cut of a west joint carried 0.877 of the
# kit's limit; from release 1.1 the two-lane chip has the derivative's joints.
CHIP_JOINT_VIA_PITCH ?= 2.0
CHIP_JOINT_RING_VIAS ?= 1

# Bands of the core that its fill keeps free for the chip's TopMetal2
# straps, as the core's fill reads them: layer, lower and upper edge of each
# strap pair above the core's lower edge, pitch and count. The power grid
# lays its straps in them.
CHIP_STRAP_BANDS ?= $(CORE_FILL_RESERVE)

CHIP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHIP_INPUTS)/config.mk CHIP_INPUTS=$(CHIP_INPUTS) \
  WORK_HOME=$(CHIP_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CHIP_THREADS) \
  OPENROAD_EXE=$(CHIP_PNR_EXE) \
  CHIP_JOINT_VIA_PITCH=$(CHIP_JOINT_VIA_PITCH) CHIP_JOINT_RING_VIAS=$(CHIP_JOINT_RING_VIAS) \
  CHIP_STRAP_BANDS=$(CHIP_STRAP_BANDS)

.PHONY: chip-floorplan chip-place chip-route chip-gds chip-eco-gds chip-core-standin chip-clean chip-force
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
$(eval $(call chip_input,fsc_core.gds,$(CHIP_CORE_GDS_SOURCE)))
$(eval $(call chip_input,config.mk,$(CHIP_FLOW_DIR)/config.mk))
$(foreach script,$(CHIP_SCRIPTS),$(eval $(call chip_input,$(script),$(CHIP_FLOW_DIR)/$(script))))

# Write the joint settings as an input of the power grid step, so that a
# new value redoes it as new script content does
$(CHIP_INPUTS)/joints.txt: chip-force
	@mkdir -p $(@D)
	@echo "$(CHIP_JOINT_VIA_PITCH) $(CHIP_JOINT_RING_VIAS)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "Chip: new joints.txt"; }

# The same for the straps' bands
$(CHIP_INPUTS)/bands.txt: chip-force
	@mkdir -p $(@D)
	@test -n "$(CHIP_STRAP_BANDS)" || { echo "Chip: no CHIP_STRAP_BANDS"; exit 1; }
	@echo "$(CHIP_STRAP_BANDS)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "Chip: new bands.txt"; }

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
  $(CHIP_INPUTS)/pdn.tcl $(CHIP_INPUTS)/pad_joints.tcl $(CHIP_INPUTS)/joints.txt $(CHIP_INPUTS)/bands.txt,do-2_4_floorplan_pdn))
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
	  CHIP_PICTURE_AREA="$(CHIP_PICTURE_AREA)" \
	  $(CHIP_VIEW_EXE) -no_init -no_splash -exit $(CHIP_INPUTS)/picture.tcl \
	  > $(CHIP_BUILD)/picture_$*.log 2>&1 || { tail -20 $(CHIP_BUILD)/picture_$*.log; exit 1; }

# Antenna diodes, global and detailed route, each on new content only
define chip_own_step
$(CHIP_RESULTS)/$(1).odb: $(2) $(CHIP_INPUTS)/$(3)
	@echo "Chip: step $(1)"
	@mkdir -p $(CHIP_LOGS) $(CHIP_REPORTS)
	@rm -f $$@
	CHIP_IN_ODB=$$< CHIP_OUT_ODB=$$@ CHIP_REPORTS=$(CHIP_REPORTS) $(CHIP_PNR_RUN) $(CHIP_INPUTS)/$(3) \
	  > $(CHIP_LOGS)/$(1).log 2>&1 || { tail -20 $(CHIP_LOGS)/$(1).log; exit 1; }
	@grep -h "^Antennas: [0-9]\|^Global route:\|^Detailed route:" $(CHIP_LOGS)/$(1).log || true
endef

$(eval $(call chip_own_step,4_antennas,$(CHIP_RESULTS)/3_place.odb,antennas.tcl))
$(eval $(call chip_own_step,5_1_grt,$(CHIP_RESULTS)/4_antennas.odb,global_route.tcl))
$(eval $(call chip_own_step,5_2_route,$(CHIP_RESULTS)/5_1_grt.odb,detail_route.tcl))

# The DEF that sign-off reads, checked against the floorplan targets
# CHIP_CHECK_ARGS gives another design's frozen die and core floorplan.
CHIP_CHECK_ARGS ?=
CHIP_CHECK_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(CHIP_INPUTS)/fsc_core.lef
# The copy only marks a change of the script. Run the repository's own, whose default
# paths count from its place in the tree.
$(eval $(call chip_input,check_die.py,$(CHIP_ROOT)/scripts/check_die.py))
$(CHIP_BUILD)/fsc_chip_final.def: $(CHIP_BUILD)/fsc_chip_5_2_route.def $(CHIP_INPUTS)/check_die.py
	python3 $(CHIP_ROOT)/scripts/check_die.py $< $(addprefix --lef ,$(CHIP_CHECK_LEFS)) $(CHIP_CHECK_ARGS) \
	  > $(CHIP_LOGS)/check_die.log 2>&1 || { cat $(CHIP_LOGS)/check_die.log; exit 1; }
	@tail -1 $(CHIP_LOGS)/check_die.log
	cp $< $@

# Stand-in layout of the core: outline and pins only
CHIP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_LAYER_MAP = $(CHIP_PLATFORM_DIR)/sg13g2.map
$(CHIP_BUILD)/standin/fsc_core_standin.gds: $(CHIP_INPUTS)/fsc_core.lef $(CHIP_INPUTS)/core_standin.py
	@mkdir -p $(@D)
	python3 $(CHIP_INPUTS)/core_standin.py --lef $< --tech-lef $(CHIP_PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --map $(CHIP_LAYER_MAP) --output $@

# Routed chip merged with the layouts of pads, bond pads, cells and core
CHIP_GDS_WORK = $(CHIP_BUILD)/gds
CHIP_IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
CHIP_STREAM_LEFS = $(CHIP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHIP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(CHIP_IO_DIR)/lef/sg13g2_io.lef $(CHIP_PLATFORM_DIR)/lef/bondpad_70x70.lef $(CHIP_INPUTS)/fsc_core.lef
CHIP_STREAM_GDS = $(CHIP_PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(CHIP_IO_DIR)/gds/sg13g2_io.gds \
  $(CHIP_PLATFORM_DIR)/gds/bondpad_70x70.gds $(CHIP_INPUTS)/fsc_core.gds
$(CHIP_GDS_WORK)/fsc_chip_merged.gds: $(CHIP_BUILD)/fsc_chip_final.def $(CHIP_INPUTS)/stream.py $(CHIP_INPUTS)/fsc_core.gds
	@mkdir -p $(@D) $(CHIP_LOGS)
	python3 $(CHIP_INPUTS)/stream.py --def $< $(addprefix --lef ,$(CHIP_STREAM_LEFS)) \
	  $(addprefix --gds ,$(CHIP_STREAM_GDS)) --map $(CHIP_LAYER_MAP) --top fsc_chip --output $@ \
	  > $(CHIP_LOGS)/stream.log 2>&1 || { tail -20 $(CHIP_LOGS)/stream.log; exit 1; }
	@tail -1 $(CHIP_LOGS)/stream.log

# Seal ring from the kit's script, in the top cell. The script gives its
# width to the ring's vertical extent, so the die's height goes in as width.
CHIP_KLAYOUT ?= klayout
CHIP_KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_KIT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KIT_KLAYOUT) $(CHIP_KLAYOUT) -n sg13g2 -zz
$(CHIP_GDS_WORK)/fsc_chip_sealed.gds: $(CHIP_GDS_WORK)/fsc_chip_merged.gds $(CHIP_INPUTS)/die.mk
	@rm -f $@
	$(CHIP_KIT_RUN) -r $(CHIP_KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/^export DIE_AREA/ { print $$7 - $$5 }' $(CHIP_INPUTS)/die.mk) \
	  -rd height=$$(awk '/^export DIE_AREA/ { print $$6 - $$4 }' $(CHIP_INPUTS)/die.mk) \
	  -rd input=$< -rd output=$@ > $(CHIP_LOGS)/sealring.log 2>&1 || { tail -20 $(CHIP_LOGS)/sealring.log; exit 1; }
	@test -s $@ || { echo "Chip: the seal ring script wrote no layout"; exit 1; }

# Density fill in the top cell, then the kit's density deck
$(CHIP_BUILD)/fsc_chip.gds: $(CHIP_GDS_WORK)/fsc_chip_sealed.gds $(CHIP_INPUTS)/fill.py
	python3 $(CHIP_INPUTS)/fill.py --input $< --output $@ --top fsc_chip --core-cell fsc_core \
	  > $(CHIP_LOGS)/fill.log 2>&1 || { rm -f $@; tail -20 $(CHIP_LOGS)/fill.log; exit 1; }
	@grep "^Fill:" $(CHIP_LOGS)/fill.log

CHIP_DENSITY = $(CHIP_BUILD)/density
$(CHIP_DENSITY)/density.ok: $(CHIP_BUILD)/fsc_chip.gds
	@rm -rf $(CHIP_DENSITY) && mkdir -p $(CHIP_DENSITY)
	python3 $(CHIP_KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=fsc_chip --density_only \
	  --density_thr=$(CHIP_THREADS) --run_dir=$(CHIP_DENSITY) > $(CHIP_LOGS)/density.log 2>&1 \
	  || { tail -20 $(CHIP_LOGS)/density.log; exit 1; }
	@grep -h "Density %" $(CHIP_LOGS)/density.log | sed 's/.*: //'
	@test -n "$$(ls $(CHIP_DENSITY)/*.lyrdb 2>/dev/null)" || { echo "Chip: the density deck wrote no report"; exit 1; }
	@! grep -q "<item>" $(CHIP_DENSITY)/*.lyrdb || { echo "Chip: density violations in $(CHIP_DENSITY)"; exit 1; }
	@grep -q "No DRC violations" $(CHIP_LOGS)/density.log || { echo "Chip: the density deck did not pass"; exit 1; }
	@echo "Chip: density rules pass" && touch $@

# Detail of the south gap, where the host link runs from its pads to the
# core's pin channel; the whole die is too coarse to show the wires
$(CHIP_BUILD)/fsc_chip_5_2_route_south.png: $(CHIP_BUILD)/fsc_chip_5_2_route.def $(CHIP_INPUTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen CHIP_PICTURE_LEFS="$(CHIP_PICTURE_LEFS)" CHIP_PICTURE_DEF=$< CHIP_PICTURE=$@ \
	  CHIP_PICTURE_AREA="1300 300 2300 400" $(CHIP_VIEW_EXE) -no_init -no_splash -exit $(CHIP_INPUTS)/picture.tcl \
	  > $(CHIP_BUILD)/picture_5_2_route_south.log 2>&1 || { tail -20 $(CHIP_BUILD)/picture_5_2_route_south.log; exit 1; }

chip-core-standin: $(CHIP_BUILD)/standin/fsc_core_standin.gds

chip-route: $(CHIP_RESULTS)/5_2_route.odb $(CHIP_BUILD)/fsc_chip_final.def $(CHIP_BUILD)/fsc_chip_5_2_route.png \
            $(CHIP_BUILD)/fsc_chip_5_2_route_south.png

chip-gds: $(CHIP_BUILD)/fsc_chip.gds $(CHIP_DENSITY)/density.ok

# The chip around the core with the late change, in a build folder of its own
chip-eco-gds:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory chip-route chip-gds \
	  CHIP_BUILD=$(CHIP_ROOT)/build/chip_eco CHIP_CORE_DIR=$(CHIP_ROOT)/build/core/results/ihp-sg13g2/fsc_core/late_eco

chip-floorplan: $(CHIP_RESULTS)/2_floorplan.odb $(CHIP_BUILD)/fsc_chip_2_floorplan.def \
                $(CHIP_BUILD)/fsc_chip_2_floorplan.png

chip-place: $(CHIP_RESULTS)/3_place.odb $(CHIP_BUILD)/fsc_chip_3_place.def \
            $(CHIP_BUILD)/fsc_chip_3_place.png

chip-clean:
	rm -rf $(CHIP_INPUTS) $(CHIP_WORK) $(CHIP_BUILD)/fsc_chip_*.def $(CHIP_BUILD)/fsc_chip_*.png \
	  $(CHIP_LOGS) $(CHIP_REPORTS) $(CHIP_GDS_WORK) $(CHIP_DENSITY) $(CHIP_BUILD)/fsc_chip.gds
