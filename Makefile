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
SIM_EXTRA_RUNS := +test=lost|+test=order|+test=lost +lost_output=0|+test=lost +lost_output=7|+test=link|+test=pause|+test=full|+test=burst|+test=acks|+test=stray|+test=txreset|+test=chain|+test=lanes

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
# side by side with make -j. The top's design checks are the longest chain,
# so they come first.
ci: ci-design-top ci-early-top ci-design-port ci-placed ci-equiv ci-early-port ci-floorplan ci-faults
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
# own checks. Both levels are laid out before either run starts, so that no
# stage writes a GDS while a run judges it; then the two runs go side by
# side. The top's check of levels reads the partition's result only at the
# end of its run, long after the partition's run has ended.
SIGNOFF_LOG := build/signoff-logs

signoff:
	$(MAKE) $(PORT_FINAL_TARGET) $(VIEWS_TARGET) $(TOP_FINAL_TARGET)
	mkdir -p $(SIGNOFF_LOG)
	{ signoff run signoff/swc_port.toml > $(SIGNOFF_LOG)/swc_port.log 2>&1; echo $$? > $(SIGNOFF_LOG)/swc_port.status; } & \
	  partition=$$!; \
	  top=0; signoff run signoff/swc_top.toml || top=$$?; \
	  wait $$partition; \
	  tail -3 $(SIGNOFF_LOG)/swc_port.log; \
	  test $$top = 0 && test "$$(cat $(SIGNOFF_LOG)/swc_port.status)" = 0
	$(MAKE) -k checks

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of both levels from their routed layouts and last sign-off runs,
# which must exist. The layouts are read where the variables point and are
# never rebuilt from here. Each timing tool session takes one level, mode
# and corner, so 'make -j2 views' runs two at a time.
HANDOFF         ?= build/handoff
HANDOFF_WORK    ?= $(HANDOFF)/work
PORT_BUILD      ?= build/swc_port
TOP_BUILD       ?= build/swc_top
SIGNOFF_HELPER  ?= /opt/signoff/sdc.tcl
OPEN_TIMER      ?= openroad -no_init -threads $(TOOL_THREADS) -exit

HANDOFF_LEVELS  := swc_port swc_top
HANDOFF_MODES   := func scan
HANDOFF_CORNERS := SS TT FF

build_of_swc_port   = $(PORT_BUILD)
build_of_swc_top    = $(TOP_BUILD)
signoff_of_swc_port = $(PORT_OUT)
signoff_of_swc_top  = $(TOP_OUT)

# Sign-off's clock gates pass an edge with ENA or SE held at 1. The kit's
# sequential Liberty puts a 'when' on the gated clock arc, with which the
# timer would leave every gated register of scan mode untimed, so run-time
# copies drop it from that arc alone.
ICG_WHEN := when : "(ENA) + (!ENA \* SE)";

$(HANDOFF_WORK)/libraries/done:
	mkdir -p $(@D)
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do \
	  sed '/timing_type : combinational/{n;/$(ICG_WHEN)/d;}' $$file > $(@D)/$$(basename $$file) || exit 1; \
	done
	touch $@

# $(call handoff_env,LEVEL): the inputs of a level's timing sessions
handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_LIBRARIES=$(HANDOFF_WORK)/libraries HANDOFF_BLOCK_VIEWS=$(PORT_BUILD) \
  HANDOFF_DB=$(build_of_$(1))/6_final.odb HANDOFF_DEF=$(build_of_$(1))/6_final.def \
  HANDOFF_SPEF=$(signoff_of_$(1))/parasitics SIGNOFF_HELPER=$(SIGNOFF_HELPER)

