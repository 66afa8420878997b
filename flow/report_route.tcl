# Hoorn-DMP register-file ports and crossbar tracks at global route

source flow/corners.tcl
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Route again as the stage did, accepting overflow so that the report still comes out, and time on the routes
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion
estimate_parasitics -global_routing

set out [open $::env(REPORT) w]
puts $out "Global route of $::env(IN_DB)"

# Give each register-file port's worst slack: setup at the slow corner, hold at the fast corner of both modes
regexp {RF_DEPTH=(\d+)} $::env(RTL_PARAMETERS) -> depth
set half [expr {$depth / 2}]
set ports {}
foreach {port lane register} {read0 0 current1 read1 0 next1 read2 1 current1 read3 1 next1} {
  dict set ports $port "u_lane$lane.$register*/D"
}
for {set path 0} {$path < 2} {incr path} {
  set patterns {}
  for {set entry [expr {$path * $half}]} {$entry < ($path + 1) * $half} {incr entry} {
    lappend patterns "u_regfile.gen_entry\[$entry\].value*/D" "u_regfile.gen_entry\[$entry\].u_gate.u_cell/ENA"
  }
  dict set ports write$path $patterns
}
puts $out ""
puts $out [format "%-7s %6s %11s %11s %11s  %s" port pins "setup slow" "hold fast" "hold shift" "worst setup path"]
dict for {port patterns} $ports {
  set pins [get_pins $patterns]
  set figures {}
  foreach {scene side} {slow max fast min fast_shift min} {
    set path [lindex [find_timing_paths -to $pins -path_delay $side -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $side path to $port in scene $scene"
    }
    lappend figures [picoseconds [$path slack]]
    if {$scene eq "slow"} {
      set worst "[get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"
    }
  }
  puts $out [format "%-7s %6d %11s %11s %11s  %s" $port [llength $pins] {*}$figures $worst]
}

# Count the routes over the crossbar: gcells that the guides cover on each layer within the box of the middle
# 80% of the crossbar's cells, against the tracks that the layer has there
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_crossbar.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set count [llength $xs]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {int(0.1 * ($count - 1))}]
set high [expr {int(0.9 * ($count - 1))}]
lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] left bottom right top

# Take another layout's box instead where one is given, so that two layouts are compared over the same area
if {[info exists ::env(CROSSBAR_BOX)] && $::env(CROSSBAR_BOX) ne ""} {
  lassign [lmap value $::env(CROSSBAR_BOX) {to_dbu $value}] left bottom right top
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "the database holds no gcell grid"
}
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]
set used {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      set layer [[$guide getLayer] getName]
      set cells [expr {[$box dx] * [$box dy] / double($gcell * $gcell)}]
      dict set used $layer [expr {([dict exists $used $layer] ? [dict get $used $layer] : 0.0) + $cells}]
    }
  }
}
if {![dict size $used]} {
  error "the database holds no route guides over the crossbar"
}
set gcells [expr {double($right - $left) * ($top - $bottom) / ($gcell * $gcell)}]
puts $out ""
puts $out [format "Crossbar box (%.1f, %.1f) to (%.1f, %.1f) um, %.0f gcells of %.3f um" [microns $left] \
  [microns $bottom] [microns $right] [microns $top] $gcells [microns $gcell]]
puts $out [format "%-6s %10s %10s %8s" layer "net gcells" "tracks" "used"]
set total_used 0.0
set total_tracks 0.0
foreach layer {M2 M3 M4 M5 M6 M7} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set tracks [expr {$gcells * $gcell / double($pitch)}]
  set nets [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0}]
  puts $out [format "%-6s %10.0f %10.0f %7.1f%%" $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
  set total_used [expr {$total_used + $nets}]
  set total_tracks [expr {$total_tracks + $tracks}]
}
puts $out [format "%-6s %10.0f %10.0f %7.1f%%" all $total_used $total_tracks [expr {100.0 * $total_used / $total_tracks}]]
close $out
puts "Report: $::env(REPORT)"
