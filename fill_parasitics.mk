# Density fill in the setup and hold timing

# Kit and platform views
FILL_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
FILL_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2
FILL_CHECK ?= setup
FILL_CORNER ?= $(if $(filter hold,$(FILL_CHECK)),fast_1p32V_m40C,slow_1p08V_125C)

# Pad and memory views of each corner
# The memories have no -40 C view, so the fast corner takes their -55 C one, as the sign-off run does.
FILL_IO_slow_1p08V_125C = slow_1p08V_3p0V_125C
FILL_IO_fast_1p32V_m40C = fast_1p32V_3p6V_m40C
FILL_SRAM_slow_1p08V_125C = slow_1p08V_125C
FILL_SRAM_fast_1p32V_m40C = fast_1p32V_m55C
FILL_SRAM = $(FILL_SRAM_$(FILL_CORNER))
FILL_LIBS = $(FILL_PLATFORM)/lib/sg13g2_stdcell_$(FILL_CORNER).lib \
  $(FILL_KIT)/libs.ref/sg13g2_io/lib/sg13g2_io_$(FILL_IO_$(FILL_CORNER)).lib \
  $(FILL_KIT)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(FILL_SRAM).lib \
  $(FILL_PLATFORM)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$(FILL_SRAM).lib \
  $(FILL_KIT)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(FILL_SRAM).lib \
  $(FILL_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(FILL_SRAM).lib
FILL_RULES = $(FILL_KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Cut resistances in ohms, as the sign-off extraction sets them
FILL_CUTS = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

# One core, mode and check
# For setup FILL_NAME picks the path list scripts/fill_paths/$(FILL_NAME)_$(FILL_MODE).txt. Hold
# takes the FILL_WORST worst endpoints of the sign-off run instead.
FILL_NAME ?= fsc_core
FILL_MODE ?= func
FILL_GDS ?= build/core/results/ihp-sg13g2/fsc_core/base/6_final.gds
FILL_DEF ?= build/core/results/ihp-sg13g2/fsc_core/base/6_final.def
FILL_SIGNOFF ?= build/signoff/fsc_core
FILL_OUT ?= build/fill_parasitics/$(FILL_NAME)
FILL_TOLERANCE ?= 0.005
FILL_WORST ?= 20
FILL_ARGS ?= --check-extraction
FILL_SELECT = $(if $(filter hold,$(FILL_CHECK)),--worst $(FILL_WORST),--paths scripts/fill_paths/$(FILL_NAME)_$(FILL_MODE).txt)

fill-parasitics:
	python3 scripts/fill_parasitics.py estimate --gds $(FILL_GDS) --def $(FILL_DEF) --signoff $(FILL_SIGNOFF) \
	  --check $(FILL_CHECK) --mode $(FILL_MODE) --corner $(FILL_CORNER) --sdc sdc/fsc_core_$(FILL_MODE).sdc \
	  --root $(CURDIR) --libs "$(FILL_LIBS)" --rules $(FILL_RULES) --cuts "$(FILL_CUTS)" \
	  $(FILL_SELECT) --out $(FILL_OUT) --tolerance $(FILL_TOLERANCE) $(FILL_ARGS)

# Bad inputs, each of which must fail
FILL_CASES = tests/cases/fill_parasitics
FILL_CASE_OUT = build/fill_parasitics_cases

fill-parasitics-case:
	$(call own_case,fill_parasitics_missing_gds,\
	  python3 scripts/fill_parasitics.py estimate --gds $(FILL_CASES)/missing.gds --def $(FILL_CASES)/routed.def \
	  --signoff $(FILL_CASES)/signoff --mode func --sdc sdc/fsc_core_func.sdc --root $(CURDIR) \
	  --libs "$(FILL_LIBS)" --rules $(FILL_RULES) --cuts "$(FILL_CUTS)" \
	  --paths $(FILL_CASES)/paths.txt --out $(FILL_CASE_OUT)/missing_gds,\
	  FAIL cannot read $(FILL_CASES)/missing.gds)
	$(call own_case,fill_parasitics_unreadable_spef,\
	  python3 scripts/fill_parasitics.py compare-spef $(FILL_CASES)/reference.spef $(FILL_CASES)/unreadable.spef \
	  --report $(FILL_CASE_OUT)/unreadable.csv,\
	  FAIL $(FILL_CASES)/unreadable.spef line 25: unreadable capacitance)
	$(call own_case,fill_parasitics_unmatched_net,\
	  python3 scripts/fill_parasitics.py compare-spef $(FILL_CASES)/reference.spef $(FILL_CASES)/renamed.spef \
	  --report $(FILL_CASE_OUT)/renamed.csv,\
	  FAIL cannot match 1 nets)
	$(call own_case,fill_parasitics_baseline_off,\
	  python3 scripts/fill_parasitics.py check-baseline $(FILL_CASES)/timing_off.tsv $(FILL_CASES)/signoff/report.json \
	  --paths $(FILL_CASES)/paths.txt --mode func --tolerance $(FILL_TOLERANCE),\
	  FAIL the baseline differs from the sign-off run by 7.0 ps)
	$(call own_case,fill_parasitics_hold_baseline_off,\
	  python3 scripts/fill_parasitics.py check-baseline $(FILL_CASES)/timing_hold_off.tsv $(FILL_CASES)/signoff/report.json \
	  --ends $(FILL_CASES)/signoff/timing/func/fast_1p32V_m40C/sta.tsv --worst 2 --check hold --mode func \
	  --corner fast_1p32V_m40C --tolerance $(FILL_TOLERANCE),\
	  FAIL the baseline differs from the sign-off run by 6.0 ps)
	@echo "=== fill_parasitics_good_inputs"
	@mkdir -p $(FILL_CASE_OUT)
	python3 scripts/fill_parasitics.py compare-spef $(FILL_CASES)/reference.spef $(FILL_CASES)/filled.spef \
	  --report $(FILL_CASE_OUT)/filled.csv
	python3 scripts/fill_parasitics.py check-baseline $(FILL_CASES)/timing_good.tsv $(FILL_CASES)/signoff/report.json \
	  --paths $(FILL_CASES)/paths.txt --mode func --tolerance $(FILL_TOLERANCE)
	python3 scripts/fill_parasitics.py check-baseline $(FILL_CASES)/timing_hold_good.tsv $(FILL_CASES)/signoff/report.json \
	  --ends $(FILL_CASES)/signoff/timing/func/fast_1p32V_m40C/sta.tsv --worst 2 --check hold --mode func \
	  --corner fast_1p32V_m40C --tolerance $(FILL_TOLERANCE)

.PHONY: fill-parasitics fill-parasitics-case
