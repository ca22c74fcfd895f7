# Core partition settings

export DESIGN_NAME = fsc_core
export DESIGN_NICKNAME = fsc_core
export PLATFORM = ihp-sg13g2

CORE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
CORE_HOME := $(abspath $(CORE_FLOW_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# ---------------------------------------------------------------------------
# Design and corners
# ---------------------------------------------------------------------------
# The netlist comes from the synthesis step of flow/core/core.mk, which
# writes it where the flow expects its own synthesis result.
export VERILOG_FILES ?= $(filter-out %/fsc_chip.v,$(sort $(wildcard $(CORE_HOME)/rtl/*.v)))
export SDC_FILE ?= $(CORE_HOME)/sdc/fsc_core_func.sdc

# Read every SRAM view from the kit, since the platform lacks the 256x32 ones
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS = slow fast

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Core of 3741.60 x 1065.96 um (7795 sites by 282 rows), with the die on
# the core edge. flow/core/size.tcl derives it from the synthesized area:
# 52% utilization over 1,359,514 um2 of logic (scan included) and
# 711,782 um2 of SRAM, in a chip die of 2.5:1.
export DIE_AREA = 0 0 3741.60 1065.96
export CORE_AREA = 0 0 3741.60 1065.96

export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(CORE_FLOW_DIR)/scan_hold.tcl
export POST_FLOORPLAN_TCL = $(CORE_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CORE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(CORE_FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------------------
# Place
# ---------------------------------------------------------------------------
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CORE_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(CORE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_GLOBAL_PLACE_TCL = $(CORE_FLOW_DIR)/scan_enable.tcl

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
export MAX_ROUTING_LAYER = Metal5
