# Routing

export MIN_CLK_ROUTING_LAYER = M4
