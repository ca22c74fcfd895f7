# Continuous integration

CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CI_THREADS ?= 4
CI_CORE_RESULTS ?= $(or $(CORE_RESULTS),build/core/results/ihp-sg13g2/fsc_core/base)
CI_CORE_DEF ?= $(CI_CORE_RESULTS)/3_place.def
CI_CHIP_NETLIST ?= $(or $(CHIP_NETLIST_SOURCE),build/chip/synth/fsc_chip.v)
CI_EQUIV_TARGET ?= core-equiv
CI_FLOORPLAN_CASE = tests/cases/floorplan_flipped_macro.def.gz
CI_FLOORPLAN_CASE_CONFIG = tests/cases/floorplan_flipped_macro.config.mk

# Each step runs on its own; a step that needs an earlier one's output fails
# when that output is missing, so a failed flow is never run twice.
CI_STEPS = ci-core-function ci-chip-function ci-eco-function ci-floorplan-case ci-core-place ci-floorplan ci-fourstate \
           ci-core-equiv ci-scan-shift ci-core-early ci-chip-synth ci-chip-early

.PHONY: ci $(CI_STEPS)

# Run every step and fail at the end if any failed
ci:
	@failed=""; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) -f $(CI_MAKEFILE) --no-print-directory $$step; then \
	    echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "=== $$step FAILED after $$(( $$(date +%s) - start )) s"; failed="$$failed $$step"; \
	  fi; \
	done; \
	echo "=== CI took $$(( $$(date +%s) - begin )) s"; \
	if [ -n "$$failed" ]; then echo "CI FAILED:$$failed"; exit 1; fi; \
	echo "CI PASSED"

# Check the lock, the design files and the bench at both levels
# Mutants and coverage run once, at the core, since both levels share the bench.
ci-core-function:
	signoff run signoff/fsc_core.toml --only lock,design,bench,mutants,coverage

ci-chip-function:
	signoff run signoff/fsc_chip.toml --only lock,design,bench

# Run the bench on the RTL with the late change, its cache_invalidate run included
ci-eco-function:
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory eco-src
	signoff run signoff/fsc_core_eco.toml --only design,bench

# Show that the floorplan check catches a flipped macro
ci-floorplan-case:
	@mkdir -p build/ci
	@if python3 scripts/check_floorplan.py $(CI_FLOORPLAN_CASE) --config $(CI_FLOORPLAN_CASE_CONFIG) > build/ci/floorplan_case.log 2>&1; then \
	  cat build/ci/floorplan_case.log; echo "the floorplan check passed a flipped macro"; exit 1; fi
	@grep "FAIL  orientation/u_cache_ram" build/ci/floorplan_case.log
	@grep -c "^FAIL" build/ci/floorplan_case.log | grep -qx 1 || { cat build/ci/floorplan_case.log; echo "the case failed on more than the flipped macro"; exit 1; }
	@echo "The floorplan check failed on the flipped macro alone, as it should"

# Show that no control output is unknown after reset
ci-fourstate:
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory fourstate

# Shift through every scan chain of the placed netlist
ci-scan-shift:
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory scan-shift

# Run the core flow through placement
ci-core-place:
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory core-place CORE_THREADS=$(CI_THREADS)

# Hold the placed core to the floorplan and scan targets
ci-floorplan:
	python3 scripts/check_floorplan.py $(CI_CORE_DEF) --config flow/core/config.mk

# Prove the placed netlist equal to the RTL
ci-core-equiv:
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory $(CI_EQUIV_TARGET)

# Check the core's constraints and taps on its placed DEF
ci-core-early:
	signoff run signoff/fsc_core.toml --early $(CI_CORE_DEF)

# Build the chip's netlist around the core
ci-chip-synth:
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory $(abspath $(CI_CHIP_NETLIST))

# Check the chip's constraints on its synthesized netlist
ci-chip-early:
	signoff run signoff/fsc_chip.toml --early $(CI_CHIP_NETLIST)
