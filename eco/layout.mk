# ============================================================================
# layout.mk
# Walker ECO on the base routed database
# ============================================================================

# The ECO revision's RTL is the patched copy that eco-rtl makes. Its walker
# is synthesized with the base's script, its changed cones are copied into
# the base walker's routed database, and the views are written from there
# by the flow's own abstract and GDS scripts.

ECO_RTL        ?= $(BUILD)/eco/rtl
ECO_RTL_TARGET ?= eco-rtl
ECO_WALKER     := $(BUILD)/repl_walker_eco
BASE_WALKER    := $(BUILD)/repl_walker

ECO_WALKER_RTL := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_repl_walker))
ECO_SCRIPTS    := eco/netlist.py eco/cone_patch.py
ECO_LAYOUT_IN  := eco/route.tcl $(call flow_settings,repl_walker) $(FLOW_SCENES) $(call flow_sdcs,repl_walker)

include tools/eco_layout.mk

.PHONY: repl_walker_eco-synth repl_walker_eco-patch repl_walker_eco-route repl_walker_eco-abstract repl_walker_eco-gds repl_walker_eco

# ----------------------------------------------------------------------------
# Synthesis of the ECO revision
# ----------------------------------------------------------------------------

repl_walker_eco-synth: $(ECO_RTL_TARGET)
	$(call stage,repl_walker_eco,synth,$(ECO_WALKER_RTL) $(SYNTH_SCRIPTS) constraints/repl_walker.func.sdc /opt/signoff/sdc.tcl,$(ECO_WALKER)/synth.v,\
	  $(call eco_synth_run,repl_walker,$(ECO_WALKER),constraints/repl_walker.func.sdc,$(call synth_resets,$(RESETS_repl_walker)),$(ECO_WALKER_RTL)))
	@sed 's/^/  /' $(ECO_WALKER)/synth_counts.txt

# ----------------------------------------------------------------------------
# Changed cones against the base layout
# ----------------------------------------------------------------------------

repl_walker_eco-patch: repl_walker_eco-synth repl_walker-synth $(BASE_WALKER)/6_final.stamp
	$(call stage,repl_walker_eco,patch,$(ECO_SCRIPTS) $(BASE_WALKER)/6_final.v $(BASE_WALKER)/synth.v $(ECO_WALKER)/synth.v,$(ECO_WALKER)/eco_patch.tcl,\
	  $(PYTHON) eco/cone_patch.py $(BASE_WALKER)/6_final.v $(BASE_WALKER)/synth.v $(ECO_WALKER)/synth.v \
	    --patch $(ECO_WALKER)/eco_patch.tcl --report $(ECO_WALKER)/eco_patch.rpt)
	@sed 's/^/  /' $(ECO_WALKER)/eco_patch.rpt | sed -n '4,10p'

# ----------------------------------------------------------------------------
# Placement and route of the patch
# ----------------------------------------------------------------------------

repl_walker_eco-route: repl_walker_eco-patch
	$(call stage,repl_walker_eco,6_final,$(ECO_LAYOUT_IN) $(BASE_WALKER)/6_final.odb $(ECO_WALKER)/eco_patch.tcl,$(ECO_WALKER)/6_final.def $(ECO_WALKER)/6_final.spef,\
	  LEVEL=repl_walker FLOW_BUILD=$(BUILD) ECO_DIR=$(ECO_WALKER) ECO_PATCH=$(ECO_WALKER)/eco_patch.tcl $(ECO_PNR) eco/route.tcl)
	@sed 's/^/  /' $(ECO_WALKER)/eco_figures.txt

# ----------------------------------------------------------------------------
# Abstract, timing views and GDS
# ----------------------------------------------------------------------------

# The flow's scripts find the level's files in FLOW_BUILD/LEVEL, so that
# folder is a link to the ECO's own, and the views keep the macro name
# repl_walker that the top instantiates.
eco_view_env = LEVEL=repl_walker FLOW_BUILD=$(ECO_WALKER) FUNC_SDC=constraints/repl_walker.func.sdc SHIFT_SDC=constraints/repl_walker.shift.sdc

