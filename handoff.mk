# Hand-off views of the two-lane release, frozen and ECO design, and the derivative

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_STA ?= sta
HANDOFF_LAYOUT_EXE ?= openroad
HANDOFF_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
HANDOFF_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

# Frozen database
HANDOFF_FROZEN_CORE ?= build/core/results/ihp-sg13g2/fsc_core/base
HANDOFF_FROZEN_CHIP ?= build/chip
HANDOFF_FROZEN_CORE_RUN ?= build/signoff/fsc_core
HANDOFF_FROZEN_CHIP_RUN ?= build/signoff/fsc_chip
HANDOFF_FROZEN_SDC ?= sdc
HANDOFF_FROZEN_CHIP_RTL ?= rtl/fsc_chip.v
HANDOFF_FROZEN_PAD_ORDER ?= flow/chip/pad_order.txt

# ECO database, with die, pads and constraints of the frozen one
HANDOFF_ECO_CORE ?= build/core/results/ihp-sg13g2/fsc_core/late_eco
HANDOFF_ECO_CHIP ?= build/chip_eco
HANDOFF_ECO_CORE_RUN ?= build/signoff/fsc_core_eco
HANDOFF_ECO_CHIP_RUN ?= build/signoff/fsc_chip_eco
HANDOFF_ECO_SDC ?= sdc
HANDOFF_ECO_CHIP_RTL ?= rtl/fsc_chip.v
HANDOFF_ECO_PAD_ORDER ?= flow/chip/pad_order.txt

# Derivative database, with the timing ECO's core and the patched chip RTL
# Its sign-off runs take the constraints and pad order of the two-lane release.
HANDOFF_FSC3_CORE ?= build/fsc3_core/results/ihp-sg13g2/fsc_core/eco
HANDOFF_FSC3_CHIP ?= build/fsc3_chip
HANDOFF_FSC3_CORE_RUN ?= build/signoff/fsc3_core
HANDOFF_FSC3_CHIP_RUN ?= build/signoff/fsc3_chip
HANDOFF_FSC3_SDC ?= sdc
HANDOFF_FSC3_CHIP_RTL ?= build/fsc3/src/rtl/fsc_chip.v
HANDOFF_FSC3_PAD_ORDER ?= flow/chip/pad_order.txt

# Corners: the sign-off and cell corner, the pads' and the SRAMs'
# The kit's fast SRAM view is at -55 C, against -40 C for cells and pads.
HANDOFF_CORNERS = slow typ fast
HANDOFF_CORNER_slow = slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
HANDOFF_TIMING_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(word 1,$(HANDOFF_CORNER_$(1))).lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(word 2,$(HANDOFF_CORNER_$(1))).lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(sram)_$(word 3,$(HANDOFF_CORNER_$(1))).lib)

HANDOFF_CHIP_LEFS = $(addprefix $(HANDOFF_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef)
HANDOFF_BONDPAD_LEF = $(HANDOFF_PLATFORM)/lef/bondpad_70x70.lef

# Views copied from a database, each as view=source
# The core's flow writes shift-mode Liberty at the slow and fast corners
# only, the corners at which shift mode is signed off.
HANDOFF_SHIFT_CORNERS = slow fast
handoff_copies = \
  gds/fsc_chip.gds=$(HANDOFF_$(1)_CHIP)/fsc_chip.gds \
  gds/fsc_core.gds=$(HANDOFF_$(1)_CORE)/6_final.gds \
  lef/fsc_core.lef=$(HANDOFF_$(1)_CORE)/fsc_core.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/fsc_core_$(corner).lib=$(HANDOFF_$(1)_CORE)/fsc_core_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),lib/fsc_core_shift_$(corner).lib=$(HANDOFF_$(1)_CORE)/fsc_core_shift_$(corner).lib) \
  netlist/fsc_core.v=$(HANDOFF_$(1)_CORE)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),\
    spef/fsc_core_$(corner).spef=$(HANDOFF_$(1)_CORE_RUN)/parasitics/$(word 1,$(HANDOFF_CORNER_$(corner))).spef \
    spef/fsc_chip_$(corner).spef=$(HANDOFF_$(1)_CHIP_RUN)/parasitics/$(word 1,$(HANDOFF_CORNER_$(corner))).spef) \
  $(foreach level,core chip,$(foreach mode,$(HANDOFF_MODES),sdc/fsc_$(level)_$(mode).sdc=$(HANDOFF_$(1)_SDC)/fsc_$(level)_$(mode).sdc)) \
  $(foreach net,VDD VSS,ir/fsc_core_$(net).rpt=$(HANDOFF_$(1)_CORE_RUN)/ir/$(net).log \
    ir/fsc_chip_$(net).rpt=$(HANDOFF_$(1)_CHIP_RUN)/ir/$(net).log)

