# ============================================================================
# tests.mk
# Scan shift simulation, reset checks and the walker's clear_hit
# ============================================================================

# The root Makefile includes this file after tools/tools.mk. It takes BUILD,
# LEVELS and the RTL_ lists of the levels from the Makefile and PNR, PYTHON
# and SIM_TOOL from tools.mk. The checks take seconds, so they run on every
# call and keep no stamps.


CHECK_THREADS ?= 4
CHECK_SEED    ?= 1
SCAN_BUILD    := $(BUILD)/scan
RESET_BUILD   := $(BUILD)/reset
KIT_VERILOG   := $(FLOW_HOME)/platforms/asap7/verilog

# ============================================================================
# Scan shift simulation
# ============================================================================

SCAN_MACROS := $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v

# Layout stage whose database gives the netlists
SCAN_STAGE ?= 3_place

# Netlists of each level's run, its own first
SCAN_NETLISTS_lsp_slice   := lsp_slice
SCAN_NETLISTS_repl_walker := repl_walker
SCAN_NETLISTS_p2mp_top    := p2mp_top lsp_slice repl_walker

# Chains 4P+K of the top run through chain K of partition P.
SCAN_BLOCKS_p2mp_top := lsp_slice,lsp_slice,lsp_slice,lsp_slice,repl_walker
SCAN_CLOCKS_p2mp_top := clk,ring_clk
SCAN_RESETS_p2mp_top := rst_n,ring_rst_n

scan_option = $(if $(SCAN_$(1)_$(2)),--$(3) $(SCAN_$(1)_$(2)))

# Database and chain report of a level. The ECO revision gives its walker's
# own in SCAN_DB_repl_walker and SCAN_REPORT_repl_walker.
scan_db     = $(or $(SCAN_DB_$(1)),$(BUILD)/$(1)/$(SCAN_STAGE).odb)
scan_report = $(or $(SCAN_REPORT_$(1)),$(BUILD)/$(1)/2_3_stitch.log)

