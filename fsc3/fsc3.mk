# Three-lane derivative sources

FSC3_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FSC3_BUILD ?= $(FSC3_ROOT)/build/fsc3
FSC3_SRC = $(FSC3_BUILD)/src

# Release 1.0's sources take the late change first, then the derivative's own
# patches, every one of them required.
FSC3_PATCHES = $(FSC3_ROOT)/eco/rtl.patch $(FSC3_ROOT)/fsc3/rtl.patch \
               $(FSC3_ROOT)/eco/tb.patch $(FSC3_ROOT)/fsc3/tb.patch

# Hash the committed sources and the patches
# The copy is redone only when this hash changes, never on a file date.
FSC3_HASH = { cd $(FSC3_ROOT) && find rtl tb -type f | LC_ALL=C sort | xargs sha256sum; \
              for file in $(FSC3_PATCHES); do echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$file"; done; }

.PHONY: fsc3-src

# Copy rtl/ and tb/ and apply the patches in order
# A patch must apply without fuzz. On any failure the copy and its hash are
# removed, so a half-patched tree is never built.
fsc3-src:
	@for file in $(FSC3_PATCHES); do test -f $$file || { echo "FSC3 SRC FAIL: no patch $$file"; exit 1; }; done
	@mkdir -p $(FSC3_BUILD)
	@$(FSC3_HASH) | sed 's|$(FSC3_ROOT)/||' > $(FSC3_BUILD)/src.sum.new
	@if cmp -s $(FSC3_BUILD)/src.sum.new $(FSC3_BUILD)/src.sum && test -d $(FSC3_SRC)/rtl; then \
	  rm -f $(FSC3_BUILD)/src.sum.new; echo "fsc3-src: $(FSC3_SRC) is up to date"; exit 0; fi; \
	rm -rf $(FSC3_SRC) $(FSC3_BUILD)/src.sum; \
	mkdir -p $(FSC3_SRC); \
	cp -R $(FSC3_ROOT)/rtl $(FSC3_ROOT)/tb $(FSC3_SRC)/; \
	echo "fsc3-src: copied rtl and tb to $(FSC3_SRC)"; \
	for file in $(FSC3_PATCHES); do \
	  echo "fsc3-src: applying $${file#$(FSC3_ROOT)/}"; \
	  if ! patch -d $(FSC3_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$file > $(FSC3_BUILD)/patch.log 2>&1; then \
	    sed 's/^/  /' $(FSC3_BUILD)/patch.log; rm -rf $(FSC3_SRC) $(FSC3_BUILD)/src.sum.new; \
	    echo "FSC3 SRC FAIL: $${file#$(FSC3_ROOT)/} does not apply cleanly"; exit 1; fi; \
	  sed 's/^/  /' $(FSC3_BUILD)/patch.log; \
	done; \
	mv $(FSC3_BUILD)/src.sum.new $(FSC3_BUILD)/src.sum; \
	echo "fsc3-src: $(FSC3_SRC) holds the derivative's sources"

# Core partition of the derivative
# The core flow of release 1.0 runs with the derivative's settings, sources
# and build folder. Its own floorplan scripts count as that stage's inputs.
FSC3_CORE_BUILD ?= $(FSC3_ROOT)/build/fsc3_core
FSC3_CORE_BASE = $(FSC3_CORE_BUILD)/results/ihp-sg13g2/fsc_core/base
# The derivative's core is the timing ECO's result on its routed database.
FSC3_CORE_RESULTS = $(FSC3_CORE_BUILD)/results/ihp-sg13g2/fsc_core/eco
FSC3_CORE_RTL = $(patsubst $(FSC3_ROOT)/rtl/%,$(FSC3_SRC)/rtl/%,$(filter-out %/fsc_chip.v,$(sort $(wildcard $(FSC3_ROOT)/rtl/*.v))))
# The core's fill keeps eight bands of TopMetal2 free, 50 um each, every
# 128 um from 29.76 um above the core's lower edge, and the chip lays its
# straps in them.
FSC3_FILL_RESERVE = 134:29.76:79.76:128:8
# The derivative's core needs Activ fill and a denser Metal2 fill. Filled as
# release 1.0's, it came out at 34.99% Activ and 34.13% Metal2 (12.84% drawn,
# 21.29% fill) against the kit's 35% (AFil.g, M2.j, make signoff on 6a20eea).
# Metal3 to Metal5 keep release 1.0's pattern, but the strips placed polygon
# by polygon come out under the 0.42 um fill space (M3Fil.b to M5Fil.b) where
# a fill polygon splits at a neck narrower than the strip, and --spaced
# leaves those strips out.
FSC3_FILL_ARGS = --activ --dense Metal2 --spaced Metal3 --spaced Metal4 --spaced Metal5
# Each corner's views come from that corner's own extraction: maximum RC at
# the slow corner and minimum at the fast, with the capacitance of the
# platform's one model taken 12% either side, as the sign-off parasitics
# take it.
FSC3_RC_SCALES = slow:1.12 typ:1.0 fast:0.88
FSC3_CORE_ARGS = CORE_BUILD=$(FSC3_CORE_BUILD) CORE_CONFIG=$(FSC3_ROOT)/flow/fsc3/config.mk \
  CORE_RTL="$(FSC3_CORE_RTL)" CORE_FILL_RESERVE=$(FSC3_FILL_RESERVE) CORE_FILL_ARGS="$(FSC3_FILL_ARGS)" \
  CORE_FLOORPLAN_EXTRA="$(addprefix $(FSC3_ROOT)/flow/fsc3/,macros.tcl rows.tcl)" \
  CORE_PLACE_EXTRA="$(addprefix $(FSC3_ROOT)/flow/fsc3/,spares.tcl place_stitch.tcl place_fences.tcl)" \
  CORE_CTS_EXTRA="$(addprefix $(FSC3_ROOT)/flow/fsc3/,repair.sdc repair_shift.sdc cts_repair.tcl)" CORE_GRT_EXTRA="$(FSC3_ROOT)/flow/fsc3/global_route.tcl" \
  CORE_FINAL_EXTRA="$(FSC3_ROOT)/scripts/rc_rules.py" CORE_RC_SCALES="$(FSC3_RC_SCALES)"

FSC3_CORE_TARGETS = synth floorplan place cts grt route final eco size report pictures
.PHONY: $(addprefix fsc3-core-,$(FSC3_CORE_TARGETS))
$(addprefix fsc3-core-,$(FSC3_CORE_TARGETS)): fsc3-core-%: fsc3-src
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory core-$* $(FSC3_CORE_ARGS)

# Chip of the derivative
# The die of 4,380 x 1,752 um is frozen with the derivative's RTL.
# The same pad ring and chip flow around the derivative's core, in a build
# folder of its own.
FSC3_CHIP_BUILD ?= $(FSC3_ROOT)/build/fsc3_chip
FSC3_DIE = --width 4380 --height 1752 --core-def $(FSC3_CORE_BASE)/2_floorplan.def
# The derivative's core draws 133 mW against release 1.0's 118 mW, and close
# to nine tenths of its current comes in through the east and west supply
# pads. Their joints therefore get cuts to the ring, and every joint's cuts
# stand 2.0 um apart.
FSC3_CHIP_ARGS = CHIP_BUILD=$(FSC3_CHIP_BUILD) CHIP_CORE_DIR=$(FSC3_CORE_RESULTS) \
  CHIP_NETLIST_SOURCE=$(FSC3_SRC)/rtl/fsc_chip.v CHIP_CHECK_ARGS="$(FSC3_DIE)" \
  CHIP_JOINT_VIA_PITCH=2.0 CHIP_JOINT_RING_VIAS=1 CHIP_STRAP_BANDS=$(FSC3_FILL_RESERVE)

.PHONY: fsc3-chip-floorplan fsc3-chip-route fsc3-chip-gds
fsc3-chip-floorplan fsc3-chip-route fsc3-chip-gds: fsc3-chip-%: fsc3-src
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory chip-$* $(FSC3_CHIP_ARGS)
