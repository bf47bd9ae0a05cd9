# Global routing capacity

# The platform's derating of 0.25 on every layer, set again here, since the floorplan stores the platform's
# setting in the database. A lighter 0.15 took the clock detours out of global routing when the macro row
# stood centred, but left detailed routing at 67 markers after 25 iterations. The detours came from the
# narrow passage under the quantile table, which macro_place.tcl now widens
# (runs/slice_second_read_layout.rst).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