# $(call scan_netlists,LEVEL,DIR): writes DIR/NAME.v from each placed database
define scan_netlists
	@mkdir -p $(2)
	@for pair in $(foreach level,$(SCAN_NETLISTS_$(1)),$(level):$(call scan_db,$(level))); do \
	  level=$${pair%%:*}; \
	  database=$${pair#*:}; \
	  test -f $$database || { echo "$$database is missing"; exit 1; }; \
	  LAYOUT_DB=$$database NETLIST_OUT=$(2)/$$level.v \
	    $(PNR) tests/scan/write_netlist.tcl > $(2)/write_$$level.log 2>&1 \
	    || { tail -n 20 $(2)/write_$$level.log; echo "netlist of $$level not written"; exit 1; }; \
	done
endef

# $(call scan_run,LEVEL,DIR): bench, models and simulation of DIR/*.v
define scan_run
	$(if $(value check_sim),,$(error check_sim is not set, see tools/tools.mk))
	@$(PYTHON) tests/scan/cell_models.py --models $(KIT_VERILOG)/stdcell --output $(2)/cells.v \
	  $(foreach level,$(SCAN_NETLISTS_$(1)),$(2)/$(level).v)
	@$(PYTHON) tests/scan/scan_bench.py --level $(1) --output $(2) --seed $(CHECK_SEED) \
	  $(foreach level,$(SCAN_NETLISTS_$(1)),--report $(level)=$(call scan_report,$(level))) \
	  $(call scan_option,BLOCKS,$(1),blocks) $(call scan_option,CLOCKS,$(1),clocks) $(call scan_option,RESETS,$(1),resets) \
	  $(foreach level,$(SCAN_NETLISTS_$(1)),$(2)/$(level).v) | tee $(2)/chains.txt
	@printf '%s\n' +incdir+$(2) $(2)/cells.v $(SCAN_MACROS) \
	  $(foreach level,$(SCAN_NETLISTS_$(1)),$(2)/$(level).v) tests/scan/scan_shift_tb.sv > $(2)/files.f
	@if $(call check_sim,$(2)/files.f,scan_shift_tb,$(CHECK_SEED)) > $(2)/sim.log 2>&1; then \
	  echo 0 > $(2)/sim.status; \
	else \
	  echo $$? > $(2)/sim.status; \
	fi
	@grep -v "^warning: ce_in" $(2)/sim.log | grep -A 40 "^scan shift" || true
endef

SCAN_TARGETS := $(addsuffix -scan-shift,$(LEVELS))

.PHONY: scan-shift scan-shift-bad $(SCAN_TARGETS)
scan-shift: $(SCAN_TARGETS)

$(SCAN_TARGETS): %-scan-shift: $$(foreach level,$$(SCAN_NETLISTS_$$*),$(BUILD)/$$(level)/$(SCAN_STAGE).stamp)
	$(call scan_netlists,$*,$(SCAN_BUILD)/$*)
	$(call scan_run,$*,$(SCAN_BUILD)/$*)
	@chains=$$(grep -c "^  *[0-9][0-9]*  *[0-9][0-9]*  *[0-9-][0-9]*  *pass$$" $(SCAN_BUILD)/$*/sim.log || true); \
	if [ "$$(cat $(SCAN_BUILD)/$*/sim.status)" != 0 ] || ! grep -q "^scan shift $*: $$chains passed, 0 failed$$" $(SCAN_BUILD)/$*/sim.log \
	   || [ "$$chains" = 0 ]; then \
	  echo "$*-scan-shift: FAILED, see $(SCAN_BUILD)/$*/sim.log"; exit 1; \
	fi; \
	echo "$*-scan-shift: $$chains chains shift with their expected length"

# The check must fail on a walker netlist whose chain 2 skips its 100th flop.
SCAN_BAD_CHAIN := 2
SCAN_BAD_STAGE := 100

scan-shift-bad: $(BUILD)/repl_walker/$(SCAN_STAGE).stamp
	$(call scan_netlists,repl_walker,$(SCAN_BUILD)/bad/intact)
	@$(PYTHON) tests/scan/break_chain.py --level repl_walker --chain $(SCAN_BAD_CHAIN) --stage $(SCAN_BAD_STAGE) \
	  --output $(SCAN_BUILD)/bad/repl_walker.v $(SCAN_BUILD)/bad/intact/repl_walker.v
	$(call scan_run,repl_walker,$(SCAN_BUILD)/bad)
	@if [ "$$(cat $(SCAN_BUILD)/bad/sim.status)" = 0 ]; then \
	  echo "scan-shift-bad: the check passed a broken chain"; exit 1; \
	fi
	@expected=$$(sed -n 's/^localparam int    LENGTHS \[CHAINS\] = .{\(.*\)};$$/\1/p' $(SCAN_BUILD)/bad/scan_chains.svh \
	  | tr -d ' ' | cut -d, -f$$(( $(SCAN_BAD_CHAIN) + 1 ))); \
	grep -Eq "^ +$(SCAN_BAD_CHAIN) +$$expected +$$(( expected - 1 )) +FAIL" $(SCAN_BUILD)/bad/sim.log \
	  && grep -q "^scan shift repl_walker: 3 passed, 1 failed$$" $(SCAN_BUILD)/bad/sim.log \
	  || { echo "scan-shift-bad: failed for another reason, see $(SCAN_BUILD)/bad/sim.log"; exit 1; }
	@echo "scan-shift-bad: the broken chain fails as expected"

# ============================================================================
# Four-state reset check
# ============================================================================

RESET_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv

# Scenario and plusargs of each run, joined by commas
RESET_RUNS := both both,egr_ready core ring both,unknown_data core,unknown_data ring,unknown_data

RESET_BAD_MODULE := rtl/top/egress_stage.sv
RESET_BAD_CASE   := tests/cases/reset/egress_stage.sv

# $(call reset_run,DIR,RTL,RUNS): binds, file list and one simulation a run
define reset_run
	$(if $(value check_sim),,$(error check_sim is not set, see tools/tools.mk))
	@mkdir -p $(1)
	@for model in $(RESET_MODELS); do test -f $$model || { echo "$$model is missing"; exit 1; }; done
	@$(PYTHON) tests/reset/probe_binds.py --output $(1)/probe_binds.sv $(2) > $(1)/probes.txt
	@printf '%s\n' tests/reset/reset_watch_pkg.sv $(2) $(RESET_MODELS) tests/reset/reset_probe.sv \
	  $(1)/probe_binds.sv tests/reset/reset_tb.sv > $(1)/files.f
	@rm -f $(1)/*.status
	@for run in $(3); do \
	  scenario=$${run%%,*}; \
	  plusargs=$$(echo ,$${run#$$scenario} | tr ',' '\n' | sed -n 's/^\(..*\)$$/+\1/p' | tr '\n' ' '); \
	  log=$(1)/$$(echo $$run | tr ',' '_').log; \
	  if $(call check_sim,$(1)/files.f,reset_tb,$(CHECK_SEED),+scenario=$$scenario $$plusargs) > $$log 2>&1; then \
	    echo 0 > $${log%.log}.status; \
	  else \
	    echo $$? > $${log%.log}.status; \
	  fi; \
	  grep -E "^(reset check|  )" $$log | grep -v "before reset" || tail -n 20 $$log; \
	done
endef

.PHONY: reset-check reset-check-bad own-checks

reset-check:
	$(call reset_run,$(RESET_BUILD),$(RTL_p2mp_top),$(RESET_RUNS))
	@failed=0; \
	for run in $(RESET_RUNS); do \
	  log=$(RESET_BUILD)/$$(echo $$run | tr ',' '_').log; \
	  if [ "$$(cat $${log%.log}.status)" != 0 ] || ! grep -q "^reset check .*: [1-9][0-9]* passed, 0 failed$$" $$log; then \
	    echo "reset-check: run $$run FAILED, see $$log"; failed=1; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then exit 1; fi; \
	echo "reset-check: every control output is known after each reset"

# The check must fail with egr_valid unreset in the egress stage.
reset-check-bad:
	@test -f $(RESET_BAD_CASE)
	$(if $(filter $(RESET_BAD_MODULE),$(RTL_p2mp_top)),,$(error $(RESET_BAD_MODULE) is not in the RTL list))
	$(call reset_run,$(RESET_BUILD)/bad,$(patsubst $(RESET_BAD_MODULE),$(RESET_BAD_CASE),$(RTL_p2mp_top)),both)
	@if [ "$$(cat $(RESET_BUILD)/bad/both.status)" = 0 ]; then \
	  echo "reset-check-bad: the check passed an unreset egr_valid"; exit 1; \
	fi
	@grep -q "both resets: FAIL, .*u_egress.probe_egr_valid" $(RESET_BUILD)/bad/both.log \
	  || { echo "reset-check-bad: failed for another reason, see $(RESET_BUILD)/bad/both.log"; exit 1; }
	@echo "reset-check-bad: the unreset egr_valid fails as expected"

# ============================================================================
# A hit during the walker's table clear
# ============================================================================

# The walker bench's clear_hit test on the walker RTL: a hit pushed into the
# table clear after a core reset waits for the clear's end and walks the
# cleared table (tb/README.rst section 2). The test also runs in the
# walker's sign-off configurations as an extra bench; here it is run alone
# with its bad input, the RTL with a clear that stops one row short, which
# the test must report.
WALKER_TB_FILES := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv \
                   model/p2mp_model_pkg.sv tb/p2mp_tb_pkg.sv tb/walker_checks.sv tb/walker_tb.sv
CLEAR_HIT_BUILD := $(BUILD)/walker-clear-hit
CLEAR_HIT_BAD   := tests/cases/walker/short_clear.patch
# The first failure that the bad input must give
CLEAR_HIT_FAILURE := copies from the cleared table, expected 2048

# $(call bench_run,DIR,TOP,FILES,PLUSARGS,PREFIX): file list and one run of
# the bench TOP, whose lines that start with PREFIX, BENCH or ERROR are
# shown
define bench_run
	$(if $(value check_sim),,$(error check_sim is not set, see tools/tools.mk))
	@mkdir -p $(1)
	@for file in $(3); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	@printf '%s\n' $(3) > $(1)/files.f
	@if $(call check_sim,$(1)/files.f,$(2),$(CHECK_SEED),$(4)) > $(1)/sim.log 2>&1; then \
	  echo 0 > $(1)/status; \
	else \
	  echo $$? > $(1)/status; \
	fi
	@grep -E "^($(5)|BENCH|ERROR)" $(1)/sim.log || tail -n 20 $(1)/sim.log
endef

# $(call walker_tb_run,DIR,FILES,PLUSARGS,PREFIX): one run of the walker
# bench. The ECO checks (eco/checks.mk) call it too.
walker_tb_run = $(call bench_run,$(1),walker_tb,$(2),$(3),$(4))

# A run passes when the simulator ends well and the last line is BENCH PASS.
bench_passed = [ "$$(cat $(1)/status)" = 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "BENCH PASS" ] && \
               ! grep -q "BENCH FAIL" $(1)/sim.log

# $(call rtl_copy_patched,TARGET,SRC,DIR,PATCH): DIR/rtl, a copy of the RTL
# folder SRC with the bad-input PATCH applied
define rtl_copy_patched
	@test -f $(4) || { echo "$(4) is missing"; exit 1; }
	@rm -rf $(3)
	@mkdir -p $(3)
	@cp -r $(2) $(3)/rtl
	@patch -p1 -d $(3) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(4) > /dev/null \
	  || { echo "$(1): $(4) does not apply to $(2)"; exit 1; }
endef

# $(call bench_must_fail,TARGET,DIR,FAILURE,WHAT): the run in DIR failed,
# and its first failure is FAILURE (a pattern); WHAT names the bad input
define bench_must_fail
	@if $(call bench_passed,$(2)); then \
	  echo "$(1): the test passed $(4)"; exit 1; \
	fi
	@grep -q "^BENCH FAIL .*$(3)" $(2)/sim.log \
	  || { echo "$(1): failed for another reason, see $(2)/sim.log"; exit 1; }
	@echo "$(1): $(4) fails as expected"
endef

# $(call clear_hit_run,DIR,RTL): one run of clear_hit on the walker RTL
clear_hit_run = $(call walker_tb_run,$(1),$(2) $(WALKER_TB_FILES),+test=clear_hit,clear_hit)

.PHONY: walker-clear-hit walker-clear-hit-bad

walker-clear-hit:
	$(call clear_hit_run,$(CLEAR_HIT_BUILD),$(RTL_repl_walker))
	@$(call bench_passed,$(CLEAR_HIT_BUILD)) \
	  || { echo "walker-clear-hit: FAILED, see $(CLEAR_HIT_BUILD)/sim.log"; exit 1; }
	@echo "walker-clear-hit: a hit pushed into the table clear walks the cleared table"

walker-clear-hit-bad:
	$(call rtl_copy_patched,$@,rtl,$(CLEAR_HIT_BUILD)/bad,$(CLEAR_HIT_BAD))
	$(call clear_hit_run,$(CLEAR_HIT_BUILD)/bad,$(addprefix $(CLEAR_HIT_BUILD)/bad/,$(RTL_repl_walker)))
	$(call bench_must_fail,$@,$(CLEAR_HIT_BUILD)/bad,$(CLEAR_HIT_FAILURE),a clear that stops one row short)

# ============================================================================
# Ports at the start of a core reset
# ============================================================================

# The top-level bench's reset_ports test and the slice bench's reset test
# on the RTL: no port takes a transfer after the first edge of a reset, and
# each opens at its specified edge after the release (tb/README.rst
# sections 2 and 3). The bad input takes the gating of the port flags out
# of the top and the slice, and both tests must report a ready flag still 1
# after edge 1.
TOP_TB_FILES      := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv \
                     model/p2mp_model_pkg.sv tb/p2mp_tb_pkg.sv tb/ingress_driver.sv tb/egress_sink.sv \
                     tb/ring_host.sv tb/p2mp_tb.sv
SLICE_TB_FILES    := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv \
                     model/p2mp_model_pkg.sv tb/p2mp_tb_pkg.sv tb/slice_tb.sv
RESET_PORTS_BUILD := $(BUILD)/reset-ports
RESET_PORTS_BAD   := tests/cases/reset/late_port_flags.patch
# The first failures that the bad input must give
RESET_PORTS_TOP_FAILURE   := ing0_ready 1 after edge 1 of a core reset
RESET_PORTS_SLICE_FAILURE := in_ready 1 after edge 1 of a 1-cycle reset

# $(call reset_ports_runs,DIR,PREFIX): both tests on the RTL files under PREFIX
define reset_ports_runs
	$(call bench_run,$(1)/top,p2mp_tb,$(addprefix $(2),$(RTL_p2mp_top)) $(TOP_TB_FILES),+test=reset_ports,reset ports)
	$(call bench_run,$(1)/slice,slice_tb,$(addprefix $(2),$(RTL_lsp_slice)) $(SLICE_TB_FILES),+test=reset,slice resets)
endef

.PHONY: reset-ports reset-ports-bad

reset-ports:
	$(call reset_ports_runs,$(RESET_PORTS_BUILD),)
	@$(call bench_passed,$(RESET_PORTS_BUILD)/top) \
	  || { echo "reset-ports: reset_ports FAILED, see $(RESET_PORTS_BUILD)/top/sim.log"; exit 1; }
	@$(call bench_passed,$(RESET_PORTS_BUILD)/slice) \
	  || { echo "reset-ports: slice bench FAILED, see $(RESET_PORTS_BUILD)/slice/sim.log"; exit 1; }
	@echo "reset-ports: every port closes after the first edge of a core reset and opens at its edge"

reset-ports-bad:
	$(call rtl_copy_patched,$@,rtl,$(RESET_PORTS_BUILD)/bad,$(RESET_PORTS_BAD))
	$(call reset_ports_runs,$(RESET_PORTS_BUILD)/bad,$(RESET_PORTS_BUILD)/bad/)
	$(call bench_must_fail,$@,$(RESET_PORTS_BUILD)/bad/top,$(RESET_PORTS_TOP_FAILURE),a late ready flag at the top)
	$(call bench_must_fail,$@,$(RESET_PORTS_BUILD)/bad/slice,$(RESET_PORTS_SLICE_FAILURE),a late in_ready at the slice)

# ============================================================================
# Configuration ports at the start of a partition reset
# ============================================================================

# The cfg_reset test of the slice bench and of the walker bench: a master
# that sends whenever it sees cfg_busy 0 meets each partition's reset at
# edge 1 or 2 of the reset, and every request but one sampled at edge 1 is
# answered (tb/README.rst section 2). eco-cfg-reset runs the walker's in the
# ECO revision. The bad input takes the reset out of cfg_busy in both
# partitions, and both tests must report cfg_busy still 0 after edge 1.
CFG_RESET_BUILD := $(BUILD)/cfg-reset
CFG_RESET_BAD   := tests/cases/reset/late_cfg_busy.patch
# The first failure that the bad input must give in each bench
CFG_RESET_FAILURE := cfg_busy 0 after edge 1 of a 1-cycle reset

# $(call cfg_reset_runs,DIR,PREFIX): both tests on the RTL files under PREFIX
define cfg_reset_runs
	$(call bench_run,$(1)/slice,slice_tb,$(addprefix $(2),$(RTL_lsp_slice)) $(SLICE_TB_FILES),+test=cfg_reset,cfg_reset)
	$(call walker_tb_run,$(1)/walker,$(addprefix $(2),$(RTL_repl_walker)) $(WALKER_TB_FILES),+test=cfg_reset,cfg_reset)
endef

.PHONY: cfg-reset cfg-reset-bad

cfg-reset:
	$(call cfg_reset_runs,$(CFG_RESET_BUILD),)
	@$(call bench_passed,$(CFG_RESET_BUILD)/slice) \
	  || { echo "cfg-reset: slice bench FAILED, see $(CFG_RESET_BUILD)/slice/sim.log"; exit 1; }
	@$(call bench_passed,$(CFG_RESET_BUILD)/walker) \
	  || { echo "cfg-reset: walker bench FAILED, see $(CFG_RESET_BUILD)/walker/sim.log"; exit 1; }
	@echo "cfg-reset: the slice's and the walker's configuration ports close at the first edge of their reset and answer after the clear"

cfg-reset-bad:
	$(call rtl_copy_patched,$@,rtl,$(CFG_RESET_BUILD)/bad,$(CFG_RESET_BAD))
	$(call cfg_reset_runs,$(CFG_RESET_BUILD)/bad,$(CFG_RESET_BUILD)/bad/)
	$(call bench_must_fail,$@,$(CFG_RESET_BUILD)/bad/slice,$(CFG_RESET_FAILURE),a late cfg_busy at the slice)
	$(call bench_must_fail,$@,$(CFG_RESET_BUILD)/bad/walker,$(CFG_RESET_FAILURE),a late cfg_busy at the walker)

# ============================================================================
# Group
# ============================================================================

own-checks: scan-shift scan-shift-bad reset-check reset-check-bad walker-clear-hit walker-clear-hit-bad \
            reset-ports reset-ports-bad cfg-reset cfg-reset-bad
