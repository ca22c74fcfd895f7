# The kit's DRC decks over each chip as a whole
#
# The sign-off command judges a chip's DRC with its core as a block of its
# own, so it does not see where the chip's shapes meet the core's, and at a
# release of over 10,000 cells it leaves the maximal deck out. These runs
# check each chip's GDS with the kit's decks, recommended rules on:
#   outside  ihp-sg13g2.drc and sg13g2_maximal.drc in windows of about 300 um
#            with 30 um of halo, all but those wholly inside the core
#   top      ihp-sg13g2.drc over the whole die on TopVia1 and the layers above
#            it, IND, Passiv, dfpad and EdgeSeal, where the chip's straps cross
#            the core's fill, and where the seal ring's rules see the whole
#            ring; only rules that read no other layer count there
#   tm2      scripts/tm2_wide_space.py, the kit's TM2.bR, which the kit's deck
#            writes as a separation of TopMetal2 from its own wide part and
#            KLayout 0.30.8 never finds between two lines of the one layer
# The windows wholly inside the core are the core's own layout, judged by the
# core's sign-off DRC and the maximal deck (runs/release12_signoff.rst).
# Any marker fails a run, but for these, which are listed apart:
#   - in the windows, the seal ring's rules Seal.k to Seal.n, which see a
#     window's piece of the ring as broken; the top run judges them
#   - the kit's bond pad against its I/O cell breaks Pad.fR (the exit metal)
#     inside the I/O cell, on every pad
#   - the kit's SRAMs draw Metal1 pin shapes off the 5 nm grid
#     (metal1_pin_Offgrid)
#   - the bond pad cell has TopVia2 under its opening (Pad.kR, recommended)
#   - the I/O cells and their fillers have Activ within 11.2 um of the bond
#     pad's opening (Pad.d1R, recommended)
# A marker is the kit's cells' own when it lies wholly inside the outlines
# of the cells named for its rule.

KIT_DECKS_DIR = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_DECKS_OUT = build/own/kit_decks
KIT_DECKS_JOBS ?= 4
KIT_DECKS_TIMEOUT ?= 3600
KIT_DECKS_TOP_LAYERS = 125/0,126/0,126/2,126/22,126/23,133/0,134/0,134/2,134/22,134/23,27/0,9/0,41/0,39/0
KIT_DECKS_KIT = --kit 'Pad\.fR_.*@sg13g2_IOPad.*' --kit 'metal1_pin_Offgrid@RM_IHPSG13_[12]P_[0-9]+x[0-9]+_c2_bm_bist' \
  --kit 'Pad\.kR@bondpad_70x70' --kit 'Pad\.d1R@(bondpad_70x70|sg13g2_IOPad.*|sg13g2_Filler.*)'
KIT_DECKS_SEAL = 'Seal\.[klmn]' 

# Arguments: chip GDS, run name
define kit_decks_chip
	@mkdir -p $(KIT_DECKS_OUT)
	@echo "=== kit decks $(2), started $$(date -u '+%Y-%m-%d %H:%M UTC')"
	@status=0; \
	python3 scripts/drc_tiles.py $(1) fsc_chip --out $(KIT_DECKS_OUT)/$(2)/main --deck $(KIT_DECKS_DIR)/ihp-sg13g2.drc \
	  --window 300 --jobs $(KIT_DECKS_JOBS) --threads 1 --timeout $(KIT_DECKS_TIMEOUT) --skip-cell fsc_core --resume \
	  $(KIT_DECKS_KIT) --elsewhere $(KIT_DECKS_SEAL) --zero '.*' > $(KIT_DECKS_OUT)/$(2)_main.log 2>&1 || status=1; tail -n 4 $(KIT_DECKS_OUT)/$(2)_main.log; \
	python3 scripts/drc_tiles.py $(1) fsc_chip --out $(KIT_DECKS_OUT)/$(2)/maximal \
	  --deck $(KIT_DECKS_DIR)/rule_decks/sg13g2_maximal.drc \
	  --window 300 --jobs $(KIT_DECKS_JOBS) --threads 1 --timeout $(KIT_DECKS_TIMEOUT) --skip-cell fsc_core --resume \
	  $(KIT_DECKS_KIT) --elsewhere $(KIT_DECKS_SEAL) --zero '.*' > $(KIT_DECKS_OUT)/$(2)_maximal.log 2>&1 || status=1; tail -n 4 $(KIT_DECKS_OUT)/$(2)_maximal.log; \
	python3 scripts/drc_tiles.py $(1) fsc_chip --out $(KIT_DECKS_OUT)/$(2)/top --deck $(KIT_DECKS_DIR)/ihp-sg13g2.drc \
	  --window 5000 --jobs 1 --threads $(KIT_DECKS_JOBS) --timeout $(KIT_DECKS_TIMEOUT) --layers $(KIT_DECKS_TOP_LAYERS) \
	  $(KIT_DECKS_KIT) --zero '.*' > $(KIT_DECKS_OUT)/$(2)_top.log 2>&1 || status=1; tail -n 4 $(KIT_DECKS_OUT)/$(2)_top.log; \
	python3 scripts/tm2_wide_space.py $(1) fsc_chip --report $(KIT_DECKS_OUT)/$(2)_tm2.txt \
	  > $(KIT_DECKS_OUT)/$(2)_tm2.log 2>&1 || status=1; tail -n 3 $(KIT_DECKS_OUT)/$(2)_tm2.log; \
	if [ $$status -ne 0 ]; then echo "kit decks $(2): FAIL"; exit 1; fi; echo "kit decks $(2): PASS"
