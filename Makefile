# Humenne-FSC build

.DEFAULT_GOAL := help

include flow/core/core.mk
include flow/chip/chip.mk
include ci.mk
include tools/equiv.mk tools/fourstate.mk tools/scan_shift.mk
include tools/lane_equiv.mk tools/recip_equiv.mk
include signoff.mk
include eco/eco.mk
include fsc3/fsc3.mk fsc3/fill_drc.mk
include tools/fsc3_seeds.mk
include handoff.mk releases.mk fill_parasitics.mk antenna_strict.mk kit_decks.mk

.PHONY: help

help:
	@echo "make ci              checks that run on every landing"
	@echo "make core-place      core partition through detailed placement"
	@echo "make chip-place      chip with pads and the core placed"

# Draw the layout pictures under runs/ from the final GDS of each level
PYTHON_EXE ?= /opt/eda/bin/python
LAYER_COLOURS = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/layout_picture.py build/chip/fsc_chip.gds runs/fsc_chip.png --width 900 --layers $(LAYER_COLOURS)
	$(PYTHON_EXE) scripts/layout_picture.py $(CORE_RESULTS)/6_final.gds runs/fsc_core.png --width 1200 --layers $(LAYER_COLOURS)

# Draw the derivative's layout pictures from its final GDS
.PHONY: fsc3-pictures
fsc3-pictures:
	$(PYTHON_EXE) scripts/layout_picture.py build/fsc3_chip/fsc_chip.gds runs/fsc3_chip.png --width 900 --layers $(LAYER_COLOURS)
	$(PYTHON_EXE) scripts/layout_picture.py $(FSC3_CORE_RESULTS)/6_final.gds runs/fsc3_core.png --width 1200 --layers $(LAYER_COLOURS)

# Time the derivative's broadcast paths on its sign-off parasitics
# The layout, parasitics and constraints are those of the last whole run of
# fsc3_core, timed at the slow corner in functional mode.
BROADCAST_RUN ?= build/signoff/fsc3_core
BROADCAST_OUT ?= build/own/broadcast_paths
BROADCAST_ROWS ?= scripts/broadcast_paths_fsc3.txt
BROADCAST_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                   RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
BROADCAST_SRAM = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram
BROADCAST_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
BROADCAST_INPUTS = \
  BROADCAST_LEFS="$(BROADCAST_PLATFORM)/lef/sg13g2_tech.lef $(BROADCAST_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(BROADCAST_MACROS),$(BROADCAST_SRAM)/lef/$(macro).lef)" \
  BROADCAST_LIBS="$(BROADCAST_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(BROADCAST_MACROS),$(BROADCAST_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)" \
  BROADCAST_DEF=$(FSC3_CORE_RESULTS)/6_final.def \
  BROADCAST_SPEF=$(BROADCAST_RUN)/parasitics/slow_1p08V_125C.spef \
  BROADCAST_SDC=sdc/fsc_core_func.sdc

.PHONY: fsc3-broadcast-paths fsc3-broadcast-paths-cases
fsc3-broadcast-paths:
	@mkdir -p $(BROADCAST_OUT)
	{ $(BROADCAST_INPUTS) BROADCAST_ROWS=$(BROADCAST_ROWS) BROADCAST_OUT=$(BROADCAST_OUT) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/broadcast_paths.tcl; \
	  echo $$? > $(BROADCAST_OUT)/status; } 2>&1 | tee $(BROADCAST_OUT)/broadcast_paths.log; \
	exit $$(cat $(BROADCAST_OUT)/status)

# Show that the script fails on a unit that the layout lacks and on two
# units with no path between them
fsc3-broadcast-paths-cases:
	$(call own_case,broadcast_paths_missing_lane,\
	  env $(BROADCAST_INPUTS) BROADCAST_ROWS=tests/cases/broadcast_paths_missing_lane.txt \
	    BROADCAST_OUT=$(OWN_CASES)/broadcast_paths_missing_lane \
	    openroad -no_init -no_splash -threads 1 -exit scripts/broadcast_paths.tcl,\
	  broadcast_paths: FAIL broadcast registers to lane 3: nothing in the layout matches gen_lane[3].u_lane.p0_*/D)
	$(call own_case,broadcast_paths_no_path,\
	  env $(BROADCAST_INPUTS) BROADCAST_ROWS=tests/cases/broadcast_paths_no_path.txt \
	    BROADCAST_OUT=$(OWN_CASES)/broadcast_paths_no_path \
	    openroad -no_init -no_splash -threads 1 -exit scripts/broadcast_paths.tcl,\
	  broadcast_paths: FAIL lane 2 to lane 0 inputs: no timed path from its starts to its ends)
	@echo "BROADCAST PATH CASES PASSED"

# Draw each core's final placement coloured by unit
UNIT_PICTURE_LEFS = $(BROADCAST_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(BROADCAST_MACROS),$(BROADCAST_SRAM)/lef/$(macro).lef)

.PHONY: unit-pictures
unit-pictures:
	$(PYTHON_EXE) scripts/unit_picture.py $(CORE_RESULTS)/6_final.def runs/fsc_core_units.png \
	  $(addprefix --lef ,$(UNIT_PICTURE_LEFS)) --title "fsc_core, release 1.2, final layout"
	$(PYTHON_EXE) scripts/unit_picture.py $(FSC3_CORE_RESULTS)/6_final.def runs/fsc3_core_units.png \
	  $(addprefix --lef ,$(UNIT_PICTURE_LEFS)) --title "fsc3_core, release 2.1, final layout"
