# Lane equivalence against a patched lane

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANE_BUILD ?= $(LANE_ROOT)/build/verify/lane
LANE_RTL = rtl/fsc_lane.v rtl/fsc_lane_reciprocal.v rtl/fsc_lane_soft_light.v
LANE_LIB ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LANE_BUDGET ?= 900

# Pin the run to its cores
# eqcheck's threads key does not bound its workers: at threads 3 the lane's
# proof kept six to nine cores busy.
LANE_THREADS ?= 4
LANE_CPUS ?= 0-3

# The chip's surviving SetSat bound mutant, and a wrong bound that must be found different
LANE_PATCH ?= $(LANE_ROOT)/tests/cases/lane_setsat_high_bound.patch
LANE_CASE = $(LANE_ROOT)/tests/cases/lane_setsat_high_bound_wrong.patch

LANE_SETTINGS = LANE_RTL="$(LANE_RTL)" LANE_LIB="$(LANE_LIB)" LANE_THREADS=$(LANE_THREADS) LANE_CPUS=$(LANE_CPUS) \
                LANE_BUDGET=$(LANE_BUDGET)

.PHONY: lane-equiv lane-equiv-case

lane-equiv:
	@$(LANE_SETTINGS) LANE_PATCH=$(LANE_PATCH) sh $(LANE_ROOT)/tools/lane_equiv.sh $(LANE_BUILD)/setsat

# Show that a bound moved by half its range is found different
lane-equiv-case:
	@$(LANE_SETTINGS) LANE_PATCH=$(LANE_CASE) LANE_EXPECT=1 sh $(LANE_ROOT)/tools/lane_equiv.sh $(LANE_BUILD)/setsat_case
