# ==========================================================================
# stages.mk
# Layout stages of the partition and the top
# ==========================================================================

FLOW_BUILD   ?= build
FLOW_STAMPS  := $(FLOW_BUILD)/stamps

SDC_swc_port ?= constraints/swc_port.sdc
SDC_DEPS_swc_port ?= constraints/swc_port.func.sdc
SDC_swc_top  ?= constraints/swc_top.sdc
SDC_DEPS_swc_top  ?= constraints/swc_top.func.sdc

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its file changes, so a stage
# reruns on new content and never on a new date alone.
$(FLOW_STAMPS)/%.sha: % flow-force
	@mkdir -p $(dir $@)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

.PHONY: flow-force
flow-force:

flow_stamps = $(addprefix $(FLOW_STAMPS)/,$(addsuffix .sha,$(1)))

FLOW_COMMON := flow/load.tcl

PORT_PLACED_DEF  := $(FLOW_BUILD)/swc_port/3_1_gpl.def
PORT_PLACED_V    := $(FLOW_BUILD)/swc_port/3_1_gpl.v
PORT_PLACED_LOGS := $(FLOW_BUILD)/swc_port/logs

# --------------------------------------------------------------------------
# Stage rules of one level
# --------------------------------------------------------------------------

# $(1) design, $(2) target prefix, $(3) inputs that the floorplan also needs
define flow_level

$(1)_DIR := $(FLOW_BUILD)/$(1)
# Every stage reads the constraints again, so each depends on them
$(1)_CFG := flow/$(1).cfg.tcl $(FLOW_COMMON) $(if $(filter swc_top,$(1)),$(wildcard flow/top_*.tcl)) \
            $(SDC_$(1)) $(SDC_DEPS_$(1))
$(1)_LOG := $(FLOW_BUILD)/$(1)/logs
$(1)_RUN  = mkdir -p $$($(1)_LOG) && DESIGN=$(1) BUILD_DIR=$$($(1)_DIR) SDC_FILE=$$(SDC_$(1))

$$($(1)_DIR)/2_1_floorplan.odb: $$(call flow_stamps,$$($(1)_DIR)/synth.v $$(SDC_$(1)) $$(SDC_DEPS_$(1)) flow/floorplan.tcl $$($(1)_CFG) $(3))
	$$($(1)_RUN) $$(call place_and_route,flow/floorplan.tcl,$$($(1)_LOG)/$$(notdir $$(@:.odb=.log))) > /dev/null \
	  || (tail -20 $$($(1)_LOG)/$$(notdir $$(@:.odb=.log)); exit 1)

