# ROUTING LAYERS
# The floorplan stage stores its layer settings in the database, so these
# are set again just before global routing. Clock nets take M2 to M7: held
# to M5 to M7 with the tree's double spacing, the router dropped their
# spacing rule one net at a time and started its passes again each time.
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
