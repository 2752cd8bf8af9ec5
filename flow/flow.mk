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

FLOW_CHECK := openroad -no_init -no_splash -threads 8 -exit
FLOW_ENV := env BIANCA_FLOW=$(FLOW_SOURCE) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_PLAN=$(FLOW_PLAN_DIR)/plan.tcl \
    FLOW_SDC_FUNC=$(FLOW_PROJECT)/constraints/func.sdc FLOW_SDC_SHIFT=$(FLOW_PROJECT)/constraints/shift.sdc

FLOW_RTL := $(wildcard $(FLOW_PROJECT)/rtl/*.sv)
FLOW_COMMON := $(FLOW_SOURCE)/config.mk $(FLOW_SOURCE)/dont_use.mk $(FLOW_SOURCE)/parasitics.tcl
FLOW_FLOORPLAN := $(FLOW_SOURCE)/floorplan.mk $(FLOW_SOURCE)/floorplan.py $(FLOW_SOURCE)/floorplan.tcl \
    $(FLOW_SOURCE)/scan.tcl $(FLOW_SOURCE)/scan_swap.tcl $(FLOW_SOURCE)/pdn.tcl
FLOW_PLACE := $(FLOW_SOURCE)/place.mk $(FLOW_SOURCE)/global_place_post.tcl $(FLOW_SOURCE)/resize_pre.tcl \
    $(FLOW_SOURCE)/detail_place_post.tcl \
    $(FLOW_SOURCE)/check.tcl $(FLOW_SOURCE)/report_place.tcl
FLOW_CTS := $(FLOW_SOURCE)/cts.mk $(FLOW_SOURCE)/cts_pre.tcl $(FLOW_SOURCE)/cts_post.tcl
FLOW_ROUTE := $(FLOW_SOURCE)/route.mk
FLOW_FINAL := $(FLOW_SOURCE)/final.mk

.PHONY: synth floorplan place cts route final synth-count congestion

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Check a stage in both modes. One that fails keeps its database as *-failed.odb and runs again.
define flow_check
	for mode in func shift; do \
	    $(FLOW_ENV) FLOW_STAGE=$(1) FLOW_MODE=$$mode $(FLOW_CHECK) $(FLOW_SOURCE)/check.tcl \
	        > $(FLOW_LOGS)/$(1)_check_$$mode.log 2>&1; \
	    status=$$?; grep "^check:" $(FLOW_LOGS)/$(1)_check_$$mode.log; \
	    if [ $$status -ne 0 ]; then mv -f $(2) $(basename $(2))-failed.odb; exit 1; fi; \
	done
endef

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) $(FLOW_PROJECT)/constraints/func.sdc $(FLOW_SOURCE)/synth.mk \
    $(FLOW_SOURCE)/dont_use.mk $(FLOW_SOURCE)/config.mk
	$(ORFS) clean_synth
	$(ORFS_BASE) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_FLOORPLAN) $(FLOW_COMMON)
	python3 $(FLOW_SOURCE)/floorplan.py --stat $(FLOW_REPORTS)/synth_stat.txt \
	    --plan $(FLOW_PLAN_DIR)/plan.tcl --make $(FLOW_PLAN_DIR)/outline.mk
	$(ORFS) do-floorplan
	$(call flow_check,floorplan,$@)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_PLACE) $(FLOW_COMMON)
	$(ORFS) do-place
	$(call flow_check,place,$@)
	$(FLOW_ENV) $(FLOW_CHECK) $(FLOW_SOURCE)/report_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_report.log; \
	    test $${PIPESTATUS[0]} -eq 0
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_IMAGE_ODB=$@ FLOW_IMAGE_PNG=$(FLOW_REPORTS)/3_place.png \
	    $(FLOW_CHECK) $(FLOW_SOURCE)/image.tcl > $(FLOW_LOGS)/3_image.log 2>&1

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_CTS) $(FLOW_COMMON)
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_ROUTE) $(FLOW_COMMON)
	$(ORFS) do-route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_FINAL) $(FLOW_COMMON)
	$(ORFS) do-finish
	$(ORFS) do-gds

# Congestion of the placed design from a trial global route
congestion: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ENV) $(FLOW_CHECK) $(FLOW_SOURCE)/congestion.tcl 2>&1 | tee $(FLOW_LOGS)/3_congestion.log | grep -v GRT-0101; \
	    test $${PIPESTATUS[0]} -eq 0

# Cell counts at both transposer depths, for the choice of TRANSPOSE_DEPTH
synth-count: synth
	$(MAKE) --no-print-directory -f $(FLOW_SOURCE)/flow.mk synth FLOW_VARIANT=depth8 FLOW_DEPTH=8
	grep -H "cells$$" $(FLOW_WORK)/reports/asap7/bianca_vlsu/{base,depth8}/synth_stat.txt
