# Hoorn-DMP clock ECO picture (release 1.2)
#
# The placed cells without other wires; the clock tree's buffers and gates in one colour, the registers that the
# clock ECO moved to another leaf in a second, and the wires of the clock nets that it routed again in a third.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Registers and nets of the clock ECO's moves: "move FLOP from NET to NET, ..."
set flops {}
set nets [dict create]
set moves [open $::env(PICTURE_MOVES)]
while {[gets $moves line] >= 0} {
  if {![regexp {^move (\S+) from (\S+) to (\S+),} $line -> flop from to]} {
    error "picture: cannot read move '$line'"
  }
  lappend flops $flop
  dict set nets $from 1
  dict set nets $to 1
}
close $moves
if {[llength $flops] == 0} {
  error "picture: no move in $::env(PICTURE_MOVES)"
}

# A glob pattern for one name as the database holds it, with the DEF's escapes: the escapes, brackets and other glob
# characters stand as single-character wildcards
proc name_pattern {name} {
  regsub -all {[][*?\\]} $name ? pattern
  return $pattern
}

# The area of the moved registers and their clock drivers, 5 um wider on each side, for a second, closer picture
set xs {}
set ys {}
foreach flop $flops {
  set inst [$block findInst [string map {\\ {}} $flop]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $flop]
  }
  if {$inst eq "NULL"} {
    error "picture: no instance $flop"
  }
  set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  foreach cell [list $inst $driver] {
    set box [$cell getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set unit [$block getDbUnitsPerMicron]
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($unit) - 5}] [expr {[tcl::mathfunc::min {*}$ys] / double($unit) - 5}] \
  [expr {[tcl::mathfunc::max {*}$xs] / double($unit) + 5}] [expr {[tcl::mathfunc::max {*}$ys] / double($unit) + 5}]]

gui::show {
  gui::set_display_controls {Tracks/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  select -type Inst -name {clkbuf_*} -highlight 0
  select -type Inst -name {*u_gate.u_cell} -highlight 0
  foreach flop $flops {
    if {[select -type Inst -name [name_pattern $flop] -highlight 1] != 1} {
      error "picture: moved register $flop not found once"
    }
  }
  foreach net [dict keys $nets] {
    if {[select -type Net -name [name_pattern $net] -highlight 2] != 1} {
      error "picture: clock net $net not found once"
    }
  }
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
  save_image -area $area -resolution $::env(PICTURE_ZOOM_RESOLUTION) $::env(PICTURE_ZOOM_FILE)
} false
puts "picture: [llength $flops] moved registers, [dict size $nets] clock nets in $::env(PICTURE_FILE), area $area in $::env(PICTURE_ZOOM_FILE)"
