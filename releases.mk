# Release 1.0 beside release 1.1

# Release 1.1 keeps release 1.0's netlists, placement and signal routing,
# and changes only the fill and the chip's supply joints.
RELEASE10_COMMIT = 1864a2f
RELEASE10_DIR ?= build/release10
RELEASE10_BUILD = $(RELEASE10_DIR)/repo/build
RELEASE10_THREADS ?= 4
RELEASE10_CORE = results/ihp-sg13g2/fsc_core

.PHONY: release10-build release11-def-compare def-sections-case

# Build release 1.0's routed cores and chips from its own commit
# The clone takes the commit from this repository, and its build folder
# lies inside RELEASE10_DIR.
release10-build:
	@test -d $(RELEASE10_DIR)/repo || git clone -q . $(RELEASE10_DIR)/repo
	cd $(RELEASE10_DIR)/repo && git checkout -q $(RELEASE10_COMMIT) && mkdir -p ../build && ln -sfn ../build build
	$(MAKE) -C $(RELEASE10_DIR)/repo --no-print-directory core-final CORE_THREADS=$(RELEASE10_THREADS)
	$(MAKE) -C $(RELEASE10_DIR)/repo --no-print-directory core-late-eco CORE_THREADS=$(RELEASE10_THREADS)
	$(MAKE) -C $(RELEASE10_DIR)/repo --no-print-directory chip-route CHIP_THREADS=$(RELEASE10_THREADS)
	$(MAKE) -C $(RELEASE10_DIR)/repo --no-print-directory chip-route CHIP_THREADS=$(RELEASE10_THREADS) \
	  CHIP_BUILD=$(abspath $(RELEASE10_BUILD))/chip_eco CHIP_CORE_DIR=$(abspath $(RELEASE10_BUILD))/core/$(RELEASE10_CORE)/late_eco

# Compare the routed DEFs of both releases
# The cores must be equal byte for byte. Each chip must keep its die, rows,
# tracks, cells, pins and signal nets; its supply nets carry the new joints.
RELEASE11_CHIP_SAME = $(addprefix --same ,DIEAREA ROW TRACKS VIAS COMPONENTS PINS NETS)
release11-def-compare:
	cmp $(RELEASE10_BUILD)/core/$(RELEASE10_CORE)/base/6_final.def build/core/$(RELEASE10_CORE)/base/6_final.def
	@echo "Frozen core: routed DEF equal to release 1.0's"
	cmp $(RELEASE10_BUILD)/core/$(RELEASE10_CORE)/late_eco/6_final.def build/core/$(RELEASE10_CORE)/late_eco/6_final.def
	@echo "Late-change core: routed DEF equal to release 1.0's"
	python3 scripts/def_sections.py $(RELEASE10_BUILD)/chip/fsc_chip_final.def build/chip/fsc_chip_final.def \
	  $(RELEASE11_CHIP_SAME)
	python3 scripts/def_sections.py $(RELEASE10_BUILD)/chip_eco/fsc_chip_final.def build/chip_eco/fsc_chip_final.def \
	  $(RELEASE11_CHIP_SAME)

# Show that the comparison fails on a moved cell
def-sections-case:
	$(call own_case,def_sections_cell_moved,\
	  python3 scripts/def_sections.py tests/cases/check_unchanged_frozen.def.gz \
	    tests/cases/check_unchanged_cell_moved.def.gz --same DIEAREA --same COMPONENTS --same PINS,\
	  def_sections: FAIL COMPONENTS differs)
