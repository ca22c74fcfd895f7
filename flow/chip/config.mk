# fsc_chip flow settings

export DESIGN_NAME = fsc_chip
export DESIGN_NICKNAME = fsc_chip
export PLATFORM = ihp-sg13g2

CHIP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHIP_INPUTS ?= $(abspath $(CHIP_FLOW_DIR)/../../build/chip/inputs)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(CHIP_INPUTS)/fsc_chip.v
export SDC_FILE = $(CHIP_INPUTS)/fsc_chip.sdc

# Pad cells from the kit, bond pads from the platform, core abstract
IO_LIBRARY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(IO_LIBRARY)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(CHIP_INPUTS)/fsc_core.lef
export ADDITIONAL_SLOW_LIBS = $(IO_LIBRARY)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(wildcard $(CHIP_INPUTS)/fsc_core_slow.lib)
export ADDITIONAL_FAST_LIBS = $(IO_LIBRARY)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(wildcard $(CHIP_INPUTS)/fsc_core_fast.lib)
export ADDITIONAL_TYP_LIBS = $(IO_LIBRARY)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(wildcard $(CHIP_INPUTS)/fsc_core_typ.lib)
export ADDITIONAL_GDS = $(IO_LIBRARY)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(wildcard $(CHIP_INPUTS)/fsc_core.gds)

# Keep synthesis and repair away from the pad cells
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Floorplan: die and core area come from the die size step
include $(CHIP_INPUTS)/die.mk
export CHIP_PAD_ORDER = $(CHIP_INPUTS)/pad_order.txt
export MAKE_TRACKS = $(CHIP_INPUTS)/tracks.tcl
export FOOTPRINT_TCL = $(CHIP_INPUTS)/pad_ring.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_INPUTS)/core_place.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(CHIP_INPUTS)/rows.tcl
export PDN_TCL = $(CHIP_INPUTS)/pdn.tcl

# Place
export PLACE_DENSITY = 0.30
export SKIP_REPORT_METRICS = 1

# Route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
