# Hand-off views

VIEWS_VARIANT ?= a0
STEPPING ?= $(patsubst a0,A0,$(patsubst b0,B0,$(filter a0 b0,$(VIEWS_VARIANT))))
VIEWS_DIR ?= $(FLOW_PROJECT)/build/views/$(VIEWS_VARIANT)

VIEWS_OUT := $(abspath $(VIEWS_DIR))
VIEWS_RUN := $(VIEWS_OUT)/run
VIEWS_SOURCE := $(FLOW_WORK)/results/asap7/bianca_vlsu/$(VIEWS_VARIANT)
VIEWS_ODB := $(VIEWS_SOURCE)/6_final.odb
VIEWS_NAME := $(VIEWS_OUT)/bianca_vlsu
VIEWS_STEPPING = $(or $(STEPPING),$(error give STEPPING (A0 or B0) for variant $(VIEWS_VARIANT)))
VIEWS_SETTINGS = variant=$(VIEWS_VARIANT) stepping=$(VIEWS_STEPPING)

# Keep a STEPPING given on make's command line out of sub-makes, where it would override the
# stepping that the ECO stage of a0 or b0 sets for itself
MAKEOVERRIDES := $(filter-out STEPPING=%,$(MAKEOVERRIDES))

VIEWS_FILES := $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME).spef \
    $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc $(VIEWS_NAME)_slow.lib $(VIEWS_NAME)_fast.lib

VIEWS_CHECK := openroad -no_init -no_splash -threads 1 -exit -python $(FLOW_SOURCE)/views_check.py

HANDOFF_DIR := $(FLOW_PROJECT)/handoff/$(VIEWS_VARIANT)
HANDOFF_FILES := $(VIEWS_NAME).lef $(VIEWS_NAME)_slow.lib $(VIEWS_NAME)_fast.lib

.PHONY: views views-bad handoff

# OpenROAD session $(1) of script $(2), with the variables $(3), in the platform's settings
define views_session
	mkdir -p $(VIEWS_RUN) && cd $(VIEWS_RUN) && \
	    env VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUTPUT=$(VIEWS_OUT) VIEWS_RUN=$(VIEWS_RUN) STEPPING=$(VIEWS_STEPPING) $(3) \
	    $(ORFS_LATE) FLOW_VARIANT=$(VIEWS_VARIANT) NUM_CORES=4 RESULTS_DIR=$(VIEWS_RUN) LOG_DIR=$(VIEWS_RUN) \
	    REPORTS_DIR=$(VIEWS_RUN) OBJECTS_DIR=$(VIEWS_RUN) run RUN_SCRIPT=$(FLOW_SOURCE)/$(2) \
	    RUN_LOG_NAME_STEM=$(1) > /dev/null || { tail -n 20 $(VIEWS_RUN)/$(1).log; exit 1; }
	@grep "^views:" $(VIEWS_RUN)/$(1).log
endef

# Write every view, then check them
views: $(VIEWS_FILES)
	$(VIEWS_CHECK) --views $(VIEWS_OUT) --odb $(VIEWS_ODB) 2>&1 | tee $(VIEWS_RUN)/check.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Copy the abstract and the timing models into the committed hand-off folder. Sign-off compares
# the committed copies with the views that make views has just built.
handoff: views
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/

