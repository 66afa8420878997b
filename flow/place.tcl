# Hoorn-DMP global placement

source flow/load.tcl
read_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS)
set block [ord::get_db_block]

# Spread the cells for timing, with the clock still ideal
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Collect the register file: its own cells and its read muxes, which synthesis names after the lanes. The read
# muxes are the logic in front of the lanes' operand registers, less the registers at either end.
set operand_pins [get_pins {u_lane0.current1*/D u_lane0.next1*/D u_lane1.current1*/D u_lane1.next1*/D}]
set registers {}
foreach pin [concat $operand_pins [get_fanin -to $operand_pins -startpoints_only]] {
  dict set registers [get_full_name [get_property $pin instance]] 1
}
set members {}
foreach cell [concat [get_cells u_regfile.*] [get_fanin -to $operand_pins -only_cells]] {
  set name [get_full_name $cell]
  if {[string match u_regfile.* $name] || ($name ne "" && ![dict exists $registers $name])} {
    dict set members $name [$block findInst $name]
  }
}
set member_area 0.0
foreach inst [dict values $members] {
  set master [$inst getMaster]
  set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Place: register file %d cells, %.1f um2, %d operand pins" [dict size $members] $member_area \
  [llength $operand_pins]]

# Measure where the lanes stand without the read muxes, and their area
proc lane_cells {lane members} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_lane$lane.* [$inst getName]] && ![dict exists $members [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc centre_and_spread {insts} {
  set xs {}
  set ys {}
  set area 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set count [llength $xs]
  set ys [lsort -real $ys]
  list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $ys [expr {int(0.1 * ($count - 1))}]] [lindex $ys [expr {int(0.9 * ($count - 1))}]] $area
}

foreach lane {0 1} {
  set cells($lane) [lane_cells $lane $members]
  lassign [centre_and_spread $cells($lane)] x($lane) y($lane) low($lane) high($lane) area($lane)
  puts [format "Place: first placement, lane %d at (%.1f, %.1f), %d cells, %.1f um2" $lane $x($lane) $y($lane) \
    [llength $cells($lane)] $area($lane)]
}

# Lay the lanes and the register file side by side across the rows that most of both lanes' cells use, the
# register file in a strip between them, so that each lane takes its operands from its own side and only the
# four read results leave the strip. The lanes keep their east-west order of the first placement. The strip is
# as wide as REGFILE_DENSITY needs and each lane's region as wide as PLACE_DENSITY needs.
set core [$block getCoreArea]
set bottom [expr {floor(max(min($low(0), $low(1)), [microns [$core yMin]]) / 0.27) * 0.27}]
set top [expr {ceil(min(max($high(0), $high(1)), [microns [$core yMax]]) / 0.27) * 0.27}]
set height [expr {$top - $bottom}]
set strip [expr {$member_area / $::env(REGFILE_DENSITY) / $height}]
set west [expr {$x(0) < $x(1) ? 0 : 1}]
set east [expr {1 - $west}]
set west_width [expr {$area($west) / $::env(PLACE_DENSITY) / $height}]
set east_width [expr {$area($east) / $::env(PLACE_DENSITY) / $height}]
set left [expr {($x(0) + $x(1)) / 2.0 - $strip / 2.0 - $west_width}]
set right [expr {$left + $west_width + $strip + $east_width}]
set shift [expr {max(0.0, [microns [$core xMin]] - $left) - max(0.0, $right - [microns [$core xMax]])}]
set edges {}
foreach edge [list $left [expr {$left + $west_width}] [expr {$left + $west_width + $strip}] $right] {
  lappend edges [expr {round(($edge + $shift) / 0.054) * 0.054}]
}

proc make_region {name left bottom right top insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "Place: region %s (%.3f, %.3f) to (%.3f, %.3f), %.1f x %.1f um, %d cells" $name $left $bottom \
    $right $top [expr {$right - $left}] [expr {$top - $bottom}] [llength $insts]]
}

make_region lane$west [lindex $edges 0] $bottom [lindex $edges 1] $top $cells($west)
make_region register_file [lindex $edges 1] $bottom [lindex $edges 2] $top [dict values $members]
make_region lane$east [lindex $edges 2] $bottom [lindex $edges 3] $top $cells($east)

# Place again from the start, with the lanes and the register file held in their regions
global_placement -timing_driven -density $::env(PLACE_DENSITY)
set placed {}
foreach name [dict keys $members] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend placed $inst
  }
}
lassign [centre_and_spread $placed] regfile_x regfile_y
lassign [centre_and_spread [lane_cells 0 $members]] lane0_x lane0_y
lassign [centre_and_spread [lane_cells 1 $members]] lane1_x lane1_y
puts [format "Place: lane 0 at (%.1f, %.1f), register file at (%.1f, %.1f), lane 1 at (%.1f, %.1f)" \
  $lane0_x $lane0_y $regfile_x $regfile_y $lane1_x $lane1_y]

save_stage
