# ============================================================================
# eco_layout.mk
# Tool command lines of the walker's layout ECO
# ============================================================================

# The ECO stages run at a fixed four threads, because their results repeat
# exactly only at one thread count.
ECO_THREADS := 4

# $(call eco_synth_run,TOP,OUT_DIR,SDC,OPTIONS,FILES), the base's script
eco_synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(ECO_THREADS) $(4) $(5)

# Runs one layout script, given as the last word
ECO_PNR := $(PNR_TOOL) -no_init -no_splash -exit -threads $(ECO_THREADS)
