# ============================================================================
# Makefile
# Build, test and sign-off targets of the replication engine
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.SECONDEXPANSION:

THREADS    ?= 8
BUILD      := build
SIGNOFF    ?= signoff

LEVELS     := lsp_slice repl_walker p2mp_top
PARTITIONS := lsp_slice repl_walker

include tools/tools.mk

# ============================================================================
# Sources
# ============================================================================

PACKAGES := $(sort $(wildcard rtl/*_pkg.sv rtl/*/*_pkg.sv))
WRAPPERS := $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
level_rtl = $(filter-out $(PACKAGES),$(sort $(wildcard rtl/$(1)/*.sv)))

RTL_lsp_slice   := $(PACKAGES) $(WRAPPERS) $(call level_rtl,slice)
RTL_repl_walker := $(PACKAGES) $(WRAPPERS) $(call level_rtl,walker)
RTL_p2mp_top    := $(PACKAGES) $(WRAPPERS) $(call level_rtl,slice) $(call level_rtl,walker) $(call level_rtl,top)

RESETS_lsp_slice   := rst_n
RESETS_repl_walker := rst_n
RESETS_p2mp_top    := rst_n ring_rst_n

CLOCKS_lsp_slice   := clk
CLOCKS_repl_walker := clk
CLOCKS_p2mp_top    := clk,ring_clk

# The top is built with its partitions as black boxes.
BOXES_p2mp_top := $(PARTITIONS)

# Scan shift simulation and four-state reset check
include tests/tests.mk

# Flat timing and clock arrival across the hierarchy
include timing/timing.mk

# Patched RTL of the ECO revision
include eco/eco.mk

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again when the hash of its command, the tool versions and the
# contents of its inputs differs from its stamp, or an output is missing.
# File dates are never read, since a fresh checkout gives every file a new one.
quote = '$(subst ','\'',$(1))'

# $(call stage,LEVEL,STAGE,INPUTS,OUTPUTS,COMMAND)
define stage
@mkdir -p $(BUILD)/$(1)
@stamp=$(BUILD)/$(1)/$(2).stamp; \
log=$(BUILD)/$(1)/$(2).log; \
sum=$$( { printf '%s\n' $(call quote,$(5)) $(call quote,$(TOOL_VERSIONS)); sha256sum $(3); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ] && ls $(4) > /dev/null 2>&1; then \
  echo "$(1) $(2): up to date"; \
else \
  echo "$(1) $(2): running, log in $$log"; \
  rm -f $$stamp; \
  start=$$(date +%s); \
  if ! ( $(5) ) > $$log 2>&1; then \
    tail -n 40 $$log; \
    echo "$(1) $(2): FAILED after $$(( $$(date +%s) - start )) s"; \
    exit 1; \
  fi; \
  ls $(4) > /dev/null; \
  echo "$$sum" > $$stamp; \
  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_TARGETS := $(addsuffix -synth,$(LEVELS))

.PHONY: synth $(SYNTH_TARGETS)
synth: $(SYNTH_TARGETS)

$(SYNTH_TARGETS): %-synth:
	$(call stage,$*,synth,$(RTL_$*) $(SYNTH_SCRIPTS) constraints/$*.func.sdc /opt/signoff/sdc.tcl,$(BUILD)/$*/synth.v,\
	  $(call synth_run,$*,$(BUILD)/$*,constraints/$*.func.sdc,$(call synth_resets,$(RESETS_$*)) $(call synth_boxes,$(BOXES_$*)),$(RTL_$*)))
	@sed 's/^/  /' $(BUILD)/$*/synth_counts.txt

$(addprefix $(BUILD)/,$(addsuffix /synth.v,$(LEVELS))): $(BUILD)/%/synth.v: %-synth

# ============================================================================
# Layout
# ============================================================================

# Floorplan, power grid, scan, placement, pictures and the layout-target
# check, with their own content stamps
FLOW_BUILD := $(BUILD)
include flow/flow.mk
include eco/layout.mk
include eco/checks.mk

.PHONY: floorplan place
floorplan: flow-floorplan
place: flow-place

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_TARGETS := $(addsuffix -equiv,$(LEVELS))

.PHONY: $(EQUIV_TARGETS)

# The placed netlist, with its chains stitched, against the RTL
$(EQUIV_TARGETS): %-equiv: %-place
	$(call stage,$*,equiv,$(RTL_$*) $(EQUIV_SCRIPTS) $(BUILD)/$*/3_place.odb,$(BUILD)/$*/3_place.v,\
	  LAYOUT_DB=$(BUILD)/$*/3_place.odb NETLIST_OUT=$(BUILD)/$*/3_place.v $(PNR) tools/write_netlist.tcl && \
	  $(call equiv_run,$*,$(BUILD)/$*/3_place.v,$(BUILD)/$*/synth_stages,$(BUILD)/$*/equiv,$(CLOCKS_$*),1,$(RTL_$*)))

# ============================================================================
# Sign-off
# ============================================================================

# Function checks of every level: lock, design, bench, coverage and mutants.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ECO_LEVELS       := repl_walker_eco p2mp_top_eco
FUNCTION_TARGETS := $(addsuffix -function,$(LEVELS) $(ECO_LEVELS))
EARLY_TARGETS    := $(addsuffix -early,$(LEVELS))

.PHONY: function early $(FUNCTION_TARGETS) $(EARLY_TARGETS)
function: $(FUNCTION_TARGETS)
early: $(EARLY_TARGETS)

# The ECO levels simulate the patched RTL copy.
$(addsuffix -function,$(ECO_LEVELS)): eco-rtl

$(FUNCTION_TARGETS): %-function:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function/$*

# The walker is judged on its placed DEF, the others on their netlists.
EARLY_INPUT_lsp_slice   := $(BUILD)/lsp_slice/synth.v
EARLY_INPUT_repl_walker := $(BUILD)/repl_walker/placed.def
EARLY_INPUT_p2mp_top    := $(BUILD)/p2mp_top/synth.v

EARLY_STAGE_lsp_slice   := lsp_slice-synth
EARLY_STAGE_repl_walker := repl_walker-place
EARLY_STAGE_p2mp_top    := p2mp_top-synth

$(EARLY_TARGETS): %-early: $$(EARLY_STAGE_$$*)
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(EARLY_INPUT_$*) --out $(BUILD)/signoff-early/$*

# ============================================================================
# Routing, sign-off and hand-off views
# ============================================================================

.PHONY: route gds pictures signoff views views-manifest views-manifest-bad $(addprefix signoff-,$(LEVELS))
route: flow-route
gds: flow-gds
pictures: flow-final-pictures

# One whole sign-off run at a time, the partitions first, since the top's
# level check reads their runs. The base revision comes first, then the ECO
# revision, whose walker starts from the base walker's routed database.
# RECORD=--record renews each level's figures in runs/signoff.csv, and
# RELEASE=--release judges the release bars as well.
RECORD  ?=
RELEASE ?=

$(addprefix signoff-,$(LEVELS)): signoff-%: %-gds
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) $(RECORD) $(RELEASE) --out $(BUILD)/signoff/$*-full

.PHONY: signoff-base signoff-eco signoff-repl_walker_eco signoff-p2mp_top_eco
signoff-repl_walker_eco: repl_walker_eco
	$(SIGNOFF) run signoff/repl_walker_eco.toml -j $(THREADS) $(RECORD) $(RELEASE) --out $(BUILD)/signoff/repl_walker_eco-full

signoff-p2mp_top_eco: p2mp_top_eco-gds
	$(SIGNOFF) run signoff/p2mp_top_eco.toml -j $(THREADS) $(RECORD) $(RELEASE) --out $(BUILD)/signoff/p2mp_top_eco-full

# Every step runs even when one before it fails, and the target fails at the
# end if any step did, so that one call gives every verdict. The goals of
# one step are joined by '+'.
run_all = status=0; $(foreach step,$(1),$(MAKE) $(subst +, ,$(step)) || status=1;) exit $$status

signoff-base:
	@$(call run_all,signoff-lsp_slice signoff-repl_walker signoff-p2mp_top \
	  SCAN_STAGE=6_final+scan-shift+scan-shift-bad reset-check+reset-check-bad reset-ports+reset-ports-bad cfg-reset+cfg-reset-bad \
	  walker-clear-hit+walker-clear-hit-bad \
	  flat-timing+clock-skew+flat-timing-bad+clock-skew-bad check-layout+check-layout-bad)

signoff-eco:
	@$(call run_all,signoff-repl_walker_eco signoff-p2mp_top_eco \
	  eco-scan-shift+eco-reset-check+eco-drop-clear+eco-drop-clear-bad+eco-cfg-reset+eco-check-layout+eco-top-unchanged+eco-top-unchanged-bad eco-flat-timing)

signoff:
	@$(call run_all,signoff-base signoff-eco)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Routed DEF, GDS, netlist, SDC of both modes and SPEF at SS, TT and FF of
# every level, with the LEF abstract and Liberty at SS, TT and FF of each
# partition, copied into build/views/REVISION under the design names. The
# SPEF files are those of the level's whole sign-off run.
REVISION ?= base
VIEWS    := $(BUILD)/views/$(REVISION)

# Design name and build folder of each level. The ECO revision takes the
# walker and the top from their ECO builds and the slice from the base.
VIEW_LEVELS_base := lsp_slice:lsp_slice repl_walker:repl_walker p2mp_top:p2mp_top
VIEW_LEVELS_eco  := lsp_slice:lsp_slice repl_walker:repl_walker_eco p2mp_top:p2mp_top_eco

# The ECO builds come from their own targets, so only the base slice is
# made here. Every file is checked before it is copied, and the folder is
# filled beside the old one and only then put in its place, so that a
# failed copy never leaves a partial set for the manifest.
VIEW_STAGES_base := gds $(foreach part,$(PARTITIONS),$(part)-abstract)
VIEW_STAGES_eco  := lsp_slice-gds lsp_slice-abstract

views: $(VIEW_STAGES_$(REVISION))
	@test -n "$(VIEW_LEVELS_$(REVISION))" || { echo "views: REVISION must be base or eco, not '$(REVISION)'"; exit 1; }
	@rm -rf $(VIEWS).new
	@mkdir -p $(VIEWS).new
	@take() { test -s "$$1" || { echo "views: $$1 is missing"; exit 1; }; cp "$$1" "$(VIEWS).new/$$2"; }; \
	for pair in $(VIEW_LEVELS_$(REVISION)); do \
	  design=$${pair%%:*}; \
	  name=$${pair#*:}; \
	  source=$(BUILD)/$$name; \
	  take $$source/6_final.def $$design.def; \
	  take $$source/6_final.gds $$design.gds; \
	  take $$source/6_final.v $$design.v; \
	  take $$source/6_final.func.sdc $$design.func.sdc; \
	  take $$source/6_final.shift.sdc $$design.shift.sdc; \
	  for corner in SS TT FF; do \
	    take $(BUILD)/signoff/$$name-full/parasitics/$$corner.spef $$design.$$corner.spef; \
	  done; \
	  case " $(PARTITIONS) " in *" $$design "*) \
	    take $$source/$$design.lef $$design.lef; \
	    for corner in ss tt ff; do \
	      take $$source/$${design}_$$corner.lib $${design}_$$corner.lib; \
	    done;; \
	  esac; \
	done
	@rm -rf $(VIEWS)
	@mv $(VIEWS).new $(VIEWS)
	@ls -l $(VIEWS)

# Manifest of the views folder, written into runs/ by its generator. It
# reads the folder as it stands and fails when it is missing or empty.
VIEWS_MANIFEST := runs/views-$(REVISION).rst

views-manifest:
	@$(PYTHON) flow/view_manifest.py $(VIEWS) --revision $(REVISION) > $(VIEWS_MANIFEST).new || { rm -f $(VIEWS_MANIFEST).new; exit 1; }
	@mv $(VIEWS_MANIFEST).new $(VIEWS_MANIFEST)
	@echo "views-manifest: $(VIEWS_MANIFEST) written from $(VIEWS)"

# The manifest must fail on a missing and on an empty folder, on a GDS
# stream cut short and on a SPEF without its date line, and one GDS stream
# written at two dates must give two SHA-256 digests but one digest without
# dates (tests/cases/views/tiny_gds.py writes the streams).
views-manifest-bad:
	@rm -rf $(BUILD)/views-bad
	@mkdir -p $(BUILD)/views-bad/empty
	@if $(PYTHON) flow/view_manifest.py $(BUILD)/views-bad/missing --revision bad > /dev/null; then \
	  echo "views-manifest-bad: a missing folder passed"; exit 1; \
	fi
	@if $(PYTHON) flow/view_manifest.py $(BUILD)/views-bad/empty --revision bad > /dev/null; then \
	  echo "views-manifest-bad: an empty folder passed"; exit 1; \
	fi
	@mkdir -p $(BUILD)/views-bad/dated-1 $(BUILD)/views-bad/dated-2 $(BUILD)/views-bad/cut $(BUILD)/views-bad/undated
	@$(PYTHON) tests/cases/views/tiny_gds.py $(BUILD)/views-bad/dated-1/tiny.gds --date 2026-12-01-10-00-00
	@$(PYTHON) tests/cases/views/tiny_gds.py $(BUILD)/views-bad/dated-2/tiny.gds --date 2027-01-02-11-30-45
	@$(PYTHON) tests/cases/views/tiny_gds.py $(BUILD)/views-bad/cut/tiny.gds --date 2026-12-01-10-00-00 --cut 2
	@printf '*SPEF "ieee 1481-1999"\n*DESIGN "tiny"\n' > $(BUILD)/views-bad/undated/tiny.spef
	@for folder in cut undated; do \
	  if $(PYTHON) flow/view_manifest.py $(BUILD)/views-bad/$$folder --revision bad > /dev/null; then \
	    echo "views-manifest-bad: the $$folder file passed"; exit 1; \
	  fi; \
	done
	@rows=$$(for folder in dated-1 dated-2; do \
	  $(PYTHON) flow/view_manifest.py $(BUILD)/views-bad/$$folder --revision bad | grep -F 'tiny.gds'; \
	 done) || { echo "views-manifest-bad: no digests of the dated GDS"; exit 1; }; \
	set -- $$rows; \
	[ $$# = 8 ] || { echo "views-manifest-bad: no digests of the dated GDS"; exit 1; }; \
	if [ "$$3" = "$$7" ]; then echo "views-manifest-bad: two GDS dates gave one SHA-256"; exit 1; fi; \
	[ "$$4" = "$$8" ] || { echo "views-manifest-bad: the digest without dates differs between two GDS dates"; exit 1; }
	@echo "views-manifest-bad: the missing and the empty folder, a cut GDS and an undated SPEF fail as expected,"
	@echo "views-manifest-bad: and one GDS written at two dates gives one digest without dates"

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci-flow test ci
ci-flow: repl_walker-place repl_walker-equiv early repl_walker-check-layout check-layout-bad
test: function ci-flow own-checks eco-reset-check eco-drop-clear eco-drop-clear-bad eco-cfg-reset views-manifest-bad
ci: test

# ============================================================================
# Helpers
# ============================================================================

# make print-VARIABLE shows the value of a variable
print-%:
	@echo $($*)
