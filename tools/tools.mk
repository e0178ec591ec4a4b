# ============================================================================
# tools.mk
# Tool names and command lines of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Each version joins the content hash of the stages that the tool runs.
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION   := $(shell $(PNR_TOOL) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synth_run,TOP,OUT_DIR,SDC,OPTIONS,FILES)
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) $(5)

synth_resets  = $(addprefix -reset ,$(1))
synth_boxes   = $(addprefix -blackbox ,$(1))

SYNTH_SCRIPTS := tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# Runs one layout script, given as the last word
PNR := $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# Pictures come from the open tool, which reads DEF.
OPENROAD := openroad
PYTHON   ?= python3

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equiv_run,TOP,NETLIST,STAGES,WORK_DIR,CLOCKS,SCAN,FILES)
equiv_run = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(THREADS) $(5) $(6) $(7)

EQUIV_SCRIPTS := tools/eqcheck.sh tools/strip_ports.py tools/write_netlist.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call sim_run,FILE_LIST,TOP,SEED)
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# $(call check_sim,FILE_LIST,TOP,SEED,PLUSARGS), threads pinned by CHECK_THREADS
check_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) $(4)

TOOL_VERSIONS = $(SYNTH_VERSION) | $(PNR_VERSION) | $(EQUIV_VERSION)