$$($(1)_DIR)/2_2_scan.odb: $$(call flow_stamps,$$($(1)_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $$($(1)_CFG))
	$$($(1)_RUN) $$(call place_and_route,flow/scan_swap.tcl,$$($(1)_LOG)/$$(notdir $$(@:.odb=.log))) > /dev/null \
	  || (tail -20 $$($(1)_LOG)/$$(notdir $$(@:.odb=.log)); exit 1)

$$($(1)_DIR)/2_3_pdn.odb: $$(call flow_stamps,$$($(1)_DIR)/2_2_scan.odb flow/pdn.tcl $$($(1)_CFG))
	$$($(1)_RUN) $$(call place_and_route,flow/pdn.tcl,$$($(1)_LOG)/$$(notdir $$(@:.odb=.log))) > /dev/null \
	  || (tail -20 $$($(1)_LOG)/$$(notdir $$(@:.odb=.log)); exit 1)

$$($(1)_DIR)/3_1_gpl.odb: $$(call flow_stamps,$$($(1)_DIR)/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/pin_registers.tcl $$($(1)_CFG))
	$$($(1)_RUN) PLACE_STEP=global $$(call place_and_route,flow/place.tcl,$$($(1)_LOG)/$$(notdir $$(@:.odb=.log))) > /dev/null \
	  || (tail -20 $$($(1)_LOG)/$$(notdir $$(@:.odb=.log)); exit 1)

$$($(1)_DIR)/3_1_gpl.check: $$(call flow_stamps,$$($(1)_DIR)/3_1_gpl.odb scripts/check_floorplan.tcl flow/scan_trace.tcl $$($(1)_CFG))
	$$($(1)_RUN) CHECK_STAGE=3_1_gpl $$(call place_and_route,scripts/check_floorplan.tcl,$$($(1)_LOG)/3_1_gpl_check.log) > /dev/null \
	  || (grep -E "^FAIL|check" $$($(1)_LOG)/3_1_gpl_check.log; exit 1)
	grep -E "^floorplan check" $$($(1)_LOG)/3_1_gpl_check.log > $$@

$$($(1)_DIR)/3_place.odb: $$(call flow_stamps,$$($(1)_DIR)/3_1_gpl.odb flow/place.tcl flow/pin_registers.tcl $$($(1)_CFG))
	$$($(1)_RUN) PLACE_STEP=detail $$(call place_and_route,flow/place.tcl,$$($(1)_LOG)/$$(notdir $$(@:.odb=.log))) > /dev/null \
	  || (tail -20 $$($(1)_LOG)/$$(notdir $$(@:.odb=.log)); exit 1)

$$($(1)_DIR)/4_cts.odb: $$(call flow_stamps,$$($(1)_DIR)/3_place.odb flow/cts.tcl $$($(1)_CFG))
	$$($(1)_RUN) $$(call place_and_route,flow/cts.tcl,$$($(1)_LOG)/$$(notdir $$(@:.odb=.log))) > /dev/null \
	  || (tail -20 $$($(1)_LOG)/$$(notdir $$(@:.odb=.log)); exit 1)

$$($(1)_DIR)/5_route.odb: $$(call flow_stamps,$$($(1)_DIR)/4_cts.odb flow/route.tcl $$($(1)_CFG))
	$$($(1)_RUN) $$(call place_and_route,flow/route.tcl,$$($(1)_LOG)/$$(notdir $$(@:.odb=.log))) > /dev/null \
	  || (tail -20 $$($(1)_LOG)/$$(notdir $$(@:.odb=.log)); exit 1)

$$($(1)_DIR)/6_final.odb: $$(call flow_stamps,$$($(1)_DIR)/5_route.odb flow/finish.tcl flow/merge_gds.py $$($(1)_CFG))
	$$($(1)_RUN) $$(call place_and_route,flow/finish.tcl,$$($(1)_LOG)/$$(notdir $$(@:.odb=.log))) > /dev/null \
	  || (tail -20 $$($(1)_LOG)/$$(notdir $$(@:.odb=.log)); exit 1)

$$($(1)_DIR)/6_final.png: $$(call flow_stamps,$$($(1)_DIR)/6_final.odb flow/picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	  -rd gds=$$($(1)_DIR)/6_final.gds -rd out=$$@ > $$($(1)_LOG)/6_final_png.log 2>&1

.PHONY: $(2)-floorplan $(2)-gpl $(2)-place $(2)-cts $(2)-route $(2)-final
$(2)-floorplan: $$($(1)_DIR)/2_3_pdn.odb
$(2)-gpl:       $$($(1)_DIR)/3_1_gpl.odb $$($(1)_DIR)/3_1_gpl.check
$(2)-place:     $$($(1)_DIR)/3_place.odb
$(2)-cts:       $$($(1)_DIR)/4_cts.odb
$(2)-route:     $$($(1)_DIR)/5_route.odb
$(2)-final:     $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.png

endef

# --------------------------------------------------------------------------
# Partition views, one corner a session
# --------------------------------------------------------------------------

PORT_VIEWS := $(FLOW_BUILD)/swc_port/swc_port.lef \
              $(FLOW_BUILD)/swc_port/swc_port.slow.lib \
              $(FLOW_BUILD)/swc_port/swc_port.typical.lib \
              $(FLOW_BUILD)/swc_port/swc_port.fast.lib \
              $(FLOW_BUILD)/swc_port/swc_port.slow.latency \
              $(FLOW_BUILD)/swc_port/swc_port.fast.latency

$(FLOW_BUILD)/swc_port/swc_port.%.lib: $(call flow_stamps,$(FLOW_BUILD)/swc_port/6_final.odb flow/views.tcl tools/pnr.tcl flow/pin_registers.tcl flow/swc_port.cfg.tcl $(FLOW_COMMON))
	mkdir -p $(swc_port_LOG) && DESIGN=swc_port BUILD_DIR=$(FLOW_BUILD)/swc_port SDC_FILE=$(SDC_swc_port) VIEW_CORNER=$* \
	  $(call place_and_route,flow/views.tcl,$(swc_port_LOG)/views_$*.log) > /dev/null \
	  || (tail -20 $(swc_port_LOG)/views_$*.log; exit 1)

$(FLOW_BUILD)/swc_port/swc_port.lef: $(FLOW_BUILD)/swc_port/swc_port.slow.lib

# Pin register latency of each corner, written with its view
$(FLOW_BUILD)/swc_port/swc_port.%.latency: $(FLOW_BUILD)/swc_port/swc_port.%.lib
	test -s $@

.PHONY: port-views
port-views: $(PORT_VIEWS)

$(eval $(call flow_level,swc_port,port,))
$(eval $(call flow_level,swc_top,top,$(PORT_VIEWS)))