# Inputs of a level by content, so that views are remade on a new layout
# or sign-off run and never on a newer date alone
define handoff_inputs
$(HANDOFF_WORK)/$(1).inputs: FORCE
	@test -s $(build_of_$(1))/6_final.odb || { echo "views: no routed layout in $(build_of_$(1))"; exit 1; }
	@test -s $(signoff_of_$(1))/report.json || { echo "views: no sign-off run of $(1) in $(signoff_of_$(1))"; exit 1; }
	@mkdir -p $$(@D)
	@md5sum $(build_of_$(1))/6_final.odb $(build_of_$(1))/6_final.def $(build_of_$(1))/6_final.gds \
	  $(signoff_of_$(1))/report.json $(signoff_of_$(1))/parasitics/*.spef \
	  $(if $(filter swc_top,$(1)),$(PORT_BUILD)/swc_port.*.lib $(PORT_BUILD)/swc_port.lef) \
	  constraints/$(1).*.sdc > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# Netlists, abstract, GDS, parasitics, timing reports of one level
define handoff_level
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1).inputs flow/handoff.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=$(1) HANDOFF_DIR=$$(@D) HANDOFF_DB=$(build_of_$(1))/6_final.odb \
	  $$(call place_and_route,flow/handoff.tcl,$(HANDOFF_WORK)/logs/$(1).handoff.log) > /dev/null \
	  || (tail -20 $(HANDOFF_WORK)/logs/$(1).handoff.log; exit 1)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1).inputs flow/handoff_gds.py
	mkdir -p $$(@D)
	cp $(build_of_$(1))/6_final.gds $$@
	python3 flow/handoff_gds.py $$@ --top $(1) --out $$@.txt \
	  $(if $(filter swc_top,$(1)),--black-box fakeregfile_128x64 --black-box fakeregfile_64x64 --block swc_port=8) \
	  || { rm -f $$@; exit 1; }

$(HANDOFF_WORK)/$(1).spef.done: $(HANDOFF_WORK)/$(1).inputs
	mkdir -p $(HANDOFF)/$(1)
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(signoff_of_$(1))/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(1).$$$$corner.spef || exit 1; \
	done
	echo "ASAP7 has one set of RC rules, so the $(HANDOFF_CORNERS) files of $(1) are one extraction under three names." \
	  > $(HANDOFF)/$(1)/$(1).spef.txt
	touch $$@

$(HANDOFF)/$(1)/timing: $(HANDOFF_WORK)/$(1).inputs
	rm -rf $$@
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $$@/$$$$mode/$$$$corner; \
	  cp $(signoff_of_$(1))/timing/$$$$mode/$$$$corner/*.rpt $$@/$$$$mode/$$$$corner/ || exit 1; \
	done; done
	cp $(signoff_of_$(1))/report.json $$(@D)/signoff.json

HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).gds $(HANDOFF_WORK)/$(1).spef.done $(HANDOFF)/$(1)/timing
endef

# Stand-alone SDC of one mode, timed against the committed one at the
# setup corner, where both must give the same slacks. Sign-off picks each
# clock's reference register at each corner alone, so the SDC takes the
# picks of that corner.
HANDOFF_SDC_CORNER ?= SS

define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(HANDOFF_WORK)/$(1).inputs $(HANDOFF_WORK)/libraries/done \
  flow/handoff_session.tcl flow/handoff_sdc.tcl flow/handoff_check.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	$$(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNERS=$(HANDOFF_SDC_CORNER) \
	  HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_OUT=$$@ HANDOFF_SLACK=$(HANDOFF_WORK)/$(1).$(2).committed.slack \
	  $(OPEN_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/$(1).$(2).sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(1).$(2).sdc.log; rm -f $$@; exit 1; }
	$$(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNERS=$(HANDOFF_SDC_CORNER) \
	  HANDOFF_SDC=$$@ HANDOFF_SLACK=$(HANDOFF_WORK)/$(1).$(2).handoff.slack \
	  $(OPEN_TIMER) flow/handoff_check.tcl > $(HANDOFF_WORK)/logs/$(1).$(2).check.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(1).$(2).check.log; rm -f $$@; exit 1; }
	paste $(HANDOFF_WORK)/$(1).$(2).committed.slack $(HANDOFF_WORK)/$(1).$(2).handoff.slack
	cmp -s $(HANDOFF_WORK)/$(1).$(2).committed.slack $(HANDOFF_WORK)/$(1).$(2).handoff.slack \
	  || { echo "views: $(1) $(2) hand-off SDC slacks differ from the committed SDC's"; rm -f $$@; exit 1; }

HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1).$(2).sdc
endef

# Timing view of one mode and corner, written in a session of its own,
# because with several corners loaded the fast view gets the slow
# clock-to-output
define handoff_liberty
$(HANDOFF)/$(1)/$(1).$(2).$(3).lib: $(HANDOFF)/$(1)/$(1).$(2).sdc flow/handoff_session.tcl flow/handoff_liberty.tcl
	$$(call handoff_env,$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNERS=$(3) HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  $$(call place_and_route,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/logs/$(1).$(2).$(3).lib.log) > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(1).$(2).$(3).lib.log; rm -f $$@; exit 1; }

HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1).$(2).$(3).lib
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_inputs,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_liberty,$(level),$(mode),$(corner))))))

$(HANDOFF)/timing_summary.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).inputs) flow/handoff_timing.py
	mkdir -p $(@D)
	python3 flow/handoff_timing.py $(foreach level,$(HANDOFF_LEVELS),$(level)=$(signoff_of_$(level))) --out $@ > /dev/null

views: $(HANDOFF_VIEWS) $(HANDOFF)/timing_summary.txt
	@cat $(HANDOFF)/timing_summary.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: picture

# Floorplan picture of the routed top for the README
PICTURE ?= doc/layout.png

picture:
	python3 flow/layout_picture.py --def $(TOP_BUILD)/6_final.def --out $(PICTURE) \
	  --lef $(PORT_BUILD)/swc_port.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
