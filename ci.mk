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
           ci-core-equiv ci-scan-shift ci-core-early ci-chip-synth ci-chip-early \
           ci-fsc3-function ci-fsc3-chip-function ci-fsc3-place ci-fsc3-floorplan ci-fsc3-scan-shift ci-own-cases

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

# The three-lane derivative: its sources, the lock, the design files, the
# bench with the derivative's patch, mutants and coverage on its RTL
ci-fsc3-function:
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory fsc3-src
	signoff run signoff/fsc3_core.toml --only lock,design,bench,mutants,coverage

ci-fsc3-chip-function:
	signoff run signoff/fsc3_chip.toml --only design,bench

# Run the derivative's core flow through placement and hold it to its
# floorplan, scan chains and spare flops
ci-fsc3-place:
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory fsc3-core-place CORE_THREADS=$(CI_THREADS)

ci-fsc3-floorplan:
	python3 scripts/check_floorplan.py build/fsc3_core/results/ihp-sg13g2/fsc_core/base/3_place.def \
	  --config flow/fsc3/config.mk

# Shift through every scan chain of the derivative's placed netlist, spare
# flops included
ci-fsc3-scan-shift:
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory scan-shift SCAN_BUILD=$(CURDIR)/build/verify/fsc3_scan \
	  SCAN_RESULTS=$(CURDIR)/build/fsc3_core/results/ihp-sg13g2/fsc_core/base \
	  SCAN_REPORTS=$(CURDIR)/build/fsc3_core/reports/ihp-sg13g2/fsc_core/base

# Show that each own check fails on its bad input
ci-own-cases:
	@mkdir -p build/ci
	@if python3 scripts/rc_rules.py tests/cases/rc_rules_no_tables.rules build/ci/rc_rules_case.rules --scale 1.11 \
	     > build/ci/rc_rules_case.log 2>&1; then \
	  cat build/ci/rc_rules_case.log; echo "the rules scaler passed a file without tables"; exit 1; fi
	@grep "rc_rules: FAIL" build/ci/rc_rules_case.log
	@echo "The rules scaler failed on a file without tables, as it should"
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory fsc3-seeds-case
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory fill-drc-case
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory filler-rules-case
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory def-sections-case
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory fill-parasitics-case
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory antenna-strict-case
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory kit-decks-case

