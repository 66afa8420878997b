# Hoorn-DMP functional ECO on the released layout

source flow/load.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set output $::env(FLOW_DIR)/$::env(STAGE)

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the database"
  }
  return $inst
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the database"
  }
  return $net
}

# Keep the released fill, so that the fill stage can put back every piece that the new cells leave free
set fill [open $::env(ECO_FILL_LIST) w]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    puts $fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    incr fill_count
  }
}
close $fill
remove_fillers
puts "ECO: $fill_count fill cells listed and removed"

# Describe each cell by master and place, to find what placement moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the edits of the netlist ECO
set edits [open $::env(ECO_CHANGES)]
set added_nets {}
set added_cells {}
set removed {}
set connections {}
set scan_flops {}
while {[gets $edits line] >= 0} {
  switch [lindex $line 0] {
    net { lappend added_nets [lindex $line 1] }
    cell { lappend added_cells [lrange $line 1 end] }
    remove { lappend removed [lindex $line 1] }
    connect { lappend connections [lrange $line 1 end] }
    scan { lappend scan_flops [lindex $line 1] }
    default { error "ECO: unknown edit '$line'" }
  }
}
close $edits
puts [format "ECO: %d nets and %d cells to add, %d cells to remove, %d pins to connect, %d scan flops" \
  [llength $added_nets] [llength $added_cells] [llength $removed] [llength $connections] [llength $scan_flops]]

# Collect every net whose pins change, to take its wires off before routing
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# Open the routes for edits
global_route -start_incremental

# Add the new nets and cells, each at the place the netlist ECO gives it
foreach name $added_nets {
  odb::dbNet_create $block $name
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach cell $added_cells {
  lassign $cell name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[to_dbu $x] / $site_width * $site_width}] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Remove the cells that the patch leaves without a load
foreach name $removed {
  set inst [inst_named $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# Connect the pins of the new cells and rewire the old pins
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [inst_named $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  set net [net_named $net_name]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
puts "ECO: edits applied"

# Place the new cells among the others, which are locked meanwhile: spread them for short wires and timing
# from the places the netlist ECO gave them, then legalise. The placer may not size or buffer, since that
# would change released cells.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
read_constraints
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $::env(ECO_PLACE_DENSITY)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: placement moved $moved cells of the released layout"
}
puts "ECO: [llength $added_cells] new cells placed, no released cell moved"

# Read the released chains, and the place and clock port of every flop in them
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        foreach input [[$other getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The source of a clock pin's tree: the clock gate or the port that it comes from
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        if {[string match ICG* [[[$other getInst] getMaster] getName]]} {
          return [list gate [[$other getInst] getName]]
        }
        foreach input [[$other getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] eq "A"} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Clock each new flop from one of the nearest leaves of its tree, behind the same clock gate or none, that drive
# fewer than ECO_LEAF_SINKS sinks, the one that leaves most slack on both sides of the flop, as its leaf's arrival
# moves its paths' slack, and no leaf takes more than ECO_LEAF_NEW of them. A leaf behind another gate would
# change what the flop holds, and a small leaf that took 16 new flops launched the crossbar's fragment words late. Leaves
# chosen by distance from the netlist ECO's estimated places put 38 new store flops on one leaf of 32, and the
# nearest leaves with room still clocked the window-end sweep flops 69 ps after the store registers that they feed.
estimate_parasitics -placement
proc pin_figure {iterm property} {
  set value [get_property [get_pins [$iterm getName {/}]] $property]
  expr {[string is double -strict $value] ? $value : 1e6}
}
set leaves {}
set leaf_ports [dict create]
set sinks [dict create]
set arrivals [dict create]
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set count 0
  set driver ""
  set sample ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[lsearch -exact $scan_flops [[$iterm getInst] getName]] < 0} {
      incr count
      set sample $iterm
    }
  }
  if {$driver eq "" || $sample eq ""} continue
  lappend leaves [list $net {*}[centre $driver]]
  dict set sinks [$net getName] $count
  dict set leaf_ports [$net getName] [clock_source $sample]
  dict set arrivals [$net getName] [pin_figure $sample arrival_max_rise]
}
set moved_clocks 0
set taken_leaves [dict create]
foreach name [lsort $scan_flops] {
  set flop [inst_named $name]
  set clock_pin [$flop findITerm CLK]
  set current [$clock_pin getNet]
  if {![string match clknet_leaf_* [$current getName]]} continue
  set port [clock_source $clock_pin]
  set arrival [pin_figure $clock_pin arrival_max_rise]
  set input_slack [pin_figure [$flop findITerm D] slack_max]
  set output_slack [pin_figure [$flop findITerm QN] slack_max]
  lassign [centre $flop] x y
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set leaf_name [$net getName]
    if {[dict get $sinks $leaf_name] >= $::env(ECO_LEAF_SINKS) || [dict get $leaf_ports $leaf_name] ne $port} continue
    if {[dict exists $taken_leaves $leaf_name] && [dict get $taken_leaves $leaf_name] >= $::env(ECO_LEAF_NEW)} continue
    lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
  }
  if {[llength $nearest] == 0} {
    error "ECO: no leaf of the $port tree has room for $name"
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $nearest] 0 [expr {$::env(ECO_LEAF_CHOICES) - 1}]] {
    set net [lindex $candidate 1]
    set shift [expr {[dict get $arrivals [$net getName]] - $arrival}]
    set margin [expr {min($input_slack + $shift, $output_slack - $shift)}]
    if {$best eq "" || $margin > [lindex $best 0]} {
      set best [list $margin $net]
    }
  }
  set net [lindex $best 1]
  dict incr sinks [$net getName]
  dict incr taken_leaves [$net getName]
  if {$net ne $current} {
    $clock_pin disconnect
    $clock_pin connect $net
    touch $current
    touch $net
    incr moved_clocks
  }
}
puts "ECO: [llength $scan_flops] new flops clocked from leaves of fewer than $::env(ECO_LEAF_SINKS) sinks,\
  $moved_clocks of them moved from the leaf that the netlist ECO chose"

