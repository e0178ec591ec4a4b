# ============================================================================
# flow.mk
# Layout stages of every level, rebuilt on content change
# ============================================================================

# Each stage writes build/LEVEL/STAGE.stamp holding a hash of its inputs'
# content, and reruns only when that hash changes. File dates are not used,
# because a fresh checkout gives every source a new date.

FLOW_BUILD       ?= build
FLOW_SDC_DIR     ?= constraints
FLOW_PARTITIONS  := lsp_slice repl_walker
FLOW_LEVELS      := $(FLOW_PARTITIONS) p2mp_top
FLOW_CORNERS     := ss tt ff
FLOW_COMMON      := flow/settings.tcl flow/procs.tcl
FLOW_TIMING      := flow/timing.tcl
FLOW_SCENES      := flow/scenes.tcl

flow_settings = $(FLOW_COMMON) flow/$(1)/settings.tcl
flow_sdc      = $(FLOW_SDC_DIR)/$(1).func.sdc
flow_sdcs     = $(FLOW_SDC_DIR)/$(1).func.sdc $(FLOW_SDC_DIR)/$(1).shift.sdc
flow_gds      = $(if $(filter p2mp_top,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(part)/6_gds.stamp))
flow_blocks   = $(if $(filter p2mp_top,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(part)/abstract.stamp))

# A level's own copy of a stage script, where it has one, replaces the shared one.
flow_script   = $(or $(wildcard flow/$(1)/$(2).tcl),flow/$(2).tcl)

.PHONY: flow-force
flow-force:

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call flow_stage,LEVEL,STAGE,SCRIPT,INPUTS,OUTPUT,ENVIRONMENT[,PROGRAM])
# PROGRAM defaults to the place-and-route tool.
define flow_stage
	@test -n "$(or $(7),$(PNR))" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/$(1)
	@hash=$$( { sha256sum $(3) $(4); echo "$(or $(7),$(PNR) $(PNR_VERSION)) $(6)"; } | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_BUILD)/$(1)/$(2).stamp ] && [ -f $(5) ] && [ "$$(cat $(FLOW_BUILD)/$(1)/$(2).stamp)" = "$$hash" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  echo "$(1) $(2): running $(3)"; \
	  rm -f $(FLOW_BUILD)/$(1)/$(2).stamp; \
	  if LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) FUNC_SDC=$(FLOW_SDC_DIR)/$(1).func.sdc SHIFT_SDC=$(FLOW_SDC_DIR)/$(1).shift.sdc \
	      $(6) $(or $(7),$(PNR)) $(3) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1; then \
	    echo $$hash > $(FLOW_BUILD)/$(1)/$(2).stamp; \
	  else \
	    tail -n 30 $(FLOW_BUILD)/$(1)/$(2).log; \
	    echo "$(1) $(2): failed, see $(FLOW_BUILD)/$(1)/$(2).log"; \
	    exit 1; \
	  fi; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

define flow_level
$(FLOW_BUILD)/$(1)/1_floorplan.stamp: $(FLOW_BUILD)/$(1)/synth.v $(call flow_blocks,$(1)) flow-force
	$$(call flow_stage,$(1),1_floorplan,flow/$(1)/floorplan.tcl,$(call flow_settings,$(1)) $(FLOW_BUILD)/$(1)/synth.v $(call flow_blocks,$(1)),$(FLOW_BUILD)/$(1)/1_floorplan.odb)

$(FLOW_BUILD)/$(1)/1_pdn.stamp: $(FLOW_BUILD)/$(1)/1_floorplan.stamp flow-force
	$$(call flow_stage,$(1),1_pdn,$(if $(filter p2mp_top,$(1)),flow/p2mp_top/pdn.tcl,flow/pdn.tcl),$(call flow_settings,$(1)) $(FLOW_BUILD)/$(1)/1_floorplan.stamp,$(FLOW_BUILD)/$(1)/1_pdn.odb)

$(FLOW_BUILD)/$(1)/2_1_swap.stamp: $(FLOW_BUILD)/$(1)/1_pdn.stamp flow-force
	$$(call flow_stage,$(1),2_1_swap,flow/scan_swap.tcl,$(call flow_settings,$(1)) $(FLOW_BUILD)/$(1)/1_pdn.stamp,$(FLOW_BUILD)/$(1)/2_1_swap.odb)

