# -----------------------------------------------------------------------------
# pre_global_route.tcl  Metal3 capacity for global routing
# -----------------------------------------------------------------------------

# Placement keeps half of Metal3 in reserve, as flow/fastroute.tcl sets it at
# the floorplan. The router gets 0.3: the incremental route after timing
# repair at 8.0 ns overflowed by one track in six horizontal tiles of the
# gains unit's channel above the histogram macros with 0.5, and in three
# with 0.4 (GRT-0232, run 25). Setting 0.4 at the floorplan instead moved
# the placement and left -0.54 ns after repair at global route (run 26).
set_global_routing_layer_adjustment Metal3 0.3