# Must fail: the abstract without the issue_valid pin and with a wrong size, and the slow model
# without the arcs of axil_awvalid
views-bad: $(VIEWS_FILES)
	rm -rf $(VIEWS_RUN)/bad
	mkdir -p $(VIEWS_RUN)/bad
	ln -s $(VIEWS_FILES) $(VIEWS_RUN)/bad/
	rm $(VIEWS_RUN)/bad/bianca_vlsu.lef $(VIEWS_RUN)/bad/bianca_vlsu_slow.lib
	sed -e '/^  PIN issue_valid$$/,/^  END issue_valid$$/d' -e 's/^  SIZE .*/  SIZE 100 BY 100 ;/' \
	    $(VIEWS_NAME).lef > $(VIEWS_RUN)/bad/bianca_vlsu.lef
	sed -e '/^    pin("axil_awvalid") {$$/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}' \
	    $(VIEWS_NAME)_slow.lib > $(VIEWS_RUN)/bad/bianca_vlsu_slow.lib
	$(VIEWS_CHECK) --views $(VIEWS_RUN)/bad --odb $(VIEWS_ODB) > $(VIEWS_RUN)/check_bad.log 2>&1; test $$? -ne 0
	grep "FAIL" $(VIEWS_RUN)/check_bad.log
	grep -q "FAIL LEF size 100.000 x 100.000 um" $(VIEWS_RUN)/check_bad.log
	grep -q "FAIL LEF has every netlist port, not 1: issue_valid$$" $(VIEWS_RUN)/check_bad.log
	grep -q "FAIL bianca_vlsu_slow.lib has clock arcs on every timed port, [0-9]* bits, not 1: axil_awvalid$$" \
	    $(VIEWS_RUN)/check_bad.log
	! grep -q "FAIL bianca_vlsu_fast.lib" $(VIEWS_RUN)/check_bad.log
	@echo "views-bad: the damaged abstract and timing model failed as they must"

# Views are written again when the content of their inputs changes, as the flow's stages are.
# The stepping sets only the constraints and the timing models.
$(VIEWS_RUN)/gds.sha: $(VIEWS_SOURCE)/6_final.gds FORCE
	$(call flow_stamp,$(VIEWS_SOURCE)/6_final.gds,variant=$(VIEWS_VARIANT))

# GDS
$(VIEWS_NAME).gds: $(VIEWS_RUN)/gds.sha
	cp $(VIEWS_SOURCE)/6_final.gds $@

# Netlist, parasitics and abstract
$(VIEWS_RUN)/layout.sha: $(VIEWS_SOURCE)/6_final.gds FORCE
	$(call flow_stamp,$(VIEWS_ODB) $(FLOW_SOURCE)/views_layout.tcl,variant=$(VIEWS_VARIANT))

$(VIEWS_NAME).v $(VIEWS_NAME).spef $(VIEWS_NAME).lef &: $(VIEWS_RUN)/layout.sha
	$(call views_session,layout,views_layout.tcl)

# Constraints of each mode, from the committed SDC read on the extracted layout
$(VIEWS_RUN)/func_sdc.sha $(VIEWS_RUN)/shift_sdc.sha: $(VIEWS_RUN)/%_sdc.sha: $(VIEWS_NAME).spef FORCE
	$(call flow_stamp,$(VIEWS_ODB) $(VIEWS_NAME).spef $(FLOW_PROJECT)/constraints/$*.sdc /opt/signoff/sdc.tcl \
	    $(FLOW_SOURCE)/views_sdc.tcl,$(VIEWS_SETTINGS))

$(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc: $(VIEWS_NAME)_%.sdc: $(VIEWS_RUN)/%_sdc.sha
	$(call views_session,sdc_$*,views_sdc.tcl,VIEWS_MODE=$* VIEWS_SDC=$(FLOW_PROJECT)/constraints/$*.sdc)

# Timing model of each sign-off corner, each in a session of its own
$(VIEWS_RUN)/slow_lib.sha $(VIEWS_RUN)/fast_lib.sha: $(VIEWS_RUN)/%_lib.sha: $(VIEWS_NAME)_func.sdc FORCE
	$(call flow_stamp,$(VIEWS_ODB) $(VIEWS_NAME).spef $(VIEWS_NAME)_func.sdc \
	    $(FLOW_SOURCE)/views_liberty.tcl,$(VIEWS_SETTINGS))

$(VIEWS_NAME)_slow.lib $(VIEWS_NAME)_fast.lib: $(VIEWS_NAME)_%.lib: $(VIEWS_RUN)/%_lib.sha
	$(call views_session,liberty_$*,views_liberty.tcl,VIEWS_CORNER=$*)

# Run one session at a time, even under make -j
$(VIEWS_NAME)_fast.lib: | $(VIEWS_NAME)_slow.lib
$(VIEWS_NAME)_shift.sdc: | $(VIEWS_NAME)_func.sdc
$(VIEWS_NAME)_slow.lib: | $(VIEWS_NAME)_shift.sdc
