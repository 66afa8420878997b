# Hoorn-DMP floorplan

source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

# Measure synthesised cells and macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: cell area %.1f um2, macro area %.1f um2 (budget %.1f)" \
  $cell_area $macro_area $::env(FLOOR_MACRO_AREA)]

# Size the core for the starting utilisation, so that the die keeps the aspect ratio
set utilisation $::env(FLOOR_UTILISATION)
set aspect $::env(FLOOR_ASPECT)
set margin $::env(FLOOR_MARGIN)
set grid_x 0.054
set grid_y 0.27
if {$::env(FLOOR_CORE_SIZE) ne ""} {
  lassign $::env(FLOOR_CORE_SIZE) core_width core_height
  puts "Floorplan: fixed outline"
} else {
  set core_target [expr {($cell_area + $::env(FLOOR_MACRO_AREA)) / $utilisation}]
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set best {}
  foreach height_step {floor ceil} {
    set core_height [expr {[tcl::mathfunc::$height_step [expr {($die_height - 2.0 * $margin) / $grid_y}]] * $grid_y}]
    foreach width_step {floor ceil} {
      set core_width [expr {[tcl::mathfunc::$width_step [expr {$core_target / $core_height / $grid_x}]] * $grid_x}]
      set error [expr {abs($core_width * $core_height / $core_target - 1.0) + \
        abs(($core_width + 2.0 * $margin) / ($core_height + 2.0 * $margin) / $aspect - 1.0)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $core_width $core_height]
      }
    }
  }
  lassign $best error core_width core_height
  puts [format "Floorplan: core target %.1f um2 at %.0f%% utilisation" $core_target [expr {100 * $utilisation}]]
}
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height $core_area $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Floorplan: starting utilisation %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_stage
