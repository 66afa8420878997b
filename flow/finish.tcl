# Hoorn-DMP fill and final views

source flow/load.tcl

# Fill every free site of the rows, which the n-wells need to reach the taps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the final database, DEF and netlist
save_stage
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/$::env(STAGE).v
