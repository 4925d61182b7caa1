# Router's reserve by layer, for the global route only
# They are set here rather than in fastroute.tcl, since the placer reads the reserve too and its
# result would change. r25's detailed route of the lower spine stopped at 30,178 violations,
# nearly all pin access and spacing on M2 to M4, where the global route had used 47%, 68% and
# 44% of its tracks while M6 and M7 stood at 31%. More reserve on M2 and M3 keeps room there for
# the cells' pins and sends the longer wires up, where a lower reserve takes them. On the taller
# spine (r26's placement), the platform's 0.25 with M4 and M6 at 0.20 routed with no overflow
# after 3 extra iterations, with 277,725 and 602,170 um of demand on M2 and M3; these figures
# routed with no overflow after 12, with 216,338 and 485,941 um there, and 2.7% more wire.
# They stand only if the detailed route of this floorplan converges with them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
