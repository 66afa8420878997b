# Hoorn-DMP abstract

source flow/load.tcl

# Block every layer that the block uses across its whole outline, so that the top routes to the pins and
# never through the block
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "Views: abstract of [llength [[ord::get_db_block] getBTerms]] pins in $::env(VIEW_LEF)"
