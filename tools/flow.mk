# ============================================================================
# flow.mk
# Tool commands and their standard options
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH         := gatesyn
PNR           := laypnr
SIM           := poppy
EQUIV         := eqcheck

SYNTH_THREADS ?= 8
TOOL_THREADS  ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_INPUTS  := $(SYNTH_SCRIPT) tools/flow.mk
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,LEVEL,FOLDER)
synthesize     = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }

# $(call synthesize_units,LEVEL,FOLDER): every module kept, for counts only
synthesize_units = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) units > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Lint and simulation
# ----------------------------------------------------------------------------

# $(call lint,TOP,FILES)
lint           = $(SYNTH) lint --top $(1) --rules chip --empty-blackboxes --ours tools/lint_cells.sv $(2)

# $(call simulate,FILELIST,TOP,SEED,PLUSARGS), kit cells from the kit's models
CELL_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
simulate       = $(SIM) sim --threads $(TOOL_THREADS) -v $(CELL_MODELS) -f $(1) --top $(2) --seed $(3) $(4)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(2) $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call prove,LEVEL,NETLIST,STAGES,FOLDER[,scan])
prove          = TOOL_THREADS=$(TOOL_THREADS) tools/eqcheck/prove.sh $(1) $(2) $(3) $(4) $(5)

# $(call simulate_four_state,FILELIST,TOP,FILES): four-state run for the X check
simulate_four_state = $(SIM) sim --threads $(TOOL_THREADS) -nospecify -f $(1) --top $(2) --seed 1 $(3)

# ----------------------------------------------------------------------------
# Presence of the tools, for CI
# ----------------------------------------------------------------------------

.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "CI FAIL: $$tool is not installed" >&2; exit 1; }; \
	done
