# Hoorn-DMP detailed routing

source flow/corners.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set reports $::env(FLOW_DIR)/reports

# Check antennas on the global routes; the kit has no antenna rules, so this is expected to find none
check_antennas

# Route on the tracks, then report what the checker still finds
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas

save_stage
