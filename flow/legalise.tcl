# Hoorn-DMP design repair and legal placement

source flow/load.tcl
read_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS)

# Buffer long and heavily loaded nets, scan enable and resets among them, then legalise
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage
write_verilog $::env(FLOW_DIR)/$::env(STAGE).v
