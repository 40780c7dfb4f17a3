# -----------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity adjustments
# -----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 is kept light because the cell pins crowd it. Metal3 gives up 0.4
# of its tracks: with 0.5, the incremental route after timing repair at
# 8.0 ns overflowed by one track in six horizontal tiles of the gains unit's
# channel above the histogram macros (GRT-0232, run 25).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
