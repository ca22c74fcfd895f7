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

# Steps in order, each run on whatever the steps before it left. The frozen
# core is built first; the frozen and the ECO chains then run side by side,
# each with its own threads.
SIGNOFF_ECO_THREADS ?= 4
SIGNOFF_FIRST_STEPS = signoff-core-build
SIGNOFF_FROZEN_STEPS = signoff-chip-build signoff-core-run signoff-chip-run \
                signoff-scan-shift signoff-fourstate signoff-core-equiv \
                signoff-die signoff-signal-layers signoff-ir-total signoff-em-core signoff-em-chip signoff-flat-timing
SIGNOFF_ECO_STEPS = signoff-core-eco-build signoff-chip-eco-build signoff-core-eco-run signoff-chip-eco-run \
                signoff-die-eco signoff-chip-eco-unchanged signoff-signal-layers-eco signoff-ir-total-eco \
                signoff-em-core-eco signoff-em-chip-eco signoff-flat-timing-eco
SIGNOFF_FSC3_THREADS ?= 4
SIGNOFF_FSC3_RUN_THREADS ?= $(SIGNOFF_FSC3_THREADS)
SIGNOFF_FSC3_BUILD_STEPS = signoff-fsc3-core-build signoff-fsc3-chip-build
SIGNOFF_FSC3_CORE_STEPS = signoff-fsc3-core-run signoff-fsc3-scan-shift signoff-fsc3-fourstate signoff-fsc3-em-core
SIGNOFF_FSC3_CHIP_STEPS = signoff-fsc3-chip-run signoff-fsc3-die signoff-fsc3-signal-layers signoff-fsc3-em-chip
SIGNOFF_FSC3_LAST_STEPS = signoff-fsc3-ir-total signoff-fsc3-flat-timing
SIGNOFF_FSC3_STEPS = $(SIGNOFF_FSC3_BUILD_STEPS) $(SIGNOFF_FSC3_CORE_STEPS) $(SIGNOFF_FSC3_CHIP_STEPS) \
                     $(SIGNOFF_FSC3_LAST_STEPS)
SIGNOFF_RELEASE1_STEPS = $(SIGNOFF_FIRST_STEPS) $(SIGNOFF_FROZEN_STEPS) $(SIGNOFF_ECO_STEPS)
SIGNOFF_STEPS = $(SIGNOFF_RELEASE1_STEPS) $(SIGNOFF_FSC3_STEPS)

.PHONY: signoff signoff-fsc3 own-checks own-checks-cases $(SIGNOFF_STEPS)

