# Clip reciprocal survivor of the derivative

RECIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RECIP_BUILD ?= $(RECIP_ROOT)/build/verify/recip
RECIP_SRC ?= $(RECIP_ROOT)/build/fsc3/src/rtl
RECIP_LIB ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RECIP_BUDGET ?= 1800

# Pin the run to its cores, since the threads key does not bound the workers
RECIP_THREADS ?= 2
RECIP_CPUS ?= 0-1

RECIP_SETTINGS = RECIP_SRC="$(RECIP_SRC)" RECIP_LIB="$(RECIP_LIB)" RECIP_THREADS=$(RECIP_THREADS) \
                 RECIP_CPUS=$(RECIP_CPUS) RECIP_BUDGET=$(RECIP_BUDGET)

.PHONY: fsc3-recip-equiv fsc3-recip-equiv-case

# Mutant 12 of the derivative core: bit 4013 of the table, entry 250 bit 13
fsc3-recip-equiv: fsc3-src
	@$(RECIP_SETTINGS) RECIP_ENTRY=250 RECIP_BIT=13 sh $(RECIP_ROOT)/tools/recip_equiv.sh $(RECIP_BUILD)/entry250

# Show that the same change to entry 200, which the clip step reads, is found different
fsc3-recip-equiv-case: fsc3-src
	@$(RECIP_SETTINGS) RECIP_ENTRY=200 RECIP_BIT=13 RECIP_EXPECT=1 sh $(RECIP_ROOT)/tools/recip_equiv.sh $(RECIP_BUILD)/entry200
