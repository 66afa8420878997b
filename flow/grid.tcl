# Hoorn-DMP power grid

source flow/load.tcl

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the pairs of a stripe layer in the core, so that both edges of the die lie near a pair
proc centred_offset {span pitch pair} {
  set count [expr {int(floor(($span - $pair) / $pitch)) + 1}]
  expr {round(($span - ($count - 1) * $pitch - $pair) / 2.0 / 0.054) * 0.054}
}
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set strap $::env(GRID_STRAP_PITCH)
set mesh $::env(GRID_MESH_PITCH)

# Rails on M1 and M2, straps on M5 and M6 for the cells, and a mesh on M7 to M9 whose M9 stripes are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh \
  -offset [centred_offset $core_width $mesh 1.632]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh \
  -offset [centred_offset $core_height $mesh 4.8]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh \
  -offset [centred_offset $core_width $mesh 4.8]

# Join the layers; space the cuts from M6 up, which the kit's spacing rules need
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cover each SRAM with dense M5 and M6 straps, because each draws a tenth of the block's current through its
# thin M4 supply stripes
set sram_pitch $::env(GRID_SRAM_PITCH)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0} -orient {R0 MY MX R180}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_pitch -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $sram_pitch -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

save_stage
