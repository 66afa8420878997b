# Hoorn-DMP pin placement

source flow/load.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_HALO)
set pin_length 0.5

# Spread pins evenly over free stretches of one edge, alternating layers, in the order given
proc place_edge_pins {names edge layers stretches} {
  set free 0.0
  foreach stretch $stretches {
    lassign $stretch low high
    set free [expr {$free + $high - $low}]
  }
  set step [expr {$free / [llength $names]}]
  set along [expr {$step / 2.0}]
  set index 0
  foreach name $names {
    foreach stretch $stretches {
      lassign $stretch low high
      if {$along <= $high - $low} {
        break
      }
      set along [expr {$along - ($high - $low)}]
    }
    set position [expr {$low + $along}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south { set location [list $position $::die_bottom]; set size [list 0.024 $::pin_length] }
      north { set location [list $position $::die_top]; set size [list 0.024 $::pin_length] }
      west { set location [list $::die_left $position]; set size [list $::pin_length 0.024] }
      east { set location [list $::die_right $position]; set size [list $::pin_length 0.024] }
    }
    if {$layer in {M6 M7}} {
      set size [lmap value $size { expr {$value == 0.024 ? 0.032 : $value} }]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
    incr index
  }
  puts [format "Pins: %d on the %s edge, %.3f um apart, on %s" [llength $names] $edge $step $layers]
}

# Find the span of a set of macros across an edge
proc macro_span {master axis} {
  set low 1e9
  set high -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    if {$axis eq "x"} {
      set low [expr {min($low, [microns [$box xMin]])}]
      set high [expr {max($high, [microns [$box xMax]])}]
    } else {
      set low [expr {min($low, [microns [$box yMin]])}]
      set high [expr {max($high, [microns [$box yMax]])}]
    }
  }
  list $low $high
}

# Read the south-edge order handed to the stream switch
set south {}
set order [open $::env(PIN_ORDER)]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend south $line
}
close $order

# Put every stream bus and the core reset on the south edge
place_edge_pins $south south $::env(PIN_SOUTH_LAYERS) [list [list [expr {$core_left + 1.0}] [expr {$core_right - 1.0}]]]

# Put the register port, its reset and half of the scan inputs on the west edge, beside the weight SRAMs
set west [list cfg_rst_n reg_req reg_write reg_ack]
foreach {bus width} {reg_addr 10 reg_wdata 32 reg_rdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west "$bus\[$bit\]"
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west "scan_in\[$bit\]"
}
lassign [macro_span fakeram_256x64 y] stack_bottom stack_top
place_edge_pins $west west $::env(PIN_SIDE_LAYERS) [list \
  [list [expr {$core_bottom + 1.0}] [expr {$stack_bottom - $halo}]] \
  [list [expr {$stack_top + $halo}] [expr {$core_top - 1.0}]]]

# Put the other scan inputs and all scan outputs on the east edge, under the soft-bit SRAMs
set east {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain >= 8} {
    lappend east "scan_in\[$chain\]"
  }
  lappend east "scan_out\[$chain\]"
}
lassign [macro_span fakeram_256x128 y] softbit_bottom softbit_top
place_edge_pins $east east $::env(PIN_SIDE_LAYERS) [list [list [expr {$core_bottom + 1.0}] [expr {$softbit_bottom - $halo}]]]

# Put the clocks and test controls together on the north edge, midway along the stretch that the SRAMs leave
lassign [macro_span fakeram_256x128 x] softbit_left softbit_right
set middle [expr {($core_left + $softbit_left) / 2.0}]
place_edge_pins {cfg_clk test_mode scan_en clk} north $::env(PIN_NORTH_LAYERS) \
  [list [list [expr {$middle - 4.0}] [expr {$middle + 4.0}]]]

save_stage
