# ============================================================================
# checks.mk
# Project checks beyond sign-off
# ============================================================================

# Every check writes its log to CHECK_DIR and prints one PASS or FAIL line.
# Run them all with 'make -k checks' to see every miss in one pass.

SIGNOFF_OUT   ?= build/signoff
PORT_OUT      ?= $(SIGNOFF_OUT)/swc_port
TOP_OUT       ?= $(SIGNOFF_OUT)/swc_top
CHECK_DIR     ?= build/checks
CHECK_TIMEOUT ?= 3600
STA           ?= sta -no_init -exit

CHECK_CORNERS ?= SS TT FF
TIMING_MODES  ?= func scan
CELL_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SCAN_PORT_NETLISTS ?= build/swc_port/6_final.v
SCAN_TOP_NETLISTS  ?= build/swc_top/6_final.v build/swc_port/6_final.v

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# $(call timing_check,SCRIPT,LOG,SETTINGS): one sta session, its verdict line shown
timing_check = mkdir -p $(CHECK_DIR); status=0; \
  env $(3) timeout $(CHECK_TIMEOUT) $(STA) $(1) > $(2) 2>&1 || status=$$?; \
  grep -E '^check_[a-z_]+: ' $(2) || echo "$(notdir $(1)): FAIL (cannot run) no verdict, sta exit $$status, see $(2)"; \
  test $$status -eq 0

LEVEL_SETTINGS = CHECK_TOP=swc_top CHECK_TOP_DIR=$(TOP_OUT) CHECK_BLOCKS=swc_port=$(PORT_OUT)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: checks check-gray check-clock-tree check-flat-timing check-slvt check-ir-sum \
        check-scan-shift check-x-reset check-latency check-faults count-boundary-hold

checks: check-gray check-clock-tree check-flat-timing check-slvt check-ir-sum \
        check-scan-shift check-x-reset check-latency count-boundary-hold

# Ten pointer buses per partition: two per lane and two in the transmit FIFO
check-gray:
	@$(call timing_check,scripts/check_gray.tcl,$(CHECK_DIR)/gray.log, \
	  CHECK_TOP=swc_port CHECK_TOP_DIR=$(PORT_OUT) CHECK_SDC=constraints/swc_port.func.sdc CHECK_CORNER=SS CHECK_BUSES=10)

check-clock-tree:
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  ( $(call timing_check,scripts/check_clock_tree.tcl,$(CHECK_DIR)/clock_tree_$$corner.log, \
	    $(LEVEL_SETTINGS) CHECK_SDC=constraints/swc_top.func.sdc CHECK_CORNER=$$corner) ) || failed=1; \
	done; test $$failed -eq 0

check-flat-timing:
	@failed=0; for mode in $(TIMING_MODES); do for corner in SS FF; do \
	  ( $(call timing_check,scripts/check_flat_timing.tcl,$(CHECK_DIR)/flat_$${mode}_$$corner.log, \
	    $(LEVEL_SETTINGS) CHECK_SDC=constraints/swc_top.$$mode.sdc CHECK_EXTRA_SDC=constraints/swc_top.flat.sdc \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner) ) || failed=1; \
	done; done; test $$failed -eq 0

check-slvt:
	@python3 scripts/check_slvt.py swc_port=$(PORT_OUT)/layout/final.v swc_top=$(TOP_OUT)/layout/final.v

check-ir-sum:
	@python3 scripts/check_ir_sum.py $(PORT_OUT)/report.json $(TOP_OUT)/report.json

# The top runs with each partition replaced by shift registers of its traced
# chains, because the flat top with eight partitions is too slow to simulate.
# The partition's own chains are simulated on its netlist by the first run.
check-scan-shift:
	@failed=0; \
	scripts/check_scan_shift.sh --top swc_port --out $(CHECK_DIR)/scan_port $(SCAN_PORT_NETLISTS) || failed=1; \
	scripts/check_scan_shift.sh --top swc_top --out $(CHECK_DIR)/scan_top --abstract swc_port \
	  $(foreach model,$(wildcard rtl/macros/*.sv),--model $(model)) $(SCAN_TOP_NETLISTS) || failed=1; \
	test $$failed -eq 0

# simulate_four_state comes from tools/flow.mk. Left undefined, the check
# gets no command and fails as unable to run.
check-x-reset:
	@scripts/check_x_reset.sh $(CHECK_DIR)/x_reset.log -- \
	  $(call simulate_four_state,rtl/sim.f,x_reset_tb,$(CELL_MODELS) tests/x_reset_tb.sv)

check-latency:
	@scripts/check_latency.sh $(CHECK_DIR)/latency.log -- \
	  $(call simulate_four_state,rtl/sim.f,swc_latency_tb,$(CELL_MODELS) tests/unit/swc_latency_tb.sv)

# Hold cells between the partitions' pins and the top's registers, a count
count-boundary-hold:
	@mkdir -p $(CHECK_DIR)
	@DESIGN=swc_top BUILD_DIR=build/swc_top $(call place_and_route,scripts/count_boundary_hold.tcl,$(CHECK_DIR)/boundary_hold.log) > /dev/null \
	  || (tail -5 $(CHECK_DIR)/boundary_hold.log; exit 1)
	@grep -E '^boundary hold cells' $(CHECK_DIR)/boundary_hold.log

# Each check seen to fail on its own bad case
check-faults:
	@tests/cases/run_check_faults.sh
