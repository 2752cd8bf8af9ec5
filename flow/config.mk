# Bianca-VLSU flow settings

export BIANCA_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BIANCA_PROJECT := $(abspath $(BIANCA_FLOW)/..)

export PLATFORM = asap7
export DESIGN_NAME = bianca_vlsu
export DESIGN_NICKNAME = bianca_vlsu

export NUM_CORES = 8

# Settings of each stage
include $(BIANCA_FLOW)/synth.mk
include $(BIANCA_FLOW)/floorplan.mk
include $(BIANCA_FLOW)/place.mk
include $(BIANCA_FLOW)/cts.mk
include $(BIANCA_FLOW)/route.mk
include $(BIANCA_FLOW)/final.mk

# Repair and timing at the slow and fast corners, with the macros' one view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Timing is read by flow/check.tcl and sign-off; the stock reports take minutes a stage
export SKIP_REPORT_METRICS = 1