$(FLOW_BUILD)/$(1)/2_2_gpl.stamp: $(FLOW_BUILD)/$(1)/2_1_swap.stamp flow-force
	$$(call flow_stage,$(1),2_2_gpl,flow/global_place.tcl,$(call flow_settings,$(1)) $(FLOW_TIMING) $(call flow_sdc,$(1)) $(FLOW_BUILD)/$(1)/2_1_swap.stamp,$(FLOW_BUILD)/$(1)/2_2_gpl.odb)

$(FLOW_BUILD)/$(1)/2_3_stitch.stamp: $(FLOW_BUILD)/$(1)/2_2_gpl.stamp flow-force
	$$(call flow_stage,$(1),2_3_stitch,flow/scan_stitch.tcl,$(call flow_settings,$(1)) $(FLOW_BUILD)/$(1)/2_2_gpl.stamp,$(FLOW_BUILD)/$(1)/2_3_stitch.odb)

$(FLOW_BUILD)/$(1)/3_place.stamp: $(FLOW_BUILD)/$(1)/2_3_stitch.stamp flow-force
	$$(call flow_stage,$(1),3_place,flow/place.tcl,$(call flow_settings,$(1)) $(FLOW_TIMING) $(call flow_sdc,$(1)) $(FLOW_BUILD)/$(1)/2_3_stitch.stamp,$(FLOW_BUILD)/$(1)/placed.def)

$(FLOW_BUILD)/$(1)/placed.def $(FLOW_BUILD)/$(1)/3_place.odb: $(FLOW_BUILD)/$(1)/3_place.stamp
	@test -f $$@

$(FLOW_BUILD)/$(1)/4_cts.stamp: $(FLOW_BUILD)/$(1)/3_place.stamp flow-force
	$$(call flow_stage,$(1),4_cts,$(call flow_script,$(1),cts),$(call flow_settings,$(1)) $(FLOW_SCENES) $(call flow_sdcs,$(1)) $(FLOW_BUILD)/$(1)/3_place.stamp,$(FLOW_BUILD)/$(1)/4_cts.odb)

$(FLOW_BUILD)/$(1)/5_1_grt.stamp: $(FLOW_BUILD)/$(1)/4_cts.stamp flow-force
	$$(call flow_stage,$(1),5_1_grt,$(call flow_script,$(1),global_route),$(call flow_settings,$(1)) $(FLOW_SCENES) $(call flow_sdcs,$(1)) $(FLOW_BUILD)/$(1)/4_cts.stamp,$(FLOW_BUILD)/$(1)/5_1_grt.odb)

$(FLOW_BUILD)/$(1)/6_final.stamp: $(FLOW_BUILD)/$(1)/5_1_grt.stamp flow-force
	$$(call flow_stage,$(1),6_final,$(call flow_script,$(1),route),$(call flow_settings,$(1)) $(FLOW_SCENES) $(call flow_sdcs,$(1)) $(FLOW_BUILD)/$(1)/5_1_grt.stamp,$(FLOW_BUILD)/$(1)/6_final.def)

$(FLOW_BUILD)/$(1)/6_gds.stamp: $(FLOW_BUILD)/$(1)/6_final.stamp $(call flow_gds,$(1)) flow-force
	$$(call flow_stage,$(1),6_gds,flow/gds.py,$(FLOW_BUILD)/$(1)/6_final.stamp $(call flow_gds,$(1)),$(FLOW_BUILD)/$(1)/6_final.gds,,$(PYTHON))

$(FLOW_BUILD)/$(1)/6_final.def $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.v: $(FLOW_BUILD)/$(1)/6_final.stamp
	@test -f $$@

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-global-route $(1)-route $(1)-gds $(1)-picture $(1)-final-picture $(1)-check-layout
$(1)-floorplan: $(FLOW_BUILD)/$(1)/1_pdn.stamp
$(1)-place: $(FLOW_BUILD)/$(1)/3_place.stamp
$(1)-cts: $(FLOW_BUILD)/$(1)/4_cts.stamp
$(1)-global-route: $(FLOW_BUILD)/$(1)/5_1_grt.stamp
$(1)-route: $(FLOW_BUILD)/$(1)/6_final.stamp
$(1)-gds: $(FLOW_BUILD)/$(1)/6_gds.stamp

