# ============================================================================
# timing.mk
# Flat timing and clock skew across the levels
# ============================================================================

# The root Makefile includes this file after tools/tools.mk and takes BUILD
# and PYTHON from there. The inputs are the sign-off folders of the levels,
# each after a whole run (layout/final.v and parasitics/CORNER.spef).

STA             ?= sta
FLAT_THREADS    ?= 4
FLAT_SIGNOFF    ?= $(BUILD)/signoff
FLAT_TOP_DIR    ?= $(FLAT_SIGNOFF)/p2mp_top-full
FLAT_SLICE_DIR  ?= $(FLAT_SIGNOFF)/lsp_slice-full
FLAT_WALKER_DIR ?= $(FLAT_SIGNOFF)/repl_walker-full
FLAT_BUILD      ?= $(BUILD)/flat
FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= SS FF
SKEW_MODE       ?= func
FLAT_SDC_func   ?= constraints/p2mp_top.func.sdc
FLAT_SDC_shift  ?= constraints/p2mp_top.shift.sdc
FLAT_SLICES     := u_slice0 u_slice1 u_slice2 u_slice3

# The bad-input targets call make again on the root Makefile.
FLAT_MAKE       ?= $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

FLAT_SCRIPTS := timing/session.tcl timing/flat_timing.tcl timing/clock_skew.tcl timing/stitch_spef.py

# ----------------------------------------------------------------------------
# Joined parasitics of one corner
# ----------------------------------------------------------------------------

# $(call flat_spef,CORNER)
define flat_spef
	@mkdir -p $(FLAT_BUILD)/spef/$(1)
	@echo "flat parasitics $(1): joining the top and partition SPEF files"
	@$(PYTHON) timing/stitch_spef.py --top $(FLAT_TOP_DIR)/parasitics/$(1).spef \
	  $(foreach instance,$(FLAT_SLICES),--block $(instance)=$(FLAT_SLICE_DIR)/parasitics/$(1).spef) \
	  --block u_walker=$(FLAT_WALKER_DIR)/parasitics/$(1).spef \
	  --output $(FLAT_BUILD)/spef/$(1) > $(FLAT_BUILD)/spef/$(1).log 2>&1 \
	  || { cat $(FLAT_BUILD)/spef/$(1).log; echo "flat parasitics $(1): FAILED"; exit 1; }
endef

# ----------------------------------------------------------------------------
# One flat session
# ----------------------------------------------------------------------------

# $(call flat_session,SCRIPT,MODE,CORNER,NAME)
define flat_session
	@echo "$(4): running $(1), log in $(FLAT_BUILD)/$(4).log"
	@rm -f $(FLAT_BUILD)/$(4).summary
	@FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(FLAT_SDC_$(2)) \
	  FLAT_LIBERTY_DIR=$(FLAT_BUILD)/liberty/$(4) FLAT_SPEF_DIR=$(FLAT_BUILD)/spef/$(3) \
	  FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_WALKER_DIR=$(FLAT_WALKER_DIR) \
	  FLAT_REPORT=$(FLAT_BUILD)/$(4).rpt FLAT_SUMMARY=$(FLAT_BUILD)/$(4).summary \
	  $(STA) -threads $(FLAT_THREADS) -no_splash -exit $(1) > $(FLAT_BUILD)/$(4).log 2>&1 \
	  && test -s $(FLAT_BUILD)/$(4).summary \
	  || { grep -v "^Warning" $(FLAT_BUILD)/$(4).log | tail -n 20; echo "$(4): FAILED"; exit 1; }
	@cat $(FLAT_BUILD)/$(4).summary
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing clock-skew flat-timing-bad clock-skew-bad
.PHONY: $(addprefix flat-spef-,$(FLAT_CORNERS)) $(addprefix flat-run-,$(FLAT_RUNS)) $(addprefix clock-skew-,$(FLAT_CORNERS))

$(addprefix flat-spef-,$(FLAT_CORNERS)): flat-spef-%:
	$(call flat_spef,$*)

$(addprefix flat-run-,$(FLAT_RUNS)): flat-run-%: flat-spef-$$(lastword $$(subst _, ,$$*))
	$(call flat_session,timing/flat_timing.tcl,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$*)

$(addprefix clock-skew-,$(FLAT_CORNERS)): clock-skew-%: flat-spef-%
	$(call flat_session,timing/clock_skew.tcl,$(SKEW_MODE),$*,skew_$(SKEW_MODE)_$*)

flat-timing: $(addprefix flat-run-,$(FLAT_RUNS))
	@cat $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).summary) > $(FLAT_BUILD)/summary.txt

clock-skew: $(addprefix clock-skew-,$(FLAT_CORNERS))
	@cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/skew_$(SKEW_MODE)_$(corner).summary) > $(FLAT_BUILD)/skew_summary.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A walker folder without parasitics must stop the flat run.
flat-timing-bad:
	@mkdir -p $(FLAT_BUILD)/bad/walker/layout
	@cp $(FLAT_WALKER_DIR)/layout/final.v $(FLAT_BUILD)/bad/walker/layout/final.v
	@if $(FLAT_MAKE) flat-run-func_SS FLAT_WALKER_DIR=$(FLAT_BUILD)/bad/walker \
	    FLAT_BUILD=$(FLAT_BUILD)/bad > $(FLAT_BUILD)/bad/flat.log 2>&1; then \
	  echo "flat-timing-bad: a walker without SPEF passed"; exit 1; \
	fi
	@grep -q "bad/walker/parasitics/SS.spef: No such file" $(FLAT_BUILD)/bad/flat.log \
	  || { cat $(FLAT_BUILD)/bad/flat.log; echo "flat-timing-bad: failed for another reason"; exit 1; }
	@echo "flat-timing-bad: failed as expected on the missing walker SPEF"

# A stopped core clock leaves the registers without an arrival.
clock-skew-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	@if $(FLAT_MAKE) clock-skew-SS FLAT_SDC_func=tests/cases/flat/stopped_clock.sdc \
	    FLAT_BUILD=$(FLAT_BUILD)/bad > $(FLAT_BUILD)/bad/skew.log 2>&1; then \
	  echo "clock-skew-bad: a stopped clock passed"; exit 1; \
	fi
	@grep -q "clock pins have no single clock arrival" $(FLAT_BUILD)/bad/skew.log \
	  || { cat $(FLAT_BUILD)/bad/skew.log; echo "clock-skew-bad: failed for another reason"; exit 1; }
	@echo "clock-skew-bad: failed as expected on the stopped clock"