define eco_abstract
repl_walker_eco-abstract-$(1): repl_walker_eco-route
	@ln -sfn . $(ECO_WALKER)/repl_walker
	$$(call stage,repl_walker_eco,abstract_$(1),eco/view.tcl flow/abstract.tcl $(call flow_settings,repl_walker) $(call flow_sdc,repl_walker) $(ECO_WALKER)/6_final.stamp,$(ECO_WALKER)/repl_walker_$(1).lib,\
	  $(eco_view_env) CORNER=$(1) VIEW_SCRIPT=flow/abstract.tcl $(ECO_PNR) eco/view.tcl)
endef

$(foreach corner,$(FLOW_CORNERS),$(eval $(call eco_abstract,$(corner))))

repl_walker_eco-abstract: $(foreach corner,$(FLOW_CORNERS),repl_walker_eco-abstract-$(corner))

repl_walker_eco-gds: repl_walker_eco-route
	@ln -sfn . $(ECO_WALKER)/repl_walker
	$(call stage,repl_walker_eco,6_gds,flow/gds.py $(ECO_WALKER)/6_final.stamp,$(ECO_WALKER)/6_final.gds,\
	  $(eco_view_env) $(PYTHON) flow/gds.py)

repl_walker_eco: repl_walker_eco-gds repl_walker_eco-abstract

# ----------------------------------------------------------------------------
# Top on the ECO walker
# ----------------------------------------------------------------------------

# The top keeps its netlist, placement and routing: the ECO walker has the
# base's outline, pins and layer covers. The base top's DEF, netlist and SDC
# files are copied as the ECO top's own. Its DEF is read with the ECO
# walker's abstract and written again, and its GDS is merged with the ECO
# walker's layout in place of the base one.
TOP_ECO  := $(BUILD)/p2mp_top_eco
BASE_TOP := $(BUILD)/p2mp_top

.PHONY: p2mp_top_eco-gds
p2mp_top_eco-gds: repl_walker_eco-gds repl_walker_eco-abstract
	@mkdir -p $(TOP_ECO)
	@ln -sfn . $(TOP_ECO)/p2mp_top
	@for file in 6_final.v 6_final.func.sdc 6_final.shift.sdc; do rm -f $(TOP_ECO)/$$file; cp $(BASE_TOP)/$$file $(TOP_ECO)/$$file; done
	$(call stage,p2mp_top_eco,6_final,eco/top.tcl $(BASE_TOP)/6_final.def $(ECO_WALKER)/repl_walker.lef,$(TOP_ECO)/6_final.def,\
	  LEVEL=p2mp_top ECO_WALKER_LEF=$(ECO_WALKER)/repl_walker.lef ECO_TOP_DEF=$(TOP_ECO)/6_final.def $(ECO_PNR) eco/top.tcl)
	@sed -e "s#^lef $(BASE_WALKER)/#lef $(ECO_WALKER)/#" -e "s#^gds $(BASE_WALKER)/#gds $(ECO_WALKER)/#" $(BASE_TOP)/6_final.views > $(TOP_ECO)/6_final.views
	$(call stage,p2mp_top_eco,6_gds,flow/gds.py $(BASE_TOP)/6_final.def $(TOP_ECO)/6_final.views $(ECO_WALKER)/6_final.gds,$(TOP_ECO)/6_final.gds,\
	  LEVEL=p2mp_top FLOW_BUILD=$(TOP_ECO) $(PYTHON) flow/gds.py)

# ----------------------------------------------------------------------------
# Layout picture of the ECO walker
# ----------------------------------------------------------------------------

.PHONY: repl_walker_eco-final-picture
repl_walker_eco-final-picture: repl_walker_eco-route
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p doc/images
	LEVEL=repl_walker FLOW_BUILD=$(BUILD) PICTURE=doc/images/repl_walker_eco.png PICTURE_DEF=$(ECO_WALKER)/6_final.def \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl > $(ECO_WALKER)/final_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_WALKER)/final_picture.log; exit 1; }