$(1)-final-picture: $(FLOW_BUILD)/$(1)/6_final.stamp
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p doc/images
	LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) PICTURE=doc/images/$(1).png PICTURE_DEF=$(FLOW_BUILD)/$(1)/6_final.def \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl > $(FLOW_BUILD)/$(1)/final_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/final_picture.log; exit 1; }

$(1)-picture: $(FLOW_BUILD)/$(1)/3_place.stamp
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p doc/images
	LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/picture.log; exit 1; }

$(1)-check-layout: $(FLOW_BUILD)/$(1)/3_place.stamp
	@test -n "$(PYTHON)" || { echo "PYTHON is not set (tools/tools.mk)"; exit 1; }
	$(PYTHON) flow/check_layout_targets.py $(1) --build $(FLOW_BUILD)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ----------------------------------------------------------------------------
# Partition abstracts
# ----------------------------------------------------------------------------

# One session for each corner, so that no view takes another corner's delays.
define flow_abstract
$(FLOW_BUILD)/$(1)/abstract_$(2).stamp: $(FLOW_BUILD)/$(1)/6_final.stamp flow-force
	$$(call flow_stage,$(1),abstract_$(2),flow/abstract.tcl,$(call flow_settings,$(1)) $(call flow_sdc,$(1)) $(FLOW_BUILD)/$(1)/6_final.stamp,$(FLOW_BUILD)/$(1)/$(1)_$(2).lib,CORNER=$(2))
endef

define flow_partition
$(FLOW_BUILD)/$(1)/abstract.stamp: $(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/$(1)/abstract_$(corner).stamp)
	@cat $$^ | sha256sum | cut -c1-64 > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

.PHONY: $(1)-abstract
$(1)-abstract: $(FLOW_BUILD)/$(1)/abstract.stamp
endef

$(foreach part,$(FLOW_PARTITIONS),$(foreach corner,$(FLOW_CORNERS),$(eval $(call flow_abstract,$(part),$(corner)))))
$(foreach part,$(FLOW_PARTITIONS),$(eval $(call flow_partition,$(part))))

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

.PHONY: flow-floorplan flow-place flow-route flow-gds flow-pictures flow-final-pictures check-layout check-layout-bad
flow-floorplan: $(foreach level,$(FLOW_LEVELS),$(level)-floorplan)
flow-place: $(foreach level,$(FLOW_LEVELS),$(level)-place)
flow-route: $(foreach level,$(FLOW_LEVELS),$(level)-route)
flow-gds: $(foreach level,$(FLOW_LEVELS),$(level)-gds)
flow-pictures: $(foreach level,$(FLOW_LEVELS),$(level)-picture)
flow-final-pictures: $(foreach level,$(FLOW_LEVELS),$(level)-final-picture)
check-layout: $(foreach level,$(FLOW_LEVELS),$(level)-check-layout)

# The check must fail on a settings copy whose macro orientations and
# fail_map side disagree with the layout.
check-layout-bad: $(FLOW_BUILD)/repl_walker/3_place.stamp
	@test -n "$(PYTHON)" || { echo "PYTHON is not set (tools/tools.mk)"; exit 1; }
	@if $(PYTHON) flow/check_layout_targets.py repl_walker --build $(FLOW_BUILD) \
	    --level-settings tests/cases/layout_targets/repl_walker_bad_settings.tcl > $(FLOW_BUILD)/repl_walker/check_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/repl_walker/check_bad.log; echo "check-layout-bad: the check passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL macros:orientation" $(FLOW_BUILD)/repl_walker/check_bad.log && grep -q "^FAIL pins:sides" $(FLOW_BUILD)/repl_walker/check_bad.log \
	  || { cat $(FLOW_BUILD)/repl_walker/check_bad.log; echo "check-layout-bad: failed for another reason"; exit 1; }
	@grep "^FAIL" $(FLOW_BUILD)/repl_walker/check_bad.log
	@echo "check-layout-bad: the bad input fails as expected"
