# Sign-off of every level

SIGNOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SIGNOFF_THREADS ?= 4
# Each whole run writes its figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record
SIGNOFF_LOGS ?= build/own/signoff
SIGNOFF_CORE_RESULTS = build/core/results/ihp-sg13g2/fsc_core/base
SIGNOFF_SRAM_LEFS = $(wildcard $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef)
SIGNOFF_IO_LEF = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef
SIGNOFF_CELL_LEF = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SIGNOFF_PAD_LEFS = $(addprefix $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef)

# Steps
# Each step is a target of its own below. make signoff runs them as a graph,
# several at a time, and the order below comes from memory. The sign-off
# command holds 11 to 15 GB for a core's whole run and 5 GB for a chip's,
# and its tools several GB more. Two core runs of release 1.1 and two chip
# runs at once, beside a tiled DRC run and a timing estimate, came to
# 46.6 GB of 47, and one core run of release 2.0 with one chip run to 31 GB.
# Release 1.1's two cores therefore run side by side, recorded and then
# released, with one chip run at a time beside them, and release 2.0's core
# runs follow alone, with chip runs beside them. Each release run follows
# the recorded run of its configuration, whose figures it compares with the
# record, and a chip's runs follow its core's recorded run, whose DRC of the
# core they take.
SIGNOFF_BUILD_STEPS = signoff-core-build signoff-chip-build signoff-core-eco-build signoff-chip-eco-build \
                signoff-fsc3-core-build signoff-fsc3-chip-build
SIGNOFF_FILLER_STEPS = signoff-filler-core signoff-filler-chip signoff-filler-core-eco signoff-filler-chip-eco \
                signoff-fsc3-filler-core signoff-fsc3-filler-chip
SIGNOFF_RUN_STEPS = signoff-core-recorded signoff-core-release signoff-chip-recorded signoff-chip-release \
                signoff-core-eco-recorded signoff-core-eco-release signoff-chip-eco-recorded signoff-chip-eco-release \
                signoff-fsc3-core-recorded signoff-fsc3-core-release signoff-fsc3-chip-recorded signoff-fsc3-chip-release
SIGNOFF_OWN_STEPS = signoff-scan-shift signoff-fourstate signoff-core-equiv \
                signoff-die signoff-signal-layers signoff-ir-total signoff-em-core signoff-em-chip signoff-flat-timing \
                signoff-scan-shift-eco signoff-die-eco signoff-chip-eco-unchanged signoff-signal-layers-eco signoff-ir-total-eco \
                signoff-em-core-eco signoff-em-chip-eco signoff-flat-timing-eco \
                signoff-fsc3-scan-shift signoff-fsc3-fourstate signoff-fsc3-em-core signoff-fsc3-die \
                signoff-fsc3-signal-layers signoff-fsc3-em-chip signoff-fsc3-ir-total signoff-fsc3-flat-timing \
                signoff-kit-decks-chip signoff-kit-decks-chip-eco signoff-fsc3-kit-decks-chip
SIGNOFF_STEPS = $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_FILLER_STEPS) $(SIGNOFF_RUN_STEPS) $(SIGNOFF_OWN_STEPS)
SIGNOFF_FSC3_STEPS = $(filter signoff-fsc3-%,$(SIGNOFF_STEPS))

# Threads of each step, the default for the rest
# Every build runs on the 6 threads that built the released layouts. Two
# core runs and one chip run at a time come to 14 threads.
SIGNOFF_BUILD_THREADS ?= 6
SIGNOFF_ECO_BUILD_THREADS ?= 6
SIGNOFF_FSC3_BUILD_THREADS ?= 6
SIGNOFF_CORE_RUN_THREADS ?= 5
SIGNOFF_CHIP_RUN_THREADS ?= 4
SIGNOFF_STEP_THREADS = $(or $(if $(filter signoff-fsc3-%-build,$(1)),$(SIGNOFF_FSC3_BUILD_THREADS)),\
  $(if $(filter signoff-%-eco-build,$(1)),$(SIGNOFF_ECO_BUILD_THREADS)),\
  $(if $(filter %-build,$(1)),$(SIGNOFF_BUILD_THREADS)),\
  $(if $(filter signoff-core-recorded signoff-core-release signoff-core-eco-% signoff-fsc3-core-re%,$(1)),$(SIGNOFF_CORE_RUN_THREADS)),\
  $(if $(filter %-recorded %-release,$(1)),$(SIGNOFF_CHIP_RUN_THREADS)),$(SIGNOFF_THREADS))

