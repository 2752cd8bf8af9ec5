# Floorplan

# Outline, written by flow/floorplan.py from the synthesized cell count
FLOW_PLAN_DIR = $(WORK_HOME)/plan/$(FLOW_VARIANT)
export FLOW_PLAN = $(FLOW_PLAN_DIR)/plan.tcl
-include $(FLOW_PLAN_DIR)/outline.mk

# Pins, macros, M7 bands and hold-buffer space from the plan
export FOOTPRINT_TCL = $(BIANCA_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BIANCA_FLOW)/scan_swap.tcl

# Row keep-out around every macro
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0

export PDN_TCL = $(BIANCA_FLOW)/pdn.tcl

# Signals on M2 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(BIANCA_FLOW)/parasitics.tcl
