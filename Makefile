# ============================================================================
# Makefile
# Build, check and sign off the switch core
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/flow.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_FILES   := $(shell sed -e 's@//.*@@' rtl/files.f)
MODEL_FILES := $(wildcard rtl/macros/*.sv)

json_field   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(1) $(2))
BENCH_TOP    = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES  = $(call json_field,design.json,files)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# build/LEVEL/STAGE.inputs holds the sums of a stage's input files and the
# versions of its tools. It is rewritten only when these change, so a stage
# runs again on new content and never on a newer date alone.
# $(call stage_inputs,LEVEL,STAGE,FILES,SETTINGS)
define stage_inputs
build/$(1)/$(2).inputs: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# Passes only where grep ran and found nothing: $(call no_match,PATTERN,FILES)
no_match = status=0; grep -H -E '$(1)' $(2) || status=$$?; test $$status -eq 1

# Layout stages and the project's own checks
-include flow/stages.mk
-include scripts/checks.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth units equiv

$(eval $(call stage_inputs,swc_port,synth,rtl/files.f $(RTL_FILES) constraints/swc_port.func.sdc $(SYNTH_INPUTS),$(SYNTH_VERSION)))
$(eval $(call stage_inputs,swc_top,synth,rtl/files.f $(RTL_FILES) constraints/swc_top.func.sdc $(SYNTH_INPUTS),$(SYNTH_VERSION)))

synth: build/swc_port/synth.v build/swc_top/synth.v

build/swc_port/synth.v build/swc_top/synth.v: build/%/synth.v: build/%/synth.inputs
	$(call synthesize,$*,build/$*)

# Cell counts by unit, from a run that keeps every module
units: build/swc_port/units/units.txt build/swc_top/units/units.txt

build/swc_port/units/units.txt build/swc_top/units/units.txt: build/%/units/units.txt: build/%/synth.inputs
	@mkdir -p $(@D)
	$(call synthesize_units,$*,build/$*/units)

# Synthesized netlists against the RTL
equiv: build/swc_port/synth.proved build/swc_top/synth.proved

build/swc_port/synth.proved build/swc_top/synth.proved: build/%/synth.proved: build/%/synth.v
	$(call prove,$*,build/$*/synth.v,build/$*/stages,build/$*/proof_synth)
	@touch $@

# ----------------------------------------------------------------------------
# Lint and simulation
# ----------------------------------------------------------------------------

.PHONY: lint unit sim

lint:
	$(call lint,swc_top,$(MODEL_FILES) $(RTL_FILES))

# Every run of the bench that sign-off makes, with the first clock's period
unit:
	SIMULATOR=$(SIM) tests/unit/run_tx.sh
	SIMULATOR=$(SIM) tests/unit/run_queue.sh
	tests/unit/run_eb.sh
	tests/unit/run_port_rx.sh
	tests/unit/run_core.sh

# The bench's runs, then the run that signoff/swc_top.toml lists as an
# extra bench of the same top, the runs that only the partition's bench
# lists and the runs of the partition's extra bench, one run between bars
SIM_EXTRA_RUNS := +test=lost|+test=order|+test=lost +lost_output=0|+test=lost +lost_output=7|+test=link|+test=pause

sim:
	@mkdir -p build/sim
	@{ python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]'; \
	   echo '$(SIM_EXTRA_RUNS)' | tr '|' '\n'; } | \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  echo "bench $$plusargs"; \
	  $(call simulate,rtl/sim.f,$(BENCH_TOP),1,$(BENCH_FILES) $$plusargs +period_ns=1.25) > build/sim/$$name.log 2>&1 || \
	    { tail -20 build/sim/$$name.log; exit 1; }; \
	  tail -1 build/sim/$$name.log | grep -qx 'BENCH PASS' || { tail -20 build/sim/$$name.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing" >&2
	@exit 1
endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Stage names of the layout flow, as flow/stages.mk gives them
PORT_PLACED_TARGET ?= port-gpl
PORT_PLACED_DEF    ?= build/swc_port/3_1_gpl.def
PORT_PLACED_V      ?= build/swc_port/3_1_gpl.v
PORT_PLACED_LOGS   ?= build/swc_port/logs
PORT_PLACED_CHECK  ?= build/swc_port/3_1_gpl.check

.PHONY: ci ci-design-port ci-design-top ci-placed ci-equiv ci-early-port ci-early-top ci-floorplan ci-faults

# The targets are independent but for the placed partition, so CI runs them
# side by side with make -j.
ci: ci-design-port ci-design-top ci-placed ci-equiv ci-early-port ci-early-top ci-floorplan ci-faults
	@echo "CI PASS"

# Each project check against its own good and bad cases
ci-faults: check-faults

ci-design-port:
	signoff run signoff/swc_port.toml --only lock,design,bench,coverage,mutants --out build/ci/port

ci-design-top:
	signoff run signoff/swc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top

