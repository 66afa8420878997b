# Hoorn-DMP global placement

source flow/load.tcl
read_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS)

# Spread the cells for timing, with the clock still ideal
global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage
