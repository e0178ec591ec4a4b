# ============================================================================
# poppy_reset.mk
# Simulator command line of the scan and reset checks
# ============================================================================

# $(call check_sim,FILE_LIST,TOP,SEED,PLUSARGS), threads pinned by CHECK_THREADS
check_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) $(4)
