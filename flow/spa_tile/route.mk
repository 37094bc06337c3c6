# GLOBAL ROUTE
# Clock nets take M5 and M6, the layers that the tree's wire estimate assumes.
export MIN_CLK_ROUTING_LAYER = M5
