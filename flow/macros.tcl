# Hoorn-DMP macro placement

source flow/load.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Find the SRAMs of one kind, ordered by name
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master instances matching $pattern, found [llength $found]: $found"
  }
  lsort -dictionary $found
}

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Keep the SRAMs' M4 pins on the M4 tracks, whose pitch is 0.048 um

# Stack the weight SRAMs on the west edge, centred, mirrored so that their pins face the rotator, with a gap
# that keeps their M4 supply stripes apart
set weights [find_macros fakeram_256x64 {*u_weight_store?u_sram_trp[01]?u_macro} 2]
lassign [macro_size [lindex $weights 0]] weight_width weight_height
set stack_height [expr {2 * $weight_height + $::env(WEIGHT_GAP)}]
set y [snap [expr {($core_bottom + $core_top - $stack_height) / 2.0}] 0.048]
foreach name $weights {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  puts [format "Macros: %s at (%.3f, %.3f) MY" $name $core_left $y]
  set y [expr {$y + $weight_height + $::env(WEIGHT_GAP)}]
}

# Put the soft-bit SRAMs in the north-east as two facing pairs, each pair's pins into its own channel, and
# leave a gap between the pairs, where abutted M4 supply stripes would break the M4 spacing rule
set softbits [find_macros fakeram_256x128 {*u_softbit?u_sram[0-3]?u_macro} 4]
lassign [macro_size [lindex $softbits 0]] softbit_width softbit_height
set y [snap [expr {$core_top - $softbit_height}] 0.048]
set x [snap [expr {$core_right - $softbit_width}] 0.054]
set pairs [list [lrange $softbits 2 3] [lrange $softbits 0 1]]
foreach pair $pairs {
  lassign $pair facing_east facing_west
  place_macro -macro_name $facing_west -location [list $x $y] -orientation R0
  puts [format "Macros: %s at (%.3f, %.3f) R0" $facing_west $x $y]
  set x [snap [expr {$x - $::env(SOFTBIT_CHANNEL) - $softbit_width}] 0.054]
  place_macro -macro_name $facing_east -location [list $x $y] -orientation MY
  puts [format "Macros: %s at (%.3f, %.3f) MY" $facing_east $x $y]
  set x [snap [expr {$x - $::env(SOFTBIT_GAP) - $softbit_width}] 0.054]
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

save_stage