# Through global placement of the partition, then its logs and a fresh
# reading of the placed design, which must show no unconstrained endpoint,
# no constraint that matches nothing, no illegal placement and no open supply
ci-placed:
	$(MAKE) $(PORT_PLACED_TARGET)
	test -s $(PORT_PLACED_DEF)
	test -s $(PORT_PLACED_V)
	@mkdir -p build/ci
	ls $(PORT_PLACED_LOGS)/*.log
	$(call no_match,\[ERROR|not found,$(PORT_PLACED_LOGS)/*.log)
	CHECK_DEF=$(PORT_PLACED_DEF) CHECK_SDC=constraints/swc_port.sdc CHECK_REPORT=build/ci/check_setup.rpt \
	  $(call place_and_route,.ci/check_placed.tcl,build/ci/check_placed.log)
	$(call no_match,\[ERROR|not found,build/ci/check_placed.log)

ci-equiv: ci-placed
	$(call prove,swc_port,$(PORT_PLACED_V),build/swc_port/stages,build/ci/proof_port,scan)

ci-early-port: ci-placed
	signoff run signoff/swc_port.toml --early $(PORT_PLACED_DEF) --out build/ci/port_early

ci-early-top: build/swc_top/synth.v
	signoff run signoff/swc_top.toml --early build/swc_top/synth.v --out build/ci/top_early

# The floorplan and scan rules run as the last step of the placement target
ci-floorplan: ci-placed
	test -s $(PORT_PLACED_CHECK)
	cat $(PORT_PLACED_CHECK)

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

PORT_FINAL_TARGET ?= port-final
TOP_FINAL_TARGET  ?= top-final
VIEWS_TARGET      ?= port-views

.PHONY: signoff views

# Every level from its RTL to GDS and through sign-off, then the project's
# own checks. The partition's sign-off runs while the top is laid out, and
# the top's starts once its GDS exists. The top's check of levels reads the
# partition's result only at the end of its run, long after the partition's
# run has ended.
SIGNOFF_LOG := build/signoff-logs

signoff:
	$(MAKE) $(PORT_FINAL_TARGET) $(VIEWS_TARGET)
	mkdir -p $(SIGNOFF_LOG)
	{ signoff run signoff/swc_port.toml > $(SIGNOFF_LOG)/swc_port.log 2>&1; echo $$? > $(SIGNOFF_LOG)/swc_port.status; } & \
	  partition=$$!; \
	  $(MAKE) $(TOP_FINAL_TARGET) && signoff run signoff/swc_top.toml; top=$$?; \
	  wait $$partition; \
	  tail -3 $(SIGNOFF_LOG)/swc_port.log; \
	  test $$top = 0 && test "$$(cat $(SIGNOFF_LOG)/swc_port.status)" = 0
	$(MAKE) -k checks

# Hand-off views of both levels: GDS, LEF, Liberty of the partition,
# netlists, parasitics and constraints per mode
HANDOFF := build/handoff

views: $(HANDOFF)/swc_port/swc_port.v $(HANDOFF)/swc_top/swc_top.v

$(HANDOFF)/swc_port/swc_port.v: $(VIEWS_TARGET) port-final
$(HANDOFF)/swc_top/swc_top.v: $(TOP_FINAL_TARGET)

$(HANDOFF)/%.v:
	mkdir -p $(@D) build/$(notdir $(@D))/logs
	DESIGN=$(notdir $(@D)) BUILD_DIR=build/$(notdir $(@D)) SDC_FILE=constraints/$(notdir $(@D)).sdc HANDOFF_DIR=$(@D) \
	  $(call place_and_route,flow/handoff.tcl,build/$(notdir $(@D))/logs/handoff.log) > /dev/null \
	  || (tail -20 build/$(notdir $(@D))/logs/handoff.log; exit 1)
	cp build/$(notdir $(@D))/6_final.gds $(@D)/$(notdir $(@D)).gds
	cp constraints/$(notdir $(@D)).func.sdc constraints/$(notdir $(@D)).scan.sdc $(@D)/
	if [ $(notdir $(@D)) = swc_port ]; then cp build/swc_port/swc_port.*.lib $(@D)/; fi
	@test -s $(SIGNOFF_OUT)/$(notdir $(@D))/report.json \
	  || (echo "views: no sign-off run of $(notdir $(@D)) in $(SIGNOFF_OUT), so no timing reports"; exit 1)
	for report in $(SIGNOFF_OUT)/$(notdir $(@D))/timing/*/*/*.rpt; do \
	  corner_dir=$$(dirname $$report); \
	  target=$(@D)/timing/$$(basename $$(dirname $$corner_dir))/$$(basename $$corner_dir); \
	  mkdir -p $$target && cp $$report $$target/ || exit 1; \
	done
	cp $(SIGNOFF_OUT)/$(notdir $(@D))/report.json $(@D)/signoff.json
