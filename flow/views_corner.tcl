# Hoorn-DMP timing view and parasitics of one corner

# Read the kit and the final database with this corner's libraries alone. With the slow corner loaded as well,
# the fast view was seen to take the slow corner's minimum periods.
source flow/load.tcl
set corner $::env(VIEW_CORNER)
puts "Views: $corner corner, [llength $::env(LIB_FILES)] libraries, database $::env(IN_DB)"

# Extract the routed wires with the kit's rules. They hold one model, which serves every corner.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)
puts "Views: $corner parasitics in $::env(VIEW_SPEF)"

# Read the functional constraints without their driving cells, which are the top's to give, and count the port
# budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts [format "Views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the block as one Liberty cell
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_LIB)
puts "Views: $corner timing view in $::env(VIEW_LIB)"
