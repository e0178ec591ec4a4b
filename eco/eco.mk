# ============================================================================
# eco.mk
# Patched RTL copy of the ECO revision
# ============================================================================

# The root Makefile includes this file and gives BUILD. The base rtl/ stays
# as it is, and the ECO revision is built from a patched copy of it.

ECO_BUILD := $(BUILD)/eco
ECO_RTL   := $(ECO_BUILD)/rtl
ECO_PATCH := eco/rtl.patch
ECO_STAMP := $(ECO_BUILD)/rtl.stamp

# ============================================================================
# Patched copy
# ============================================================================

# The copy is made again when the contents of the patch, of this file or of
# any base RTL file differ from the stamp, or when the copy itself was
# changed. The patch must apply without fuzz, so that a base change under
# one of its hunks stops the build instead of landing in the wrong place.
eco_inputs_sum = { sha256sum $(ECO_PATCH) eco/eco.mk; find rtl -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum | cut -d' ' -f1
eco_copy_sum   = { cd $(ECO_RTL) 2> /dev/null && find . -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum | cut -d' ' -f1

.PHONY: eco-rtl
eco-rtl:
	@mkdir -p $(ECO_BUILD)
	@inputs=$$($(eco_inputs_sum)); \
	if [ -f $(ECO_STAMP) ] && [ -d $(ECO_RTL) ] && \
	   [ "$$(cat $(ECO_STAMP))" = "$$inputs $$($(eco_copy_sum))" ]; then \
	  echo "eco rtl: up to date"; \
	else \
	  rm -rf $(ECO_RTL) $(ECO_STAMP); \
	  cp -r rtl $(ECO_RTL); \
	  if ! patch -p1 -d $(ECO_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_PATCH); then \
	    rm -rf $(ECO_RTL); \
	    echo "eco rtl: FAILED, $(ECO_PATCH) does not apply to rtl/"; \
	    exit 1; \
	  fi; \
	  echo "$$inputs $$($(eco_copy_sum))" > $(ECO_STAMP); \
	  echo "eco rtl: patched copy in $(ECO_RTL)"; \
	fi