# Copy one view (arguments: level, view, source)
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@.part && mv $$@.part $$@
HANDOFF_SOURCES += $(3)
endef

# Write the other views of a database (arguments: level, variable prefix)
define handoff_level
HANDOFF_$(2)_FILES = $(foreach pair,$(call handoff_copies,$(2)),$(HANDOFF_DIR)/$(1)/$(firstword $(subst =, ,$(pair)))) \
  $(HANDOFF_DIR)/$(1)/netlist/fsc_chip.v $(HANDOFF_DIR)/$(1)/pads/fsc_chip_pads.csv $(HANDOFF_DIR)/$(1)/ir/ir_total.rpt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
    $(foreach kind,setup hold ports,$(HANDOFF_DIR)/$(1)/timing/$(mode)_$(corner)_$(kind).rpt)))
HANDOFF_SOURCES += $(HANDOFF_$(2)_CHIP)/fsc_chip_final.def $(HANDOFF_$(2)_CHIP_RTL) $(HANDOFF_$(2)_PAD_ORDER) \
  $(HANDOFF_$(2)_CORE_RUN)/report.json $(HANDOFF_$(2)_CHIP_RUN)/report.json

# Write the chip netlist from the routed chip
$(HANDOFF_DIR)/$(1)/netlist/fsc_chip.v: $(HANDOFF_$(2)_CHIP)/fsc_chip_final.def $(HANDOFF_DIR)/$(1)/lef/fsc_core.lef \
                                        $(HANDOFF_CHIP_LEFS) scripts/def_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	NETLIST_LEFS="$(HANDOFF_CHIP_LEFS) $(HANDOFF_DIR)/$(1)/lef/fsc_core.lef" NETLIST_DEF=$$< NETLIST_OUT=$$@.part \
	  $(HANDOFF_LAYOUT_EXE) -no_init -no_splash -threads 1 -exit scripts/def_netlist.tcl \
	  > $(HANDOFF_LOGS)/$(1)/chip_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/chip_netlist.log; echo "Hand-off $(1): no chip netlist"; exit 1; }
	mv $$@.part $$@

# List the pads from the routed chip, its RTL and the pad order
$(HANDOFF_DIR)/$(1)/pads/fsc_chip_pads.csv: $(HANDOFF_$(2)_CHIP)/fsc_chip_final.def $(HANDOFF_$(2)_CHIP_RTL) \
                                            $(HANDOFF_$(2)_PAD_ORDER) $(HANDOFF_BONDPAD_LEF) scripts/pad_list.tcl
	@mkdir -p $$(@D)
	tclsh scripts/pad_list.tcl -def $$< -rtl $(HANDOFF_$(2)_CHIP_RTL) -pad_order $(HANDOFF_$(2)_PAD_ORDER) \
	  -lef $(HANDOFF_BONDPAD_LEF) -output $$@

# Add the static IR drop of both levels per rail
$(HANDOFF_DIR)/$(1)/ir/ir_total.rpt: $(HANDOFF_$(2)_CORE_RUN)/report.json $(HANDOFF_$(2)_CHIP_RUN)/report.json \
                                     $(foreach net,VDD VSS,$(HANDOFF_DIR)/$(1)/ir/fsc_core_$(net).rpt $(HANDOFF_DIR)/$(1)/ir/fsc_chip_$(net).rpt) \
                                     scripts/ir_total.py
	@mkdir -p $$(@D)
	python3 scripts/ir_total.py --core-run $(HANDOFF_$(2)_CORE_RUN) --chip-run $(HANDOFF_$(2)_CHIP_RUN) > $$@.part 2>&1 \
	  || { cat $$@.part; rm -f $$@.part; echo "Hand-off $(1): the IR drop of both levels could not be added"; exit 1; }
	mv $$@.part $$@
	@tail -3 $$@

# Checksum every view
$(HANDOFF_DIR)/$(1)/SHA256SUMS: $$(HANDOFF_$(2)_FILES)
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$(patsubst $(HANDOFF_DIR)/$(1)/%,%,$$^) > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS
	@echo "Hand-off $(1): $$(words $$^) views in $(HANDOFF_DIR)/$(1)"

handoff-$(1): $(HANDOFF_DIR)/$(1)/SHA256SUMS
endef

