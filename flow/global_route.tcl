# Hoorn-DMP global routing and repair

source flow/corners.tcl
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Route on a grid and stop on overflow, which the congestion report then locates
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Time on the global routes and repair what they cost
estimate_parasitics -global_routing
report_scenes "Route, before repair"
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Route again around the repaired cells and time the result
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes "Route, after repair"
puts "Route: setup TNS [format %.1f [total_negative_slack -max]] ps"
report_clock_skew -setup

save_stage
