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
# Core of 3421.44 x 937.44 um (7128 sites by 248 rows), with the die on
# the core edge. flow/core/size.tcl derives it from the synthesized area
# with two lanes: 52% utilization over 954,338 um2 of logic (scan included)
# and 711,782 um2 of SRAM, in a chip die of 2.5:1.
export DIE_AREA = 0 0 3421.44 937.44
export CORE_AREA = 0 0 3421.44 937.44
export MAKE_TRACKS = $(CORE_FLOW_DIR)/tracks.tcl

export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(CORE_FLOW_DIR)/scan_hold.tcl
export POST_FLOORPLAN_TCL = $(CORE_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(CORE_FLOW_DIR)/rows.tcl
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

# Let repairs size a cell to any footprint
# The platform holds sizing to cells of the same footprint, which left the
# lanes' nonseparable blend stage 0.47 ns short after the clock tree.
export MATCH_CELL_FOOTPRINT = 0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The library's fanout limit of 8 holds on clock nets too, so a leaf buffer
# drives at most 8 sinks. The core is 3.4 mm long with clk entering at the
# west edge. With a buffer every 160 um the trunk took 42 levels and 2.7 ns,
# whose derated branches cost 0.15 ns of setup between neighbours, so the
# trunk is buffered every 320 um. Eight flops span about 50 um at the
# band's density, so a cluster is held to 60 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 320
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) $(CORE_CTS_TOOL_ARGS)

# Repair after the tree from the constraints read again, so that the port
# delays follow the tree, at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CORE_FLOW_DIR)/cts_repair_shift.tcl
export CORE_CTS_SDC = $(CORE_HOME)/sdc/fsc_core_func.sdc

# Repair hold of rst_n in shift mode at the chip's arrival as well
export CORE_SHIFT_REPAIR_SDC = $(CORE_FLOW_DIR)/repair_shift.sdc
export CORE_SHIFT_SDC_FILE = $(CORE_HOME)/sdc/fsc_core_shift.sdc
export SETUP_SLACK_MARGIN = 0.0

# Keep 0.1 ns of hold in hand at the SRAM inputs, which lost 0.04 ns of it
# from the tree to the extracted routes
export HOLD_SLACK_MARGIN = 0.1

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(CORE_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CORE_FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# Route in detail only on a global route without overflow whose timing is
# nearly met
export CORE_ROUTE_SETUP_FLOOR = -0.10
export CORE_ROUTE_HOLD_FLOOR = -0.02

# Decap cells break the kit's rule M1.b, so the rows are filled with plain
# fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