# Time chip and core flat in one mode at one corner (arguments: level, mode, corner)
# Each session loads one corner alone, because with several loaded the
# views mix their delays.
define handoff_timing
$(foreach kind,setup hold ports,$(HANDOFF_DIR)/$(1)/timing/$(2)_$(3)_$(kind).rpt) &: \
    $(HANDOFF_DIR)/$(1)/netlist/fsc_chip.v $(HANDOFF_DIR)/$(1)/netlist/fsc_core.v \
    $(HANDOFF_DIR)/$(1)/spef/fsc_chip_$(3).spef $(HANDOFF_DIR)/$(1)/spef/fsc_core_$(3).spef \
    $(HANDOFF_DIR)/$(1)/sdc/fsc_chip_$(2).sdc $(HANDOFF_DIR)/$(1)/sdc/fsc_core_$(2).sdc \
    $(call handoff_libs,$(3)) scripts/handoff_timing.tcl scripts/flat_timing.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)/timing $(HANDOFF_LOGS)/$(1)
	@rm -f $(foreach kind,setup hold ports,$(HANDOFF_DIR)/$(1)/timing/$(2)_$(3)_$(kind).rpt)
	@echo "Hand-off $(1): timing $(2) mode at the $(3) corner, log in $(HANDOFF_LOGS)/$(1)/timing_$(2)_$(3).log"
	@FLAT_MODE=$(2) FLAT_CORNER=$(word 1,$(HANDOFF_CORNER_$(3))) FLAT_TOP=fsc_chip FLAT_CORE_INSTANCE=u_core \
	  FLAT_LIBS="$(call handoff_libs,$(3))" \
	  FLAT_NETLISTS="$(HANDOFF_DIR)/$(1)/netlist/fsc_chip.v $(HANDOFF_DIR)/$(1)/netlist/fsc_core.v" \
	  FLAT_CHIP_SPEF=$(HANDOFF_DIR)/$(1)/spef/fsc_chip_$(3).spef FLAT_CORE_SPEF=$(HANDOFF_DIR)/$(1)/spef/fsc_core_$(3).spef \
	  FLAT_SDC=$(HANDOFF_DIR)/$(1)/sdc/fsc_chip_$(2).sdc FLAT_CORE_SDC=$(HANDOFF_DIR)/$(1)/sdc/fsc_core_$(2).sdc \
	  HANDOFF_TIMING_OUT=$(HANDOFF_DIR)/$(1)/timing HANDOFF_TIMING_STEM=$(2)_$(3) \
	  $(HANDOFF_STA) -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl \
	  > $(HANDOFF_LOGS)/$(1)/timing_$(2)_$(3).log 2>&1; status=$$$$?; \
	  grep "^flat_timing: RESULT\|^handoff_timing: DONE" $(HANDOFF_LOGS)/$(1)/timing_$(2)_$(3).log; \
	  test $$$$status -eq 0 && grep -q "^handoff_timing: DONE" $(HANDOFF_LOGS)/$(1)/timing_$(2)_$(3).log \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/timing_$(2)_$(3).log; echo "Hand-off $(1): timing $(2) $(3) failed"; exit 1; }
endef

$(foreach pair,$(call handoff_copies,FROZEN),\
  $(eval $(call handoff_copy,frozen,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))))
$(foreach pair,$(call handoff_copies,ECO),\
  $(eval $(call handoff_copy,eco,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))))
$(foreach pair,$(call handoff_copies,FSC3),\
  $(eval $(call handoff_copy,fsc3,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))))
$(eval $(call handoff_level,frozen,FROZEN))
$(eval $(call handoff_level,eco,ECO))
$(eval $(call handoff_level,fsc3,FSC3))
$(foreach level,frozen eco fsc3,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))
HANDOFF_SOURCES += $(HANDOFF_CHIP_LEFS) $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(call handoff_libs,$(corner)))

# Stop on a missing source
# A source has no prerequisites, so make runs this only when the file is not there.
$(sort $(HANDOFF_SOURCES)):
	@echo "Hand-off: missing $@"
	@exit 1

.PHONY: handoff handoff-frozen handoff-eco handoff-fsc3 handoff-clean handoff-pad-list-case

handoff: handoff-frozen handoff-eco handoff-fsc3

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# Show that the pad list refuses a pad order that the layout does not follow
handoff-pad-list-case:
	@mkdir -p $(HANDOFF_LOGS)
	@if tclsh scripts/pad_list.tcl -def $(HANDOFF_FROZEN_CHIP)/fsc_chip_final.def -rtl $(HANDOFF_FROZEN_CHIP_RTL) \
	     -pad_order tests/cases/pad_list_swapped_order.txt -lef $(HANDOFF_BONDPAD_LEF) \
	     -output $(HANDOFF_LOGS)/pad_list_case.csv > $(HANDOFF_LOGS)/pad_list_case.log 2>&1; then \
	  echo "CASE FAIL: the pad list passed a swapped pad order"; exit 1; fi
	@grep "FAIL u_pad_host_data_1 is out of order on the south side" $(HANDOFF_LOGS)/pad_list_case.log \
	  || { cat $(HANDOFF_LOGS)/pad_list_case.log; echo "CASE FAIL: the pad list failed, but not on the swapped pads"; exit 1; }
	@echo "CASE PASS: the pad list caught the swapped pads"