endef

.PHONY: kit-decks-chip kit-decks-chip-eco kit-decks-fsc3-chip kit-decks-chips kit-decks-case

kit-decks-chip:
	$(call kit_decks_chip,build/chip/fsc_chip.gds,fsc_chip)

kit-decks-chip-eco:
	$(call kit_decks_chip,build/chip_eco/fsc_chip.gds,fsc_chip_eco)

kit-decks-fsc3-chip:
	$(call kit_decks_chip,build/fsc3_chip/fsc_chip.gds,fsc3_chip)

kit-decks-chips: kit-decks-chip kit-decks-chip-eco kit-decks-fsc3-chip

# Cases: the TM2.bR stand-in on generated lines, and a tile run asked to
# leave out a cell that the layout does not hold
KIT_DECKS_CASES = tests/cases/tm2_wide_space/tm2_wide_space_cases.gds
KIT_DECKS_CASE_OUT = $(KIT_DECKS_OUT)/cases
KIT_DECKS_EXPECT_near = tm2_wide_space: FAIL 1 markers
KIT_DECKS_EXPECT_wide_narrow = tm2_wide_space: FAIL 1 markers
KIT_DECKS_EXPECT_no_metal = tm2_wide_space: FAIL no TopMetal2 (134/0) in no_metal

define kit_decks_bad
	@mkdir -p $(KIT_DECKS_CASE_OUT)
	@echo "=== tm2_wide_space $(1), must fail"
	@if python3 scripts/tm2_wide_space.py $(KIT_DECKS_CASES) $(1) > $(KIT_DECKS_CASE_OUT)/$(1).log 2>&1; then \
	  cat $(KIT_DECKS_CASE_OUT)/$(1).log; echo "CASE FAIL: $(1) passed a bad input"; exit 1; fi
	@grep -x -F -- "$(KIT_DECKS_EXPECT_$(1))" $(KIT_DECKS_CASE_OUT)/$(1).log || \
	  { cat $(KIT_DECKS_CASE_OUT)/$(1).log; echo "CASE FAIL: $(1) failed, but not as expected"; exit 1; }
	@echo "CASE PASS: $(1) failed as expected"
endef

define kit_decks_good
	@mkdir -p $(KIT_DECKS_CASE_OUT)
	@echo "=== tm2_wide_space $(1), must pass"
	@python3 scripts/tm2_wide_space.py $(KIT_DECKS_CASES) $(1) > $(KIT_DECKS_CASE_OUT)/$(1).log 2>&1 || \
	  { cat $(KIT_DECKS_CASE_OUT)/$(1).log; echo "CASE FAIL: $(1) failed a good input"; exit 1; }
	@grep -x 'tm2_wide_space: PASS' $(KIT_DECKS_CASE_OUT)/$(1).log
	@echo "CASE PASS: $(1) passed"
endef

kit-decks-case:
	$(call kit_decks_bad,near)
	$(call kit_decks_bad,wide_narrow)
	$(call kit_decks_bad,no_metal)
	$(call kit_decks_good,apart)
	$(call kit_decks_good,short_run)
	$(call kit_decks_good,narrow)
	$(call kit_decks_good,near_ind)
	@mkdir -p $(KIT_DECKS_CASE_OUT)
	@echo "=== drc_tiles --skip-cell of a missing cell, must fail"
	@if python3 scripts/drc_tiles.py $(KIT_DECKS_CASES) near --out $(KIT_DECKS_CASE_OUT)/skip_missing --window 5000 \
	     --jobs 1 --skip-cell fsc_core --zero '.*' > $(KIT_DECKS_CASE_OUT)/skip_missing.log 2>&1; then \
	  cat $(KIT_DECKS_CASE_OUT)/skip_missing.log; echo "CASE FAIL: skip_missing passed"; exit 1; fi
	@grep -x -F 'drc_tiles: FAIL 0 instances of fsc_core in near, not one' $(KIT_DECKS_CASE_OUT)/skip_missing.log || \
	  { cat $(KIT_DECKS_CASE_OUT)/skip_missing.log; echo "CASE FAIL: skip_missing failed, but not as expected"; exit 1; }
	@echo "CASE PASS: skip_missing failed as expected"
