# Humenne-FSC build

.DEFAULT_GOAL := help

include flow/core/core.mk
include flow/chip/chip.mk
include ci.mk
include tools/equiv.mk tools/fourstate.mk tools/scan_shift.mk
include tools/lane_equiv.mk
include signoff.mk
include eco/eco.mk
include fsc3/fsc3.mk
include tools/fsc3_seeds.mk
include handoff.mk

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