.PHONY: signoff signoff-recorded signoff-release11 signoff-fsc3 signoff-steps own-checks own-checks-cases $(SIGNOFF_STEPS)

# Order of the steps
SIGNOFF_VERDICTS = $(SIGNOFF_LOGS)/verdicts
define signoff_after
$(SIGNOFF_VERDICTS)/$(1).txt: $(foreach step,$(2),$(SIGNOFF_VERDICTS)/$(step).txt)
endef
SIGNOFF_AFTER = \
  signoff-chip-build:signoff-core-build signoff-core-eco-build:signoff-core-build \
  signoff-chip-eco-build:signoff-core-eco-build signoff-fsc3-chip-build:signoff-fsc3-core-build \
  signoff-filler-core:signoff-core-build signoff-filler-chip:signoff-chip-build \
  signoff-filler-core-eco:signoff-core-eco-build signoff-filler-chip-eco:signoff-chip-eco-build \
  signoff-fsc3-filler-core:signoff-fsc3-core-build signoff-fsc3-filler-chip:signoff-fsc3-chip-build \
  signoff-core-recorded:signoff-core-build signoff-core-release:signoff-core-recorded \
  signoff-core-eco-recorded:signoff-core-eco-build signoff-core-eco-release:signoff-core-eco-recorded \
  signoff-fsc3-core-recorded:signoff-fsc3-core-build signoff-fsc3-core-release:signoff-fsc3-core-recorded \
  signoff-chip-recorded:signoff-chip-build signoff-chip-recorded:signoff-core-recorded \
  signoff-chip-eco-recorded:signoff-chip-eco-build signoff-chip-eco-recorded:signoff-core-eco-recorded \
  signoff-chip-eco-recorded:signoff-chip-recorded \
  signoff-chip-release:signoff-chip-recorded signoff-chip-release:signoff-chip-eco-recorded \
  signoff-chip-eco-release:signoff-chip-eco-recorded signoff-chip-eco-release:signoff-chip-release \
  signoff-fsc3-chip-recorded:signoff-fsc3-chip-build signoff-fsc3-chip-recorded:signoff-fsc3-core-recorded \
  signoff-fsc3-chip-release:signoff-fsc3-chip-recorded \
  signoff-scan-shift:signoff-core-build signoff-fourstate:signoff-core-build signoff-core-equiv:signoff-core-build \
  signoff-die:signoff-chip-build signoff-signal-layers:signoff-chip-build \
  signoff-em-core:signoff-core-recorded signoff-em-chip:signoff-chip-recorded \
  signoff-ir-total:signoff-core-recorded signoff-ir-total:signoff-chip-recorded \
  signoff-flat-timing:signoff-core-recorded signoff-flat-timing:signoff-chip-recorded \
  signoff-scan-shift-eco:signoff-core-eco-build \
  signoff-die-eco:signoff-chip-eco-build signoff-chip-eco-unchanged:signoff-chip-eco-build \
  signoff-chip-eco-unchanged:signoff-chip-build signoff-signal-layers-eco:signoff-chip-eco-build \
  signoff-em-core-eco:signoff-core-eco-recorded signoff-em-chip-eco:signoff-chip-eco-recorded \
  signoff-ir-total-eco:signoff-core-eco-recorded signoff-ir-total-eco:signoff-chip-eco-recorded \
  signoff-flat-timing-eco:signoff-core-eco-recorded signoff-flat-timing-eco:signoff-chip-eco-recorded \
  signoff-fsc3-scan-shift:signoff-fsc3-core-build signoff-fsc3-fourstate:signoff-fsc3-core-build \
  signoff-fsc3-die:signoff-fsc3-chip-build signoff-fsc3-signal-layers:signoff-fsc3-chip-build \
  signoff-fsc3-em-core:signoff-fsc3-core-recorded signoff-fsc3-em-chip:signoff-fsc3-chip-recorded \
  signoff-fsc3-ir-total:signoff-fsc3-core-recorded signoff-fsc3-ir-total:signoff-fsc3-chip-recorded \
  signoff-fsc3-flat-timing:signoff-fsc3-core-recorded signoff-fsc3-flat-timing:signoff-fsc3-chip-recorded \
  signoff-kit-decks-chip:signoff-chip-build signoff-kit-decks-chip-eco:signoff-chip-eco-build \
  signoff-kit-decks-chip-eco:signoff-kit-decks-chip \
  signoff-fsc3-kit-decks-chip:signoff-fsc3-chip-build
