# Strict antenna check

ANTENNA_STRICT = python3 scripts/antenna_strict.py
ANTENNA_STRICT_OUT = build/antenna_strict
ANTENNA_STRICT_THREADS ?= 1
ANTENNA_STRICT_TIMEOUT ?= 14400

# Cases, each a top cell of one generated GDS
ANTENNA_STRICT_CASES = tests/cases/antenna_strict/antenna_strict_cases.gds
ANTENNA_STRICT_CASE_OUT = $(ANTENNA_STRICT_OUT)/cases
ANTENNA_STRICT_EXPECT_no_diode = antenna_strict: FAIL 7 markers: Ant.b_Metal1 1, Ant.b_Metal2 1, Ant.b_Metal3 1, \
  Ant.b_Metal4 1, Ant.b_Metal5 1, Ant.b_TopMetal1 1, Ant.b_TopMetal2 1
ANTENNA_STRICT_EXPECT_driver_only = $(ANTENNA_STRICT_EXPECT_no_diode)
ANTENNA_STRICT_EXPECT_diode_above = antenna_strict: FAIL 1 marker: Ant.b_Metal1 1
ANTENNA_STRICT_EXPECT_missing_cell = antenna_strict: FAIL klayout exited with 1
ANTENNA_STRICT_EXPECT_timeout = antenna_strict: FAIL klayout not finished after 1 s

# Run one case that must fail with exactly the expected line
define antenna_strict_bad
	@mkdir -p $(ANTENNA_STRICT_CASE_OUT)
	@echo "=== antenna_strict $(1), must fail"
	@if $(ANTENNA_STRICT) $(ANTENNA_STRICT_CASES) $(2) --out $(ANTENNA_STRICT_CASE_OUT)/$(1) $(3) \
	     > $(ANTENNA_STRICT_CASE_OUT)/$(1).log 2>&1; then \
	  cat $(ANTENNA_STRICT_CASE_OUT)/$(1).log; echo "CASE FAIL: $(1) passed a bad input"; exit 1; fi
	@grep -x -F -- "$(ANTENNA_STRICT_EXPECT_$(1))" $(ANTENNA_STRICT_CASE_OUT)/$(1).log || \
	  { cat $(ANTENNA_STRICT_CASE_OUT)/$(1).log; echo "CASE FAIL: $(1) failed, but not as expected"; exit 1; }
	@test $$(grep -c ' FAIL ' $(ANTENNA_STRICT_CASE_OUT)/$(1).log) -eq 1 || \
	  { cat $(ANTENNA_STRICT_CASE_OUT)/$(1).log; echo "CASE FAIL: $(1) failed more than once"; exit 1; }
	@echo "CASE PASS: $(1) failed as expected"
endef

# Run one case that must pass
define antenna_strict_good
	@mkdir -p $(ANTENNA_STRICT_CASE_OUT)
	@echo "=== antenna_strict $(1), must pass"
	@$(ANTENNA_STRICT) $(ANTENNA_STRICT_CASES) $(1) --out $(ANTENNA_STRICT_CASE_OUT)/$(1) \
	  > $(ANTENNA_STRICT_CASE_OUT)/$(1).log 2>&1 || \
	  { cat $(ANTENNA_STRICT_CASE_OUT)/$(1).log; echo "CASE FAIL: $(1) failed a good input"; exit 1; }
	@grep -x 'antenna_strict: PASS' $(ANTENNA_STRICT_CASE_OUT)/$(1).log
	@echo "CASE PASS: $(1) passed"
endef

antenna-strict-case:
	$(call antenna_strict_bad,no_diode,no_diode)
	$(call antenna_strict_bad,driver_only,driver_only)
	$(call antenna_strict_bad,diode_above,diode_above)
	$(call antenna_strict_bad,missing_cell,missing_cell)
	$(call antenna_strict_bad,timeout,no_diode,--timeout 1)
	$(call antenna_strict_good,real_diode)
	$(call antenna_strict_good,small_plate)

# Chips of releases 1.2 and 2.1
# Each run reads the whole chip with the core's layout in one klayout
# process. Run both with make -j2.
define antenna_strict_chip
	@mkdir -p $(ANTENNA_STRICT_OUT)
	@echo "=== antenna_strict $(1), started $$(date -u '+%Y-%m-%d %H:%M UTC')"
	@{ $(ANTENNA_STRICT) $(2) fsc_chip --out $(ANTENNA_STRICT_OUT)/$(1) --threads $(ANTENNA_STRICT_THREADS) \
	     --timeout $(ANTENNA_STRICT_TIMEOUT) 2>&1; echo $$? > $(ANTENNA_STRICT_OUT)/$(1).status; } \
	  | tee $(ANTENNA_STRICT_OUT)/$(1).log
	@echo "=== antenna_strict $(1), ended $$(date -u '+%Y-%m-%d %H:%M UTC')"
	@exit $$(cat $(ANTENNA_STRICT_OUT)/$(1).status)
endef

antenna-strict-chip:
	$(call antenna_strict_chip,chip,build/chip/fsc_chip.gds)

antenna-strict-fsc3-chip:
	$(call antenna_strict_chip,fsc3_chip,build/fsc3_chip/fsc_chip.gds)

antenna-strict-chips: antenna-strict-chip antenna-strict-fsc3-chip

# Name the nets of the chips' markers
ANTENNA_NETS = python3 scripts/antenna_nets.py
ANTENNA_CORE12 ?= build/core/results/ihp-sg13g2/fsc_core/base
ANTENNA_CORE21 ?= build/fsc3_core/results/ihp-sg13g2/fsc_core/eco

antenna-strict-nets:
	$(ANTENNA_NETS) $(ANTENNA_STRICT_OUT)/chip/fsc_chip.lyrdb --chip-def build/chip/fsc_chip_final.def \
	  --core-def $(ANTENNA_CORE12)/6_final.def --lef $(ANTENNA_CORE12)/fsc_core.lef \
	  --csv $(ANTENNA_STRICT_OUT)/chip_nets.csv
	$(ANTENNA_NETS) $(ANTENNA_STRICT_OUT)/fsc3_chip/fsc_chip.lyrdb --chip-def build/fsc3_chip/fsc_chip_final.def \
	  --core-def $(ANTENNA_CORE21)/6_final.def --lef $(ANTENNA_CORE21)/fsc_core.lef \
	  --csv $(ANTENNA_STRICT_OUT)/fsc3_chip_nets.csv

.PHONY: antenna-strict-case antenna-strict-chip antenna-strict-fsc3-chip antenna-strict-chips antenna-strict-nets
