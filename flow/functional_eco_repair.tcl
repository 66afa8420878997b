# Hoorn-DMP repair of the functional ECO at every corner

# Read the slow, typical and fast Liberty of every flavour and of the SRAMs, whose one view serves all three
define_corners slow typical fast
foreach {corner variable} {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
set libraries [dict create slow $::env(LIB_FILES) typical $::env(TYPICAL_LIB_FILES) fast $::env(FAST_LIB_FILES)]
set ::env(LIB_FILES) {}
source flow/load.tcl

# Time both modes at each corner
set ::clock_tree_built 1
read_constraints
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach corner {slow typical fast} {
  define_scene ${corner}_shift -mode shift -liberty [dict get $libraries $corner]
}
set_mode func
set scenes {slow typical fast slow_shift typical_shift fast_shift}
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set block [ord::get_db_block]
# With ECO_REROUTE_CHANGED_PINS set to 1, a cell that kept its size and place gives only the nets that its pins left
# or joined to route again; by default every net of a changed cell is routed again. A register whose data pin was
# rewired then keeps its clock wire.
set reroute_changed_pins [expr {[info exists ::env(ECO_REROUTE_CHANGED_PINS)] && $::env(ECO_REROUTE_CHANGED_PINS)}]
# A cell state's master without its threshold-voltage suffix, place and orientation: the kit's L, R and SL cells of
# one function and size share their outline and pin shapes
proc footprint {state} {
  lassign $state master location orient
  list [regsub {_ASAP7_75t_(L|R|SL)$} $master {}] $location $orient
}
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set output $::env(FLOW_DIR)/$::env(STAGE)

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Count slack under the margins and pins over their slew, capacitance or fanout limit, scene by scene
proc failures {label} {
  set failed {}
  foreach scene $::scenes {
    set setup [worst_slack -scene $scene -max]
    set hold [worst_slack -scene $scene -min]
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $label $scene $setup $hold]
    if {$setup < $::env(FUNCTIONAL_ECO_SETUP_MARGIN)} {
      lappend failed [format "%s setup %.1f ps" $scene $setup]
    }
    if {$hold < $::env(FUNCTIONAL_ECO_HOLD_MARGIN)} {
      lappend failed [format "%s hold %.1f ps" $scene $hold]
    }
    set file $::reports/$::env(STAGE)_limits_$scene.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene > $file
    set report [open $file]
    set count [regexp -all {\(VIOLATED\)} [read $report]]
    close $report
    if {$count > 0} {
      lappend failed "$scene $count pins over their slew, capacitance or fanout limit"
    }
  }
  puts [format "%s: %d failing" $label [llength $failed]]
  return $failed
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Time the patched layout on its extracted wires
extract_routed $output.spef
set failed [failures "ECO repair, before"]
set repair_options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : ""}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
set nets_file [open $::env(FLOW_DIR)/$::env(STAGE)_nets.txt w]
set round 0
while {[llength $failed] > 0 && $round < $::env(FUNCTIONAL_ECO_ROUNDS)} {
  incr round
  puts "ECO repair: round $round, failing: [join $failed {, }]"

  # Repair every scene with the routes open for edits
  set before [cell_states $block]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(FUNCTIONAL_ECO_SETUP_MARGIN) {*}$repair_options
  repair_timing -hold -hold_margin $::env(FUNCTIONAL_ECO_HOLD_MARGIN) {*}$repair_options {*}$hold_options

  # Legalise the new cells and the resized cells that overlap a neighbour now, around the others, which are
  # locked meanwhile. A cell that changed only its threshold voltage keeps its footprint and its place.
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      set overlaps 0
      foreach other [dict get $rows [$box yMin]] {
        lassign $other x_min x_max other_inst
        if {$other_inst ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin]} {
          set overlaps 1
          break
        }
      }
      if {$overlaps} continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net of a new, resized, rewired or removed cell
  set after [cell_states $block]
  set nets [dict create]
  set counts [dict create new 0 resized 0 rewired 0 removed 0]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict incr counts new
    } elseif {[dict get $before $name] eq $state} {
      continue
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      dict incr counts resized
    } else {
      dict incr counts rewired
    }
    if {$::reroute_changed_pins && [dict exists $before $name] \
        && [footprint [dict get $before $name]] eq [footprint $state]} {
      # The same cell or another threshold voltage of it, at the same place: only the nets that a pin left or joined
      set old_pins [lindex [dict get $before $name] 3]
      set new_pins [lindex $state 3]
      foreach {pin net} $new_pins {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
          dict set nets $net 1
        }
      }
      foreach {pin net} $old_pins {
        if {![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net} {
          dict set nets $net 1
        }
      }
      continue
    }
    foreach {pin net} [lindex $state 3] {
      dict set nets $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set nets $net 1
      }
    }
  }
  dict for {name state} $before {
    if {[dict exists $after $name]} continue
    dict incr counts removed
    foreach {pin net} [lindex $state 3] {
      dict set nets $net 1
    }
  }
  set rerouted 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $nets_file $name
    incr rerouted
  }
  puts [format "ECO repair: round %d, cells new %d, resized %d, rewired %d, removed %d, nets to route again %d" \
    $round [dict get $counts new] [dict get $counts resized] [dict get $counts rewired] [dict get $counts removed] \
    $rerouted]

  # Route the touched nets, then repair their antennas
  global_route -end_incremental
  set drc_report $reports/$::env(STAGE)_drc_$round.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set antennas [check_antennas]
  if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set antennas [check_antennas]
  }
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "ECO repair: round $round, router markers $markers, antenna violations $antennas"
  if {$markers > 0} {
    error "ECO repair: round $round left $markers router markers in $drc_report"
  }

  extract_routed $output.spef
  set failed [failures "ECO repair, round $round"]
  if {$antennas != 0} {
    lappend failed "antenna violations $antennas"
  }
}
close $nets_file

if {[llength $failed] > 0} {
  puts "ECO repair: still failing after $round rounds: [join $failed {, }]"
} else {
  puts "ECO repair: every scene meets its margins after $round rounds"
}

save_stage
