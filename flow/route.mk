# Routing

export MIN_CLK_ROUTING_LAYER = M4

# Hold repair in both modes and port buffers before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(BIANCA_FLOW)/global_route_post.tcl