# The derivative's core runs wait for release 1.1's, unless the derivative's
# steps run alone or the recorded runs go first
# With SIGNOFF_SCHEDULE = one-core the two-lane core runs go one at a time,
# recorded runs first, and the derivative's core runs don't wait for them,
# so that one derivative core run and one two-lane core run are the most
# that hold memory together.
ifeq ($(SIGNOFF_SCHEDULE),one-core)
SIGNOFF_AFTER += signoff-core-eco-recorded:signoff-core-recorded signoff-core-release:signoff-core-eco-recorded \
  signoff-core-eco-release:signoff-core-release
else ifeq ($(SIGNOFF_FSC3_ALONE),)
SIGNOFF_AFTER += signoff-fsc3-core-recorded:signoff-core-release signoff-fsc3-core-recorded:signoff-core-eco-release
endif
$(foreach pair,$(SIGNOFF_AFTER),$(eval $(call signoff_after,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Run one step and write its verdict line
# A step that fails still writes its line and ends without error, so that
# the steps after it run and the summary lists every verdict. The step's own
# make runs one job at a time, since the flow's stages must not overlap.
$(SIGNOFF_VERDICTS)/%.txt:
	@mkdir -p $(@D)
	@log=$(SIGNOFF_LOGS)/$*.log; threads=$(call SIGNOFF_STEP_THREADS,$*); \
	echo "=== $$(date -u +%H:%M:%S) $* with $$threads threads, log in $$log"; start=$$(date +%s); \
	if $(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory -j 1 $* SIGNOFF_THREADS=$$threads > $$log 2>&1; \
	then verdict=PASS; else verdict=FAIL; fi; \
	last=$$(grep -v '^make' $$log | grep . | tail -1 | cut -c1-150); \
	printf '%-26s %-4s %6s s  %s\n' $* $$verdict $$(( $$(date +%s) - start )) "$$last" | tee $@

signoff-steps: $(foreach step,$(SIGNOFF_RUN_LIST),$(SIGNOFF_VERDICTS)/$(step).txt)

# Check a summary: one verdict a step, and no step failed
# Arguments: summary file, step list.
define signoff_verdict
	test $$(wc -l < $(1)) -eq $(words $(2)) || { \
	  echo "SIGNOFF STEPS FAILED: $$(wc -l < $(1)) verdicts for $(words $(2)) steps"; exit 1; }; \
	if grep -q '^[^ ]* *\(FAIL\|MISSING\)' $(1); then \
	  echo "SIGNOFF STEPS FAILED: $$(grep '^[^ ]* *\(FAIL\|MISSING\)' $(1) | cut -d' ' -f1 | tr '\n' ' ')"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED"
endef

# Run a list of steps as a graph and sum up their verdicts at the end
# Arguments: step list, summary file, extra make arguments.
SIGNOFF_JOBS ?= 6
define signoff_graph
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(foreach step,$(1),$(SIGNOFF_VERDICTS)/$(step).txt) $(2)
	@begin=$$(date +%s); \
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps \
	  SIGNOFF_RUN_LIST="$(1)" $(3); \
	for step in $(1); do \
	  cat $(SIGNOFF_VERDICTS)/$$step.txt 2>/dev/null || printf '%-26s %-4s\n' $$step MISSING; \
	done > $(2); \
	echo "=== Sign-off took $$(( $$(date +%s) - begin )) s"; \
	cat $(2); \
	$(call signoff_verdict,$(2),$(1))
endef

# Build every level of both releases, run every whole run and own check
signoff:
	$(call signoff_graph,$(SIGNOFF_STEPS),$(SIGNOFF_LOGS)/summary.txt)

# Run every step but the release runs
signoff-recorded:
	$(call signoff_graph,$(filter-out %-release,$(SIGNOFF_STEPS)),$(SIGNOFF_LOGS)/summary_recorded.txt)

# Run release 1.1's steps alone
signoff-release11:
	$(call signoff_graph,$(filter-out $(SIGNOFF_FSC3_STEPS),$(SIGNOFF_STEPS)),$(SIGNOFF_LOGS)/summary_release11.txt)

# Run the derivative's steps alone
signoff-fsc3:
	$(call signoff_graph,$(SIGNOFF_FSC3_STEPS),$(SIGNOFF_LOGS)/summary_fsc3.txt,SIGNOFF_FSC3_ALONE=1)

# Build the core to GDS
signoff-core-build:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory core-final CORE_THREADS=$(SIGNOFF_THREADS)
	@echo "Core built to GDS"

# Build the chip to GDS around the routed core
signoff-chip-build:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory chip-gds CHIP_THREADS=$(SIGNOFF_THREADS)
	@echo "Chip built to GDS"

# Whole sign-off runs, one level at a time
# Only SIGNOFF PASS passes here. OPEN leaves items on the pending list,
# which still keep the design from sign-off.
define signoff_level
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff run signoff/$(1).toml, whole, log in $(SIGNOFF_LOGS)/$(1).run.log"
	@signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/$(1).run.log 2>&1; status=$$?; \
	  grep -v '^PASS\|^N/A' $(SIGNOFF_LOGS)/$(1).run.log; echo "signoff exit $$status"; \
	  verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).run.log | tail -1); \
	  test -n "$$verdict" || { echo "$(1): the run gave no verdict"; exit 1; }; \
	  echo "$$verdict" | grep -q '^SIGNOFF PASS' || { echo "$(1): $$verdict, not signed off"; exit 1; }
	@echo "$(1): SIGNOFF PASS"
endef

# Each level runs twice: the recorded run into build/signoff/NAME, which the
# own checks read, and then the release run into build/signoff/NAME_release,
# which compares its figures with the record. make signoff starts them as
# steps of their own; a level's -run target runs both, one after the other.
define signoff_pair
	@status=0; \
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory $(1)-recorded || status=1; \
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory $(1)-release || status=1; \
	exit $$status
endef

.PHONY: signoff-core-recorded signoff-core-release signoff-chip-recorded signoff-chip-release \
        signoff-core-eco-recorded signoff-core-eco-release signoff-chip-eco-recorded signoff-chip-eco-release

signoff-core-recorded:
	$(call signoff_level,fsc_core)

signoff-core-release:
	$(call signoff_release,fsc_core)

signoff-chip-recorded:
	$(call signoff_level,fsc_chip)

signoff-chip-release:
	$(call signoff_release,fsc_chip)

signoff-core-run:
	$(call signoff_pair,signoff-core)

signoff-chip-run:
	$(call signoff_pair,signoff-chip)

# The late change: the patched core on the frozen database, its resynthesized
# RTL for the equivalence proof, and the chip rebuilt around it
SIGNOFF_ECO_CORE_RESULTS = build/core/results/ihp-sg13g2/fsc_core/late_eco
signoff-core-eco-build:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory core-late-eco core-late-synth CORE_THREADS=$(SIGNOFF_THREADS)
	@echo "Core late change built to GDS"

signoff-chip-eco-build:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory chip-eco-gds CHIP_THREADS=$(SIGNOFF_THREADS)
	@echo "Chip with the late change built to GDS"

signoff-core-eco-recorded:
	$(call signoff_level,fsc_core_eco)

signoff-core-eco-release:
	$(call signoff_release,fsc_core_eco)

signoff-chip-eco-recorded:
	$(call signoff_level,fsc_chip_eco)

signoff-chip-eco-release:
	$(call signoff_release,fsc_chip_eco)

signoff-core-eco-run:
	$(call signoff_pair,signoff-core-eco)

signoff-chip-eco-run:
	$(call signoff_pair,signoff-chip-eco)

# Filler rules of the kit's maximal deck, on every core and chip layout
# The sign-off command runs the maximal deck without its filler rules. Those
# rules read only the fill layers, TRANS and PWell:block, so the deck runs on
# these layers alone over the whole layout in one window, in a minute or two,
# and any marker fails the step.
SIGNOFF_FILLER_LAYERS = 1/22,5/22,8/22,10/22,30/22,50/22,67/22,126/22,134/22,26/0,46/21
SIGNOFF_FILLER_TIMEOUT ?= 1800
define signoff_filler
	python3 scripts/drc_tiles.py $(1) $(2) --out build/own/filler/$(3) --window 5000 --jobs 1 --threads 1 \
	  --timeout $(SIGNOFF_FILLER_TIMEOUT) --define fillerRules=true --layers $(SIGNOFF_FILLER_LAYERS) --zero '.*'
endef

.PHONY: signoff-filler-core signoff-filler-chip signoff-filler-core-eco signoff-filler-chip-eco \
        signoff-fsc3-filler-core signoff-fsc3-filler-chip

signoff-filler-core:
	$(call signoff_filler,$(SIGNOFF_CORE_RESULTS)/6_final.gds,fsc_core,fsc_core)

signoff-filler-chip:
	$(call signoff_filler,build/chip/fsc_chip.gds,fsc_chip,fsc_chip)

signoff-filler-core-eco:
	$(call signoff_filler,$(SIGNOFF_ECO_CORE_RESULTS)/6_final.gds,fsc_core,fsc_core_eco)

signoff-filler-chip-eco:
	$(call signoff_filler,build/chip_eco/fsc_chip.gds,fsc_chip,fsc_chip_eco)

signoff-fsc3-filler-core:
	$(call signoff_filler,$(SIGNOFF_FSC3_CORE_RESULTS)/6_final.gds,fsc_core,fsc3_core)

signoff-fsc3-filler-chip:
	$(call signoff_filler,build/fsc3_chip/fsc_chip.gds,fsc_chip,fsc3_chip)

# The kit's decks over each chip as a whole (kit_decks.mk), at a lower
# priority than the whole runs beside them
.PHONY: signoff-kit-decks-chip signoff-kit-decks-chip-eco signoff-fsc3-kit-decks-chip
signoff-kit-decks-chip signoff-kit-decks-chip-eco signoff-fsc3-kit-decks-chip: signoff-%:
	nice -n 10 $(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory $(subst fsc3-kit-decks-chip,kit-decks-fsc3-chip,$*) \
	  KIT_DECKS_JOBS=$(SIGNOFF_THREADS)

# Simulations and the equivalence proof
# Scan shift runs on each core's final database, after the clock tree, the
# repairs and any ECO have changed its netlist. CI shifts the placed one.
signoff-scan-shift:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory scan-shift SCAN_THREADS=$(SIGNOFF_THREADS) \
	  SCAN_DB=$(CURDIR)/$(SIGNOFF_CORE_RESULTS)/6_final.odb SCAN_BUILD=$(CURDIR)/build/verify/scan_final

signoff-scan-shift-eco:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory scan-shift SCAN_THREADS=$(SIGNOFF_THREADS) \
	  SCAN_DB=$(CURDIR)/$(SIGNOFF_ECO_CORE_RESULTS)/6_final.odb SCAN_BUILD=$(CURDIR)/build/verify/scan_eco_final

signoff-fourstate:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory fourstate VERIFY_THREADS=$(SIGNOFF_THREADS)

signoff-core-equiv:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory core-equiv EQUIV_THREADS=$(SIGNOFF_THREADS)

# Own checks of what the sign-off command does not measure
signoff-die:
	python3 scripts/check_die.py build/chip/fsc_chip_final.def --lef $(SIGNOFF_IO_LEF) \
	  --lef $(SIGNOFF_CORE_RESULTS)/fsc_core.lef

# The chip's ports are its bond pads on TopMetal2, which the sign-off routing check counts as
# signal nets above Metal5; this holds the signal wires alone to Metal1 to Metal5.
signoff-signal-layers:
	python3 scripts/check_signal_layers.py build/chip/fsc_chip_final.def

signoff-ir-total:
	python3 scripts/ir_total.py --core-run build/signoff/fsc_core --chip-run build/signoff/fsc_chip

signoff-em-core:
	python3 scripts/em_check.py build/signoff/fsc_core $(addprefix --lef ,$(SIGNOFF_CELL_LEF) $(SIGNOFF_SRAM_LEFS))

signoff-em-chip:
	python3 scripts/em_check.py build/signoff/fsc_chip $(addprefix --lef ,$(SIGNOFF_CELL_LEF) $(SIGNOFF_PAD_LEFS)) \
	  --lef $(SIGNOFF_CORE_RESULTS)/fsc_core.lef

signoff-flat-timing:
	python3 scripts/flat_timing.py --core-run build/signoff/fsc_core --chip-run build/signoff/fsc_chip \
	  --jobs $(SIGNOFF_THREADS) $(FLAT_TIMING_ARGS)

signoff-die-eco:
	python3 scripts/check_die.py build/chip_eco/fsc_chip_final.def --lef $(SIGNOFF_IO_LEF) \
	  --lef $(SIGNOFF_ECO_CORE_RESULTS)/fsc_core.lef

signoff-chip-eco-unchanged:
	python3 scripts/check_unchanged.py build/chip/fsc_chip_final.def build/chip_eco/fsc_chip_final.def

signoff-signal-layers-eco:
	python3 scripts/check_signal_layers.py build/chip_eco/fsc_chip_final.def

signoff-ir-total-eco:
	python3 scripts/ir_total.py --core-run build/signoff/fsc_core_eco --chip-run build/signoff/fsc_chip_eco

signoff-em-core-eco:
	python3 scripts/em_check.py build/signoff/fsc_core_eco $(addprefix --lef ,$(SIGNOFF_CELL_LEF) $(SIGNOFF_SRAM_LEFS))

signoff-em-chip-eco:
	python3 scripts/em_check.py build/signoff/fsc_chip_eco $(addprefix --lef ,$(SIGNOFF_CELL_LEF) $(SIGNOFF_PAD_LEFS)) \
	  --lef $(SIGNOFF_ECO_CORE_RESULTS)/fsc_core.lef

signoff-flat-timing-eco:
	python3 scripts/flat_timing.py --core-run build/signoff/fsc_core_eco --chip-run build/signoff/fsc_chip_eco \
	  --out build/own/flat_timing_eco --jobs $(SIGNOFF_THREADS) $(FLAT_TIMING_ARGS)

# The three-lane derivative: core and chip built beside release 1.0, whole
# runs of both levels and the own checks on them
SIGNOFF_FSC3_CORE_BASE = build/fsc3_core/results/ihp-sg13g2/fsc_core/base
SIGNOFF_FSC3_CORE_RESULTS = build/fsc3_core/results/ihp-sg13g2/fsc_core/eco
signoff-fsc3-core-build:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory fsc3-core-eco CORE_THREADS=$(SIGNOFF_THREADS)
	@echo "Derivative core built to GDS"

signoff-fsc3-chip-build:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory fsc3-chip-route fsc3-chip-gds CHIP_THREADS=$(SIGNOFF_THREADS)
	@echo "Derivative chip built to GDS"

# Release runs
# The command refuses --record with --release, so the release run goes to
# a folder of its own.
define signoff_release
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff run signoff/$(1).toml --release, whole, log in $(SIGNOFF_LOGS)/$(1).release.log"
	@signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --release --out build/signoff/$(1)_release \
	  > $(SIGNOFF_LOGS)/$(1).release.log 2>&1; status=$$?; \
	  grep -v '^PASS\|^N/A' $(SIGNOFF_LOGS)/$(1).release.log; echo "signoff exit $$status"; \
	  verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).release.log | tail -1); \
	  test -n "$$verdict" || { echo "$(1) release: the run gave no verdict"; exit 1; }; \
	  echo "$$verdict" | grep -q '^SIGNOFF PASS' || { echo "$(1) release: $$verdict, not released"; exit 1; }
	@echo "$(1) release: SIGNOFF PASS"
endef

.PHONY: signoff-fsc3-core-recorded signoff-fsc3-core-release signoff-fsc3-chip-recorded signoff-fsc3-chip-release

signoff-fsc3-core-recorded:
	$(call signoff_level,fsc3_core)

signoff-fsc3-core-release:
	$(call signoff_release,fsc3_core)

signoff-fsc3-chip-recorded:
	$(call signoff_level,fsc3_chip)

signoff-fsc3-chip-release:
	$(call signoff_release,fsc3_chip)

signoff-fsc3-core-run:
	$(call signoff_pair,signoff-fsc3-core)

signoff-fsc3-chip-run:
	$(call signoff_pair,signoff-fsc3-chip)

signoff-fsc3-scan-shift:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory scan-shift SCAN_THREADS=$(SIGNOFF_THREADS) \
	  SCAN_BUILD=$(CURDIR)/build/verify/fsc3_scan_final SCAN_DB=$(CURDIR)/$(SIGNOFF_FSC3_CORE_RESULTS)/6_final.odb \
	  SCAN_REPORTS=$(CURDIR)/build/fsc3_core/reports/ihp-sg13g2/fsc_core/base

signoff-fsc3-fourstate:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory fourstate VERIFY_THREADS=$(SIGNOFF_THREADS) \
	  VERIFY_BUILD=$(CURDIR)/build/verify/fsc3 FOURSTATE_RTL="$(sort $(wildcard $(CURDIR)/build/fsc3/src/rtl/*.v))" \
	  FOURSTATE_NETLIST=$(CURDIR)/$(SIGNOFF_FSC3_CORE_BASE)/1_2_yosys.v

signoff-fsc3-die:
	python3 scripts/check_die.py build/fsc3_chip/fsc_chip_final.def --lef $(SIGNOFF_IO_LEF) \
	  --lef $(SIGNOFF_FSC3_CORE_RESULTS)/fsc_core.lef $(FSC3_DIE)

signoff-fsc3-signal-layers:
	python3 scripts/check_signal_layers.py build/fsc3_chip/fsc_chip_final.def

signoff-fsc3-ir-total:
	python3 scripts/ir_total.py --core-run build/signoff/fsc3_core --chip-run build/signoff/fsc3_chip

signoff-fsc3-em-core:
	python3 scripts/em_check.py build/signoff/fsc3_core $(addprefix --lef ,$(SIGNOFF_CELL_LEF) $(SIGNOFF_SRAM_LEFS))

signoff-fsc3-em-chip:
	python3 scripts/em_check.py build/signoff/fsc3_chip $(addprefix --lef ,$(SIGNOFF_CELL_LEF) $(SIGNOFF_PAD_LEFS)) \
	  --lef $(SIGNOFF_FSC3_CORE_RESULTS)/fsc_core.lef

signoff-fsc3-flat-timing:
	python3 scripts/flat_timing.py --core-run build/signoff/fsc3_core --chip-run build/signoff/fsc3_chip \
	  --out build/own/flat_timing_fsc3 --jobs $(SIGNOFF_THREADS) $(FLAT_TIMING_ARGS)

# The own checks alone, on the last runs
own-checks:
	@failed=""; \
	for step in signoff-die signoff-signal-layers signoff-ir-total signoff-em-core signoff-em-chip signoff-flat-timing; do \
	  echo "=== $$step"; \
	  $(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

# Show that each own check fails on its bad input, and on that fault alone
OWN_CASES = build/own/cases

# Arguments: case name, command, line that the failure must print
define own_case
	@mkdir -p $(OWN_CASES)
	@echo "=== $(1)"
	@if $(2) > $(OWN_CASES)/$(1).log 2>&1; then cat $(OWN_CASES)/$(1).log; echo "CASE FAIL: $(1) passed a bad input"; exit 1; fi
	@grep -F -- "$(strip $(3))" $(OWN_CASES)/$(1).log || { cat $(OWN_CASES)/$(1).log; echo "CASE FAIL: $(1) failed, but not on its fault"; exit 1; }
	@test $$(grep -c ' FAIL ' $(OWN_CASES)/$(1).log) -eq 1 || { cat $(OWN_CASES)/$(1).log; echo "CASE FAIL: $(1) failed on more than its fault"; exit 1; }
	@echo "CASE PASS: $(1) caught its fault"
endef

own-checks-cases:
	$(call own_case,ir_total_over_budget,\
	  python3 scripts/ir_total.py --core-run tests/cases/ir_total_over_budget/core --chip-run tests/cases/ir_total_over_budget/chip,\
	  ir_total: FAIL VDD: core 1.620% + chip 1.480% = 3.100% (at most 3%))
	$(call own_case,em_check_narrow_strap,\
	  python3 scripts/em_check.py tests/cases/em_check_narrow_strap,\
	  em_check: FAIL Metal5: worst 1.250 of the limit)
	$(call own_case,em_check_unplaced_segment,\
	  python3 scripts/em_check.py tests/cases/em_check_unplaced_segment $(addprefix --lef ,$(SIGNOFF_PAD_LEFS)),\
	  em_check: FAIL VSS: 1 segments lie on no shape of the layout)
	$(call own_case,check_unchanged_cell_moved,\
	  python3 scripts/check_unchanged.py tests/cases/check_unchanged_frozen.def.gz \
	    tests/cases/check_unchanged_cell_moved.def.gz,\
	  check_unchanged: FAIL 1 cells added)
	$(call own_case,check_die_wide_die,\
	  python3 scripts/check_die.py tests/cases/check_die_wide_die.def.gz --lef $(SIGNOFF_IO_LEF) \
	    --lef $(SIGNOFF_CORE_RESULTS)/fsc_core.lef,\
	  check_die: FAIL die 4147.00 x 1658.00 um against the frozen 4145.00 x 1658.00)
	$(call own_case,signal_layers_top_metal,\
	  python3 scripts/check_signal_layers.py tests/cases/signal_layers_top_metal.def,\
	  signal_layers: FAIL clk_core has wiring on TopMetal2)
	$(call own_case,flat_timing_host_late,\
	  python3 scripts/flat_timing.py --mode func --corner slow_1p08V_125C --out $(OWN_CASES)/flat_timing \
	    --sdc func=tests/cases/flat_timing_host_late.sdc,\
	  flat_timing: FAIL func slow_1p08V_125C: setup WNS -)
	@awk '/^Startpoint: host_/ { found = 1 } found && /slack \(/ { print; exit }' \
	  $(OWN_CASES)/flat_timing/func_slow_1p08V_125C.log | grep -q VIOLATED \
	  || { echo "CASE FAIL: flat_timing_host_late missed setup elsewhere than on the host inputs"; exit 1; }
	@echo "CASE PASS: flat_timing_host_late missed setup on the host inputs"
	@echo "OWN CHECK CASES PASSED"

# Show that the filler-rule step fails on a fill pair under the fill space,
# on a deck that writes no report and on a run that does not finish
FILLER_CASE_GDS = tests/cases/drc_tiles_fill_space.gds
.PHONY: filler-rules-case
filler-rules-case:
	$(call own_case,filler_rules_fill_space,\
	  python3 scripts/drc_tiles.py $(FILLER_CASE_GDS) drc_tiles_case --out $(OWN_CASES)/filler_fill_space --window 5000 \
	    --jobs 1 --define fillerRules=true --layers $(SIGNOFF_FILLER_LAYERS) --zero '.*',\
	  drc_tiles: FAIL M3Fil.b has 1 markers)
	@if python3 scripts/drc_tiles.py $(FILLER_CASE_GDS) drc_tiles_case --out $(OWN_CASES)/filler_no_report --window 5000 \
	     --jobs 1 --deck tests/cases/drc_tiles_no_report.drc --zero '.*' > $(OWN_CASES)/filler_no_report.log 2>&1; then \
	  cat $(OWN_CASES)/filler_no_report.log; echo "CASE FAIL: filler_no_report passed a run without a report"; exit 1; fi
	@grep -x 'drc_tiles: FAIL tile_000 no report' $(OWN_CASES)/filler_no_report.log | head -1
	@echo "CASE PASS: filler_no_report failed on the missing report"
	@if python3 scripts/drc_tiles.py $(FILLER_CASE_GDS) drc_tiles_case --out $(OWN_CASES)/filler_timeout --window 5000 \
	     --jobs 1 --timeout 1 --define fillerRules=true --layers $(SIGNOFF_FILLER_LAYERS) --zero '.*' \
	     > $(OWN_CASES)/filler_timeout.log 2>&1; then \
	  cat $(OWN_CASES)/filler_timeout.log; echo "CASE FAIL: filler_timeout passed a run that did not finish"; exit 1; fi
	@grep -x 'drc_tiles: FAIL tile_000 not finished after 1 s' $(OWN_CASES)/filler_timeout.log | head -1
	@echo "CASE PASS: filler_timeout failed on the unfinished run"
