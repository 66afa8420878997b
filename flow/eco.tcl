# Hoorn-DMP post-route repair

source flow/corners.tcl
set ::clock_tree_built 1
read_modes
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

# Extract the routed wires with the platform's rules and hand them to every scene
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Count what fails: slack under the margin in any scene, and slew, capacitance or fanout over its limit. The
# limits are read from a report of each scene, since the timer's own violation counts take the first scene alone.
proc failures {label} {
  report_scenes $label
  set failed {}
  foreach scene {slow fast slow_shift fast_shift} {
    set setup [worst_slack -scene $scene -max]
    set hold [worst_slack -scene $scene -min]
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
      lappend failed [format "%s setup %.1f ps" $scene $setup]
    }
    if {$hold < $::env(ECO_HOLD_MARGIN)} {
      lappend failed [format "%s hold %.1f ps" $scene $hold]
    }
  }
  foreach scene {slow fast slow_shift fast_shift} {
    set file $::reports/eco_limits_$scene.txt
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

# Describe each cell by master, place and connections, to find what a repair changed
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

# Time the routed layout on its extracted wires
extract_routed $output.spef
set failed [failures "ECO, before repair"]

# Keep the routed database as it is when nothing fails, so that the flow's result does not change
if {[llength $failed] == 0} {
  puts [format "ECO: nothing fails (setup margin %s ps, hold margin %s ps), %s kept unchanged" \
    $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(IN_DB)]
  file copy -force $::env(IN_DB) $output.odb
  file copy -force [file rootname $::env(IN_DB)].def $output.def
  file mtime $output.odb [clock seconds]
  file mtime $output.def [clock seconds]
  exit
}

# Repair and reroute in rounds until nothing fails. The router's own options in ECO_REPAIR_OPTIONS keep the
# placed cells where they stand, so that only new and resized cells need room, and ECO_HOLD_OPTIONS pads only
# the ends that miss the hold margin.
set repair_options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : ""}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
puts [format "ECO: repair options: %s, for hold also: %s" [expr {$repair_options eq "" ? "none" : $repair_options}] \
  [expr {$hold_options eq "" ? "none" : $hold_options}]]
set round 0
while {[llength $failed] > 0 && $round < $::env(ECO_ROUNDS)} {
  incr round
  puts "ECO: round $round, failing: [join $failed {, }]"

  # Repair on the extracted wires with the routes open for edits
  set before [cell_states $block]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_options
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_options {*}$hold_options

  # Legalise the new and resized cells around the others, which are locked meanwhile
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the new, resized and rewired cells and the removed ones, and take the wires off every net they touch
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
    incr rerouted
  }
  puts [format "ECO: round %d, cells new %d, resized %d, rewired %d, removed %d, nets to route again %d" $round \
    [dict get $counts new] [dict get $counts resized] [dict get $counts rewired] [dict get $counts removed] $rerouted]

  # Route the touched nets on the grid, then on the tracks
  global_route -end_incremental
  set drc_report $reports/eco_drc_$round.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set antennas [check_antennas]

  # Stop on any marker the router leaves, and on a report with lines but no marker that can be read, since
  # extraction refuses shorts and the round can't be timed
  set report [open $drc_report]
  set text [read $report]
  close $report
  set markers [regexp -all -line {^\s*violation type} $text]
  puts "ECO: round $round, router markers $markers, antenna violations $antennas"
  if {$markers > 0 || [string trim $text] ne ""} {
    error "ECO: round $round left router markers ($markers read) in $drc_report"
  }

  # Time the repaired layout on freshly extracted wires
  extract_routed $output.spef
  set failed [failures "ECO, round $round"]
  if {$antennas != 0} {
    lappend failed "antenna violations $antennas"
  }
}

if {[llength $failed] > 0} {
  puts "ECO: still failing after $round rounds: [join $failed {, }]"
} else {
  puts "ECO: every scene meets its margins after $round rounds"
}

save_stage
