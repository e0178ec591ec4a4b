# ============================================================================
# checks.mk
# Own checks of the ECO revision
# ============================================================================

# The root Makefile includes this file after eco/layout.mk. Each check is the
# base revision's own, run again on the ECO's database, RTL or sign-off
# folders by a call of make with those inputs in place of the base ones.
ECO_MAKE      := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO_TOP_RTL   := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_p2mp_top))
ECO_SIGNOFF   := $(BUILD)/signoff

.PHONY: eco-check-layout eco-scan-shift eco-reset-check eco-flat-timing eco-top-unchanged eco-top-unchanged-bad eco-own-checks

# ----------------------------------------------------------------------------
# Layout targets of the ECO walker
# ----------------------------------------------------------------------------

eco-check-layout: repl_walker_eco-route
	@test -n "$(PYTHON)" || { echo "PYTHON is not set (tools/tools.mk)"; exit 1; }
	$(PYTHON) flow/check_layout_targets.py repl_walker --build $(BUILD) --def $(ECO_WALKER)/6_final.def

# ----------------------------------------------------------------------------
# Scan shift through the walker's chains and the top's, one flop longer
# ----------------------------------------------------------------------------

eco-scan-shift: repl_walker_eco-route
	$(ECO_MAKE) repl_walker-scan-shift p2mp_top-scan-shift SCAN_STAGE=6_final SCAN_BUILD=$(BUILD)/scan-eco \
	  SCAN_DB_repl_walker=$(ECO_WALKER)/6_final.odb SCAN_REPORT_repl_walker=$(ECO_WALKER)/scan_chains.rpt

# ----------------------------------------------------------------------------
# Four-state reset check of the ECO RTL
# ----------------------------------------------------------------------------

eco-reset-check: $(ECO_RTL_TARGET)
	$(ECO_MAKE) reset-check RESET_BUILD=$(BUILD)/reset-eco RTL_p2mp_top="$(ECO_TOP_RTL)"

# ----------------------------------------------------------------------------
# Flat timing and clock arrival with the ECO walker
# ----------------------------------------------------------------------------

# The inputs are the whole sign-off runs of repl_walker_eco and p2mp_top_eco,
# with the base slice's.
eco-flat-timing:
	$(ECO_MAKE) flat-timing clock-skew FLAT_BUILD=$(BUILD)/flat-eco \
	  FLAT_WALKER_DIR=$(ECO_SIGNOFF)/repl_walker_eco-full FLAT_TOP_DIR=$(ECO_SIGNOFF)/p2mp_top_eco-full

# ----------------------------------------------------------------------------
# Top layout of the ECO revision against the base
# ----------------------------------------------------------------------------

# The ECO leaves the top's layout as the base's, which the frozen check of
# p2mp_top_eco can't judge (signoff/pending). The two DEF files must be equal
# byte for byte, and a DEF with one component moved must fail.
eco_same_def = test "$$(sha256sum < $(1))" = "$$(sha256sum < $(2))"

eco-top-unchanged: p2mp_top_eco-gds
	@$(call eco_same_def,$(TOP_ECO)/6_final.def,$(BASE_TOP)/6_final.def) \
	  || { echo "eco-top-unchanged: the ECO top's DEF differs from the base top's"; exit 1; }
	@echo "eco-top-unchanged: the ECO top's DEF equals the base top's, $$(sha256sum < $(BASE_TOP)/6_final.def | cut -c1-16)"

eco-top-unchanged-bad: p2mp_top_eco-gds
	@mkdir -p $(BUILD)/eco-bad
	@awk 'moved == 0 && /^ *- u_walker / { sub(/\( [0-9]+ /, "( 1 "); moved = 1 } { print }' $(TOP_ECO)/6_final.def > $(BUILD)/eco-bad/6_final.def
	@if $(call eco_same_def,$(BUILD)/eco-bad/6_final.def,$(BASE_TOP)/6_final.def); then \
	  echo "eco-top-unchanged-bad: a moved walker passed"; exit 1; \
	fi
	@echo "eco-top-unchanged-bad: the DEF with the walker moved fails as expected"

# ----------------------------------------------------------------------------
# STATUS clear lined up with a drop, at the walker's ports
# ----------------------------------------------------------------------------

# The walker's bench runs its drop_clear test on the ECO RTL copy: the ring
# crossing keeps the top's bench from lining a clear up with a drop, so the
# rule that the drop wins (doc/interface.rst section 9) is judged at the
# walker's ports. The bad input is the same copy with the clear put ahead
# of the drop, which the test must report. WALKER_TB_FILES and the run's
# macros come from tests/tests.mk.
ECO_DROP_BUILD  := $(BUILD)/eco-drop-clear
ECO_DROP_BAD    := tests/cases/eco/clear_wins.patch
# The first failure that the bad input must give
ECO_DROP_FAILURE := a clearing write in the drop's cycle won over the drop

# Walker RTL in RTL_DIR, then the bench
eco_drop_files = $(patsubst $(ECO_RTL)/%,$(1)/%,$(ECO_WALKER_RTL)) $(WALKER_TB_FILES)

# $(call eco_drop_run,DIR,RTL_DIR): one run of drop_clear
eco_drop_run = $(call walker_tb_run,$(1),$(call eco_drop_files,$(2)),+test=drop_clear +revision=eco,drop_clear)

.PHONY: eco-drop-clear eco-drop-clear-bad

eco-drop-clear: $(ECO_RTL_TARGET)
	$(call eco_drop_run,$(ECO_DROP_BUILD),$(ECO_RTL))
	@$(call bench_passed,$(ECO_DROP_BUILD)) \
	  || { echo "eco-drop-clear: FAILED, see $(ECO_DROP_BUILD)/sim.log"; exit 1; }
	@echo "eco-drop-clear: a drop wins over a clearing write in its cycle"

eco-drop-clear-bad: $(ECO_RTL_TARGET)
	$(call rtl_copy_patched,$@,$(ECO_RTL),$(ECO_DROP_BUILD)/bad,$(ECO_DROP_BAD))
	$(call eco_drop_run,$(ECO_DROP_BUILD)/bad,$(ECO_DROP_BUILD)/bad/rtl)
	$(call bench_must_fail,$@,$(ECO_DROP_BUILD)/bad,$(ECO_DROP_FAILURE),a clear that wins over the drop)

# ----------------------------------------------------------------------------
# Configuration port at the start of a partition reset
# ----------------------------------------------------------------------------

# The walker bench's cfg_reset run on the ECO RTL, as cfg-reset runs it on
# the base (tests/tests.mk)
.PHONY: eco-cfg-reset

eco-cfg-reset: $(ECO_RTL_TARGET)
	$(call walker_tb_run,$(CFG_RESET_BUILD)/eco,$(ECO_WALKER_RTL) $(WALKER_TB_FILES),+test=cfg_reset +revision=eco,cfg_reset)
	@$(call bench_passed,$(CFG_RESET_BUILD)/eco) \
	  || { echo "eco-cfg-reset: FAILED, see $(CFG_RESET_BUILD)/eco/sim.log"; exit 1; }
	@echo "eco-cfg-reset: the ECO walker's configuration port closes at the first edge of its reset and answers after the clear"

eco-own-checks: eco-check-layout eco-scan-shift eco-reset-check eco-drop-clear eco-drop-clear-bad eco-cfg-reset eco-top-unchanged eco-top-unchanged-bad