# Run a list of steps with a thread count, log each, and write one verdict
# line a step to a summary file
define signoff_chain
	for step in $(1); do \
	  log=$(SIGNOFF_LOGS)/$$step.log; \
	  echo "=== $$step, log in $$log"; start=$$(date +%s); \
	  if $(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory $$step SIGNOFF_THREADS=$(2) > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  last=$$(grep -v '^make' $$log | grep . | tail -1 | cut -c1-150); \
	  line=$$(printf '%-26s %-4s %6s s  %s' $$step $$verdict $$(( $$(date +%s) - start )) "$$last"); \
	  echo "$$line" | tee -a $(3); \
	done
endef

# Check a summary: one verdict a step, and no step failed
# Arguments: summary file, step list.
define signoff_verdict
	test $$(wc -l < $(1)) -eq $(words $(2)) || { \
	  echo "SIGNOFF STEPS FAILED: $$(wc -l < $(1)) verdicts for $(words $(2)) steps"; exit 1; }; \
	if grep -q '^[^ ]* *FAIL' $(1); then \
	  echo "SIGNOFF STEPS FAILED: $$(grep '^[^ ]* *FAIL' $(1) | cut -d' ' -f1 | tr '\n' ' ')"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED"
endef

# Run every step and sum up their verdicts at the end
# The derivative's builds run beside release 1.0's chains from the start,
# since they share no build folder. Its whole runs wait for release 1.0's:
# with a whole run of each release at once, one run ran out of memory.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/summary*.txt
	@begin=$$(date +%s); \
	( $(call signoff_chain,$(SIGNOFF_FSC3_BUILD_STEPS),$(SIGNOFF_FSC3_THREADS),$(SIGNOFF_LOGS)/summary_fsc3_build.txt) ) & fsc3=$$!; \
	$(call signoff_chain,$(SIGNOFF_FIRST_STEPS),$(SIGNOFF_THREADS),$(SIGNOFF_LOGS)/summary_first.txt); \
	( $(call signoff_chain,$(SIGNOFF_ECO_STEPS),$(SIGNOFF_ECO_THREADS),$(SIGNOFF_LOGS)/summary_eco.txt) ) & eco=$$!; \
	$(call signoff_chain,$(SIGNOFF_FROZEN_STEPS),$(SIGNOFF_THREADS),$(SIGNOFF_LOGS)/summary_frozen.txt); \
	wait $$eco; wait $$fsc3; \
	echo "=== Release 1.0's steps ended after $$(( $$(date +%s) - begin )) s"; \
	$(call signoff_fsc3_runs); \
	cat $(SIGNOFF_LOGS)/summary_first.txt $(SIGNOFF_LOGS)/summary_frozen.txt $(SIGNOFF_LOGS)/summary_eco.txt \
	  $(SIGNOFF_LOGS)/summary_fsc3_build.txt $(SIGNOFF_LOGS)/summary_fsc3_core.txt \
	  $(SIGNOFF_LOGS)/summary_fsc3_chip.txt $(SIGNOFF_LOGS)/summary_fsc3_last.txt > $(SIGNOFF_LOGS)/summary.txt; \
	echo "=== Sign-off took $$(( $$(date +%s) - begin )) s"; \
	cat $(SIGNOFF_LOGS)/summary.txt; \
	$(call signoff_verdict,$(SIGNOFF_LOGS)/summary.txt,$(SIGNOFF_STEPS))

# The derivative's whole runs, alone on the machine and with their own
# thread count, the core first, so that the chip's run finds
# the core's own DRC of the same layout and need not look inside it, then the
# checks that need both
define signoff_fsc3_runs
	$(call signoff_chain,$(SIGNOFF_FSC3_CORE_STEPS),$(SIGNOFF_FSC3_RUN_THREADS),$(SIGNOFF_LOGS)/summary_fsc3_core.txt); \
	$(call signoff_chain,$(SIGNOFF_FSC3_CHIP_STEPS),$(SIGNOFF_FSC3_RUN_THREADS),$(SIGNOFF_LOGS)/summary_fsc3_chip.txt); \
	$(call signoff_chain,$(SIGNOFF_FSC3_LAST_STEPS),$(SIGNOFF_FSC3_RUN_THREADS),$(SIGNOFF_LOGS)/summary_fsc3_last.txt)
endef

# Run the derivative's chain alone
signoff-fsc3:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/summary_fsc3*.txt
	@begin=$$(date +%s); \
	$(call signoff_chain,$(SIGNOFF_FSC3_BUILD_STEPS),$(SIGNOFF_FSC3_THREADS),$(SIGNOFF_LOGS)/summary_fsc3_build.txt); \
	$(call signoff_fsc3_runs); \
	cat $(SIGNOFF_LOGS)/summary_fsc3_build.txt $(SIGNOFF_LOGS)/summary_fsc3_core.txt \
	  $(SIGNOFF_LOGS)/summary_fsc3_chip.txt $(SIGNOFF_LOGS)/summary_fsc3_last.txt > $(SIGNOFF_LOGS)/summary_fsc3.txt; \
	echo "=== Sign-off of the derivative took $$(( $$(date +%s) - begin )) s"; \
	cat $(SIGNOFF_LOGS)/summary_fsc3.txt; \
	$(call signoff_verdict,$(SIGNOFF_LOGS)/summary_fsc3.txt,$(SIGNOFF_FSC3_STEPS))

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

signoff-core-run:
	$(call signoff_level,fsc_core)

signoff-chip-run:
	$(call signoff_level,fsc_chip)

# The late change: the patched core on the frozen database, its resynthesized
# RTL for the equivalence proof, and the chip rebuilt around it
SIGNOFF_ECO_CORE_RESULTS = build/core/results/ihp-sg13g2/fsc_core/late_eco
signoff-core-eco-build:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory core-late-eco core-late-synth CORE_THREADS=$(SIGNOFF_THREADS)
	@echo "Core late change built to GDS"

signoff-chip-eco-build:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory chip-eco-gds CHIP_THREADS=$(SIGNOFF_THREADS)
	@echo "Chip with the late change built to GDS"

signoff-core-eco-run:
	$(call signoff_level,fsc_core_eco)

signoff-chip-eco-run:
	$(call signoff_level,fsc_chip_eco)

# Simulations and the equivalence proof
signoff-scan-shift:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory scan-shift SCAN_THREADS=$(SIGNOFF_THREADS)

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

# Release runs of release 2.0
# The command refuses --record with --release, so each level of the
# derivative runs twice: the recorded run into build/signoff/NAME, which the
# own checks read, and the release run into build/signoff/NAME_release.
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

SIGNOFF_HALF_THREADS = $$(( ($(SIGNOFF_THREADS) + 1) / 2 ))

.PHONY: signoff-fsc3-core-recorded signoff-fsc3-core-release signoff-fsc3-chip-recorded signoff-fsc3-chip-release

signoff-fsc3-core-recorded:
	$(call signoff_level,fsc3_core)

signoff-fsc3-core-release:
	$(call signoff_release,fsc3_core)

signoff-fsc3-chip-recorded:
	$(call signoff_level,fsc3_chip)

signoff-fsc3-chip-release:
	$(call signoff_release,fsc3_chip)

# Run the core's two runs one after the other: two at once ran out of memory
# (47 GB), and the second was killed. The chip's two runs fit side by side.
signoff-fsc3-core-run:
	@status=0; \
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory signoff-fsc3-core-recorded || status=1; \
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory signoff-fsc3-core-release || status=1; \
	exit $$status

signoff-fsc3-chip-run:
	@status=0; \
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory signoff-fsc3-chip-recorded SIGNOFF_THREADS=$(SIGNOFF_HALF_THREADS) & recorded=$$!; \
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory signoff-fsc3-chip-release SIGNOFF_THREADS=$(SIGNOFF_HALF_THREADS) || status=1; \
	wait $$recorded || status=1; \
	exit $$status

signoff-fsc3-scan-shift:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory scan-shift SCAN_THREADS=$(SIGNOFF_THREADS) \
	  SCAN_BUILD=$(CURDIR)/build/verify/fsc3_scan SCAN_RESULTS=$(CURDIR)/$(SIGNOFF_FSC3_CORE_BASE) \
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
