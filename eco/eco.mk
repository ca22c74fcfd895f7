# Late change sources

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= $(ECO_ROOT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL_PATCH ?= $(ECO_ROOT)/eco/rtl.patch
ECO_TB_PATCH ?= $(ECO_ROOT)/eco/tb.patch

# The bench patch is optional, the RTL patch is not
ECO_PATCHES = $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH))

# Hash the frozen sources and the patches
# The copy is redone only when this hash changes, never on a file date.
ECO_HASH = { cd $(ECO_ROOT) && find rtl tb -type f | LC_ALL=C sort | xargs sha256sum; \
             for file in $(ECO_PATCHES); do echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$(basename $$file)"; done; }

.PHONY: eco-src

# Copy rtl/ and tb/ and apply the patches in order
# A patch must apply without fuzz. On any failure the copy and its hash are
# removed, so a half-patched tree is never taken for the late change.
eco-src:
	@test -f $(ECO_RTL_PATCH) || { echo "ECO SRC FAIL: no RTL patch $(ECO_RTL_PATCH)"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	@$(ECO_HASH) > $(ECO_BUILD)/src.sum.new
	@if cmp -s $(ECO_BUILD)/src.sum.new $(ECO_BUILD)/src.sum && test -d $(ECO_SRC)/rtl; then \
	  rm -f $(ECO_BUILD)/src.sum.new; echo "eco-src: $(ECO_SRC) is up to date"; exit 0; fi; \
	rm -rf $(ECO_SRC) $(ECO_BUILD)/src.sum; \
	mkdir -p $(ECO_SRC); \
	cp -R $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SRC)/; \
	echo "eco-src: copied rtl and tb to $(ECO_SRC)"; \
	for file in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$(basename $$file)"; \
	  if ! patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$file > $(ECO_BUILD)/patch.log 2>&1; then \
	    sed 's/^/  /' $(ECO_BUILD)/patch.log; rm -rf $(ECO_SRC) $(ECO_BUILD)/src.sum.new; \
	    echo "ECO SRC FAIL: $$(basename $$file) does not apply cleanly"; exit 1; fi; \
	  sed 's/^/  /' $(ECO_BUILD)/patch.log; \
	done; \
	mv $(ECO_BUILD)/src.sum.new $(ECO_BUILD)/src.sum; \
	echo "eco-src: $(ECO_SRC) holds the patched sources"
