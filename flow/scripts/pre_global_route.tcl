# Router's reserve on the spine's upper horizontal layers
# The global route of r23 with the platform's 0.25 everywhere still had 36 to 61 edges over
# capacity in the spine after 40 to 50 extra iterations, all horizontal. M6 carries the spine's
# supply straps as well, so its reserve and M4's come down to 0.20. They are set here rather
# than in the floorplan, since the placer reads the reserve too and its result would change.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.20
