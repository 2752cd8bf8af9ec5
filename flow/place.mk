# Placement

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CSR clock gate next to its pins, then scan chains stitched by location
export POST_GLOBAL_PLACE_TCL = $(BIANCA_FLOW)/global_place_post.tcl
export PRE_RESIZE_TCL = $(BIANCA_FLOW)/resize_pre.tcl
export POST_DETAIL_PLACE_TCL = $(BIANCA_FLOW)/detail_place_post.tcl