set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set chains [open $::env(ECO_SCAN_CHAINS)]
set members {}
set lengths [dict create]
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set lengths $chain 0
  } elseif {[regexp {^  flop (\S+)$} $line -> name]} {
    dict incr lengths $chain
    set inst [dict get $names $name]
    if {[clock_port [$inst findITerm CLK]] ne "clk"} continue
    lappend members [list $inst $chain {*}[centre $inst]]
  }
}
close $chains

# Stitch each new flop into the chain of its nearest clk flop, just ahead of that flop, unless the chain would
# then be longer than the balance allows; then the nearest flop of another chain takes it
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set ceiling [expr {int(floor($shortest * (1.0 + $::env(SCAN_BALANCE_PCT) / 100.0)))}]
set taken {}
foreach name $scan_flops {
  set flop [inst_named $name]
  if {[clock_port [$flop findITerm CLK]] ne "clk"} {
    error "ECO: new scan flop $name is not clocked from clk"
  }
  lassign [centre $flop] x y
  set best ""
  foreach member $members {
    lassign $member inst chain member_x member_y
    if {[dict get $lengths $chain] >= $ceiling || $inst in $taken} continue
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $chain]
    }
  }
  if {$best eq ""} {
    error "ECO: no chain has room for $name"
  }
  lassign $best distance next chain
  set scan_input [[$next findITerm SI] getNet]
  set scan_output [[$flop findITerm QN] getNet]
  if {$scan_output eq "NULL"} {
    set scan_output [odb::dbNet_create $block "[$flop getName]_scan_out"]
    [$flop findITerm QN] connect $scan_output
  }
  [$flop findITerm SI] connect $scan_input
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $scan_output
  touch $scan_input
  touch $scan_output
  lappend taken $next $flop
  dict incr lengths $chain
  puts [format "ECO: scan flop %s into chain %d ahead of %s, %.1f um away" $name $chain [$next getName] \
    [microns $distance]]
}
set lengths_now [dict values $lengths]
puts [format "ECO: chains of %d to %d flops" [tcl::mathfunc::min {*}$lengths_now] [tcl::mathfunc::max {*}$lengths_now]]

# Take the wires off every touched net and route them again, on the grid and then on the tracks
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
set list [open $::env(ECO_NETS_LIST) w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
  incr rerouted
}
close $list
puts "ECO: $rerouted nets to route again"
global_route -end_incremental
set drc_report $::env(FLOW_DIR)/reports/$::env(STAGE)_drc.rpt
file mkdir [file dirname $drc_report]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Repair antennas of the rerouted nets, and route what the repair changed
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas]
  puts "ECO: antenna round $round, $antennas violations"
  if {$antennas == 0} break
  repair_antennas
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
set report [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "ECO: router markers $markers, antenna violations $antennas"
if {$markers > 0 || $antennas > 0} {
  error "ECO: routing left $markers markers and $antennas antenna violations"
}

global_connect
save_stage
