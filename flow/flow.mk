# Bianca-VLSU physical flow, included by the project's Makefile

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_SOURCE)/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_VARIANT ?= base
FLOW_DEPTH ?= 4

FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bianca_vlsu/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/bianca_vlsu/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/bianca_vlsu/$(FLOW_VARIANT)
FLOW_PLAN_DIR := $(FLOW_WORK)/plan/$(FLOW_VARIANT)

include $(FLOW_SOURCE)/dont_use.mk

ORFS_BASE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
    TRANSPOSE_DEPTH=$(FLOW_DEPTH) NUM_CORES=8
ORFS := $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_LATE := $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_LATE_DONT_USE)"

FLOW_CHECK := openroad -no_init -no_splash -threads 8 -exit
FLOW_ENV := env BIANCA_FLOW=$(FLOW_SOURCE) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_PLAN=$(FLOW_PLAN_DIR)/plan.tcl \
    FLOW_SDC_FUNC=$(FLOW_PROJECT)/constraints/func.sdc FLOW_SDC_SHIFT=$(FLOW_PROJECT)/constraints/shift.sdc

FLOW_RTL := $(wildcard $(FLOW_PROJECT)/rtl/*.sv)
FLOW_COMMON := $(FLOW_SOURCE)/config.mk $(FLOW_SOURCE)/dont_use.mk $(FLOW_SOURCE)/parasitics.tcl
FLOW_FLOORPLAN := $(FLOW_SOURCE)/floorplan.mk $(FLOW_SOURCE)/floorplan.py $(FLOW_SOURCE)/floorplan.tcl \
    $(FLOW_SOURCE)/scan.tcl $(FLOW_SOURCE)/scan_swap.tcl $(FLOW_SOURCE)/pdn.tcl
FLOW_PLACE_GLOBAL := $(FLOW_SOURCE)/place.mk $(FLOW_SOURCE)/global_place_post.tcl $(FLOW_SOURCE)/scan.tcl \
    $(FLOW_SOURCE)/check.tcl
FLOW_PLACE := $(FLOW_SOURCE)/place.mk $(FLOW_SOURCE)/global_place_post.tcl $(FLOW_SOURCE)/resize_pre.tcl \
    $(FLOW_SOURCE)/detail_place_post.tcl \
    $(FLOW_SOURCE)/check.tcl $(FLOW_SOURCE)/report_place.tcl
FLOW_CTS := $(FLOW_SOURCE)/cts.mk $(FLOW_SOURCE)/cts_pre.tcl $(FLOW_SOURCE)/cts_post.tcl $(FLOW_SOURCE)/clock_tree.tcl
FLOW_ROUTE := $(FLOW_SOURCE)/route.mk $(FLOW_SOURCE)/global_route_post.tcl
FLOW_FINAL := $(FLOW_SOURCE)/final.mk

.PHONY: synth floorplan place-global place cts route final synth-count congestion FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place-global: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Stages are rebuilt when the content of their inputs changes, not their dates. Each stage
# depends on a stamp holding the hashes of its inputs and settings, and the stamp is rewritten
# only when one of them differs from the last build.
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

define flow_stamp
	@mkdir -p $(@D)
	@cd $(FLOW_PROJECT) && { echo "$(2)"; sha256sum $(patsubst $(FLOW_PROJECT)/%,%,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

FLOW_SETTINGS := depth=$(FLOW_DEPTH) variant=$(FLOW_VARIANT) dont_use=$(FLOW_DONT_USE)
FLOW_LATE_SETTINGS := depth=$(FLOW_DEPTH) variant=$(FLOW_VARIANT) dont_use=$(FLOW_LATE_DONT_USE)

# Synthesis reads only the clock period from the SDC
FLOW_SYNTH_CLOCK := $(shell grep -h "^create_clock" $(FLOW_PROJECT)/constraints/func.sdc)

$(FLOW_STAMPS)/synth.sha: FORCE
	$(call flow_stamp,$(FLOW_RTL) $(FLOW_SOURCE)/synth.mk $(FLOW_COMMON),$(FLOW_SETTINGS) $(FLOW_SYNTH_CLOCK))

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_RESULTS)/1_synth.odb FORCE
	$(call flow_stamp,$(FLOW_RESULTS)/1_synth.odb $(FLOW_FLOORPLAN) $(FLOW_COMMON) $(FLOW_SOURCE)/check.tcl,$(FLOW_SETTINGS))

$(FLOW_STAMPS)/place_global.sha: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call flow_stamp,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_PLACE_GLOBAL) $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/place.sha: $(FLOW_RESULTS)/3_3_place_gp.odb FORCE
	$(call flow_stamp,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_PLACE) $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/cts.sha: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call flow_stamp,$(FLOW_RESULTS)/3_place.odb $(FLOW_CTS) $(FLOW_COMMON) $(FLOW_PROJECT)/constraints/func.sdc,$(FLOW_LATE_SETTINGS))

$(FLOW_STAMPS)/route.sha: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call flow_stamp,$(FLOW_RESULTS)/4_cts.odb $(FLOW_ROUTE) $(FLOW_COMMON),$(FLOW_LATE_SETTINGS) route_cores=$(FLOW_ROUTE_CORES))

$(FLOW_STAMPS)/final.sha: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call flow_stamp,$(FLOW_RESULTS)/5_route.odb $(FLOW_FINAL) $(FLOW_COMMON),$(FLOW_LATE_SETTINGS))

# Check a stage in both modes. One that fails keeps its database as *-failed.odb and runs again.
define flow_check
	for mode in func shift; do \
	    $(FLOW_ENV) FLOW_STAGE=$(1) FLOW_MODE=$$mode $(FLOW_CHECK) $(FLOW_SOURCE)/check.tcl \
	        > $(FLOW_LOGS)/$(1)_check_$$mode.log 2>&1; \
	    status=$$?; grep "^check:" $(FLOW_LOGS)/$(1)_check_$$mode.log; \
	    if [ $$status -ne 0 ]; then mv -f $(2) $(basename $(2))-failed.odb; exit 1; fi; \
	done
endef

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS_BASE) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	python3 $(FLOW_SOURCE)/floorplan.py --stat $(FLOW_REPORTS)/synth_stat.txt \
	    --plan $(FLOW_PLAN_DIR)/plan.tcl --make $(FLOW_PLAN_DIR)/outline.mk
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	$(call flow_check,floorplan,$@)

# Placement stops after global placement, where the scan chains are stitched, for the checks of
# CI, and resizing and detailed placement go on from that database. Each step is a make call of
# its own, so that a parallel make never runs two of them at once.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place_global.sha
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io
	$(ORFS) do-3_2_place_iop
	$(ORFS) do-3_3_place_gp
	$(call flow_check,place_global,$@)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place*.odb $(FLOW_RESULTS)/3_place.sdc \
	    $(FLOW_LOGS)/3_4_* $(FLOW_LOGS)/3_5_*
	$(ORFS) do-3_4_place_resized
	$(ORFS) do-3_5_place_dp
	$(ORFS) do-3_place do-3_place.sdc
	$(call flow_check,place,$@)
	$(FLOW_ENV) $(FLOW_CHECK) $(FLOW_SOURCE)/report_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_report.log; \
	    test $${PIPESTATUS[0]} -eq 0
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_IMAGE_ODB=$@ FLOW_IMAGE_PNG=$(FLOW_REPORTS)/3_place.png \
	    $(FLOW_CHECK) $(FLOW_SOURCE)/image.tcl > $(FLOW_LOGS)/3_image.log 2>&1

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(ORFS_LATE) clean_cts
	$(ORFS_LATE) do-cts
	$(call flow_check,cts,$@)

# The router runs alone, on the threads that it can use
FLOW_ROUTE_CORES ?= 14

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha
	$(ORFS_LATE) clean_route
	$(ORFS_LATE) do-5_1_grt
	$(ORFS_LATE) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sha
	$(ORFS_LATE) clean_finish
	$(ORFS_LATE) do-finish
	$(ORFS_LATE) do-gds

# Congestion of the placed design from a trial global route
congestion: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ENV) $(FLOW_CHECK) $(FLOW_SOURCE)/congestion.tcl 2>&1 | tee $(FLOW_LOGS)/3_congestion.log | grep -v GRT-0101; \
	    test $${PIPESTATUS[0]} -eq 0

# Cell counts at both transposer depths, for the choice of TRANSPOSE_DEPTH
synth-count: synth
	$(MAKE) --no-print-directory -f $(FLOW_SOURCE)/flow.mk synth FLOW_VARIANT=depth8 FLOW_DEPTH=8
	grep -H "cells$$" $(FLOW_WORK)/reports/asap7/bianca_vlsu/{base,depth8}/synth_stat.txt

# Hold and transition ECO of a routed variant into a variant of its own: stepping A0 from base
# (eco.tcl, kept as A0 was built), B0 from A0 (eco_b0.tcl). ORFS's finish step then reads only 5_route.odb and 5_route.sdc of the variant.
FLOW_ROOT := $(FLOW_WORK)/results/asap7/bianca_vlsu
FLOW_ECO := $(FLOW_SOURCE)/eco.tcl $(FLOW_SOURCE)/eco_route.tcl $(FLOW_COMMON) $(FLOW_PROJECT)/constraints/func.sdc
FLOW_ECO_B0 := $(FLOW_SOURCE)/eco_b0.tcl $(FLOW_SOURCE)/eco_route.tcl $(FLOW_COMMON) $(FLOW_PROJECT)/constraints/func.sdc

.PHONY: eco b0 route-image

eco: $(FLOW_ROOT)/a0/6_final.gds
b0: $(FLOW_ROOT)/b0/6_final.gds

# ECO of variant $(1) from variant $(2) at stepping $(3), by script $(4). The flow's run target
# writes no time line, so append one in the flow's own format for scripts/step_times.py.
define flow_eco
	mkdir -p $(FLOW_ROOT)/$(1) $(FLOW_WORK)/logs/asap7/bianca_vlsu/$(1)
	env ECO_SOURCE=$(FLOW_ROOT)/$(2)/5_route.odb ECO_RESULTS=$(FLOW_ROOT)/$(1) STEPPING=$(3) \
	    /usr/bin/time -o $(FLOW_ROOT)/$(1)/5_eco.time \
	    -f "Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB." \
	    $(ORFS_LATE) FLOW_VARIANT=$(1) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(FLOW_SOURCE)/$(4) RUN_LOG_NAME_STEM=5_eco
	cat $(FLOW_ROOT)/$(1)/5_eco.time >> $(FLOW_WORK)/logs/asap7/bianca_vlsu/$(1)/5_eco.log
endef

define flow_eco_finish
	$(ORFS_LATE) FLOW_VARIANT=$(1) clean_finish
	$(ORFS_LATE) FLOW_VARIANT=$(1) do-finish
	$(ORFS_LATE) FLOW_VARIANT=$(1) do-gds
endef

$(FLOW_WORK)/stamps/a0/eco.sha: $(FLOW_ROOT)/base/5_route.odb FORCE
	$(call flow_stamp,$(FLOW_ROOT)/base/5_route.odb $(FLOW_ECO),depth=$(FLOW_DEPTH) variant=a0 source=base stepping=A0 dont_use=$(FLOW_LATE_DONT_USE) route_cores=$(FLOW_ROUTE_CORES))

$(FLOW_ROOT)/a0/5_route.odb: $(FLOW_WORK)/stamps/a0/eco.sha
	$(call flow_eco,a0,base,A0,eco.tcl)

$(FLOW_WORK)/stamps/a0/eco_final.sha: $(FLOW_ROOT)/a0/5_route.odb FORCE
	$(call flow_stamp,$(FLOW_ROOT)/a0/5_route.odb $(FLOW_FINAL) $(FLOW_COMMON),depth=$(FLOW_DEPTH) variant=a0 dont_use=$(FLOW_LATE_DONT_USE))

$(FLOW_ROOT)/a0/6_final.gds: $(FLOW_WORK)/stamps/a0/eco_final.sha
	$(call flow_eco_finish,a0)

$(FLOW_WORK)/stamps/b0/eco.sha: $(FLOW_ROOT)/a0/5_route.odb FORCE
	$(call flow_stamp,$(FLOW_ROOT)/a0/5_route.odb $(FLOW_ECO_B0),depth=$(FLOW_DEPTH) variant=b0 source=a0 stepping=B0 dont_use=$(FLOW_LATE_DONT_USE))

$(FLOW_ROOT)/b0/5_route.odb: $(FLOW_WORK)/stamps/b0/eco.sha
	$(call flow_eco,b0,a0,B0,eco_b0.tcl)

$(FLOW_WORK)/stamps/b0/eco_final.sha: $(FLOW_ROOT)/b0/5_route.odb FORCE
	$(call flow_stamp,$(FLOW_ROOT)/b0/5_route.odb $(FLOW_FINAL) $(FLOW_COMMON),depth=$(FLOW_DEPTH) variant=b0 dont_use=$(FLOW_LATE_DONT_USE))

$(FLOW_ROOT)/b0/6_final.gds: $(FLOW_WORK)/stamps/b0/eco_final.sha
	$(call flow_eco_finish,b0)

# Layout picture of a routed variant for runs/, at 480 pixels
IMAGE_VARIANT ?= a0

route-image: $(FLOW_ROOT)/$(IMAGE_VARIANT)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_IMAGE_ODB=$(FLOW_ROOT)/$(IMAGE_VARIANT)/6_final.odb \
	    FLOW_IMAGE_PNG=$(FLOW_PROJECT)/runs/bianca_vlsu_$(IMAGE_VARIANT)_route.png FLOW_IMAGE_VIEW=image_route_view.tcl \
	    $(FLOW_CHECK) $(FLOW_SOURCE)/image.tcl > $(FLOW_WORK)/route_image_$(IMAGE_VARIANT).log 2>&1
	convert $(FLOW_PROJECT)/runs/bianca_vlsu_$(IMAGE_VARIANT)_route.png -colors 64 \
	    PNG8:$(FLOW_PROJECT)/runs/bianca_vlsu_$(IMAGE_VARIANT)_route.png

# Markers of the router's checker on a routed variant, in classes of rule, layer and source kinds
MARKERS_VARIANT ?= a0

.PHONY: markers

markers:
	mkdir -p $(FLOW_PROJECT)/build/markers/$(MARKERS_VARIANT)
	env MARKERS_ODB=$(FLOW_ROOT)/$(MARKERS_VARIANT)/6_final.odb MARKERS_OUTPUT=$(FLOW_PROJECT)/build/markers/$(MARKERS_VARIANT) \
	    $(FLOW_CHECK) $(FLOW_SOURCE)/markers.tcl 2>&1 | tee $(FLOW_PROJECT)/build/markers/$(MARKERS_VARIANT).log; \
	    test $${PIPESTATUS[0]} -eq 0

# Hand-off views of a routed variant
include $(FLOW_SOURCE)/views.mk
