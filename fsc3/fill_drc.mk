# Maximal DRC deck over the derivative's core

# The kit's maximal deck, with its filler rules, runs over the whole filled
# core in overlapping tiles, each marker counted in the one window that holds
# its centre. make signoff does not run it.
FILL_DRC_GDS ?= $(FSC3_CORE_RESULTS)/6_final.gds
FILL_DRC_OUT ?= $(FSC3_ROOT)/build/fsc3_fill_drc
FILL_DRC_JOBS ?= 2
FILL_DRC_ZERO ?= 'M[1-5]Fil\.b'
# Extra options of the tiled run, such as --resume
FILL_DRC_ARGS ?=
FILL_DRC_CASE_OUT ?= $(FSC3_ROOT)/build/ci/fill_drc_case

.PHONY: fsc3-fill-drc fill-drc-case

fsc3-fill-drc:
	python3 scripts/drc_tiles.py $(FILL_DRC_GDS) fsc_core --out $(FILL_DRC_OUT) --jobs $(FILL_DRC_JOBS) --threads 1 \
	  --define fillerRules=true $(addprefix --zero ,$(FILL_DRC_ZERO)) $(FILL_DRC_ARGS)

# Show that the tiled run fails on a fill pair under the fill space, which
# straddles two windows and must be counted once, and on a tile that does not
# finish
fill-drc-case:
	@mkdir -p $(dir $(FILL_DRC_CASE_OUT))
	@if python3 scripts/drc_tiles.py tests/cases/drc_tiles_fill_space.gds drc_tiles_case --out $(FILL_DRC_CASE_OUT) \
	     --window 10 --halo 2 --jobs 2 --define fillerRules=true --zero 'M[1-5]Fil\.b' > $(FILL_DRC_CASE_OUT).log 2>&1; then \
	  cat $(FILL_DRC_CASE_OUT).log; echo "FILL DRC CASE FAIL: the tiled run passed a fill pair 0.30 um apart"; exit 1; fi
	@grep -qx 'drc_tiles: FAIL M3Fil.b has 1 markers' $(FILL_DRC_CASE_OUT).log || \
	  { cat $(FILL_DRC_CASE_OUT).log; echo "FILL DRC CASE FAIL: the pair was not counted exactly once"; exit 1; }
	@echo "The tiled DRC run failed on the fill pair, counted once, as it should"
	@if python3 scripts/drc_tiles.py tests/cases/drc_tiles_fill_space.gds drc_tiles_case --out $(FILL_DRC_CASE_OUT) \
	     --window 10 --halo 2 --jobs 2 --define fillerRules=true --timeout 1 > $(FILL_DRC_CASE_OUT).log 2>&1; then \
	  cat $(FILL_DRC_CASE_OUT).log; echo "FILL DRC CASE FAIL: the tiled run passed tiles that did not finish"; exit 1; fi
	@grep -q 'drc_tiles: FAIL tile_000 not finished after 1 s' $(FILL_DRC_CASE_OUT).log || \
	  { cat $(FILL_DRC_CASE_OUT).log; echo "FILL DRC CASE FAIL: the failure is not the unfinished tile"; exit 1; }
	@echo "The tiled DRC run failed on tiles that did not finish, as it should"
