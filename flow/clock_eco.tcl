# Hoorn-DMP clock ECO of release 1.2 on the routed layout of release 1.1
#
# The functional ECO of release 1.1 clocked seven new flops from leaf nets of the clock tree whose other loads are
# clock gates and buffers of the next level. Those nets lie one gate or buffer stage ahead of the registers that the
# tree balanced, so the seven flops took their clock 50 to 96 ps before the earliest released register, and set the
# clock skew, the port skew in shift and, with the added load on a net of 14 gates, the clock slew. In the released
# tree no register shares a net with a gate or a buffer. The same ECO gave one or two new flops each to 53 register
# leaves, counting only their released registers against its limit, and the most loaded of them set the clock
# slew once the seven were moved (35.2 ps at typical in the first build of release 1.2).
#
# This stage moves the clock pin of every register that shares its clock net with a clock gate, a clock buffer or
# a macro onto a leaf net whose loads are registers alone, behind the same clock gate or port. It then keeps the
# slew of the released tree: at the typical corner, on the flow's extracted wires, no register leaf that holds a
# new flop may have a clock-pin slew above the largest slew of the clock nets that hold no new flop. The new flops
# of a leaf above it move off it, and a round of routing and extraction checks the result, for up to
# CLOCK_ECO_SLEW_ROUNDS rounds. A moved flop takes the nearest leaf of its source with fewer than
# CLOCK_ECO_LEAF_SINKS registers, at most CLOCK_ECO_LEAF_NEW moved flops and a slew at least
# CLOCK_ECO_SLEW_MARGIN below that limit, chosen by distance and never by slack. Such leaves arrive within the
# tree's balanced spread. Only the touched clock nets are routed again; no cell is added or moved here. The fill is
# listed and removed, so that the repair that follows finds room.

# Time at the typical corner alone, where the clock slew is judged
set ::env(LIB_FILES) $::env(TYPICAL_LIB_FILES)
source flow/load.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set block [ord::get_db_block]
set output $::env(FLOW_DIR)/$::env(STAGE)

foreach variable {CLOCK_ECO_LEAF_SINKS CLOCK_ECO_LEAF_NEW CLOCK_ECO_SLEW_MARGIN CLOCK_ECO_SLEW_ROUNDS
    CLOCK_ECO_FILL_LIST CLOCK_ECO_MOVES ECO_CHANGES SDC_FUNC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "clock ECO: $variable is not set"
  }
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# A register clock pin: CLK of a sequential cell that is not a clock gate
proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate $inst] && ![[$inst getMaster] isBlock]}
}

# The clock gate or port ahead of a clock net, through buffers and inverters
proc clock_source {net} {
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        if {[is_gate [$other getInst]]} {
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
  error "clock ECO: no port or gate ahead of [$net getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Keep the fill of release 1.1, so that the fill stage can put back every piece that new cells leave free
set fill [open $::env(CLOCK_ECO_FILL_LIST) w]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    puts $fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    incr fill_count
  }
}
close $fill
remove_fillers
puts "clock ECO: $fill_count fill cells listed and removed"

# The functional ECO's new flops, as its netlist edit lists them
set new_flops [dict create]
set edits [open $::env(ECO_CHANGES)]
while {[gets $edits line] >= 0} {
  if {[lindex $line 0] eq "scan"} {
    dict set new_flops [lindex $line 1] 1
  }
}
close $edits
if {[dict size $new_flops] == 0} {
  error "clock ECO: no new flop in $::env(ECO_CHANGES)"
}
puts "clock ECO: [dict size $new_flops] new flops of the functional ECO"

# The functional constraints with the built tree's clocks
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Sort the clock nets: leaves of registers alone, and nets where registers share the load with gates, buffers or
# macros
set leaves {}
set sinks [dict create]
set sources [dict create]
set mixed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set others 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_register_clock $iterm]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {[llength $registers] == 0} continue
  if {$others > 0 || $driver eq ""} {
    lappend mixed [list $net $registers]
  } elseif {[string match clknet_leaf_* [$net getName]]} {
    lappend leaves [list $net {*}[centre $driver]]
    dict set sinks [$net getName] [llength $registers]
    dict set sources [$net getName] [clock_source $net]
  }
}

# Extract the routed wires and give each clock net that drives registers the largest slew at their clock pins, in
# ps, and whether a new flop hangs on it
proc net_slews {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::output.spef
  read_spef $::output.spef
  set slews [dict create]
  set holds_new [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![is_register_clock $iterm]} continue
      set name [$net getName]
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {![dict exists $slews $name] || $slew > [dict get $slews $name]} {
        dict set slews $name $slew
      }
      if {[dict exists $::new_flops [[$iterm getInst] getName]]} {
        dict set holds_new $name 1
      }
    }
  }
  list $slews $holds_new
}

# The slew limit of leaves with new flops: the largest slew of the nets without one
lassign [net_slews] slews holds_new
set limit 0.0
set worst 0.0
set worst_net ""
dict for {name slew} $slews {
  if {![dict exists $holds_new $name]} {
    set limit [expr {max($limit, $slew)}]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_net $name
  }
}
if {$limit <= 0.0} {
  error "clock ECO: no clock-pin slew read at the typical corner"
}
puts [format "clock ECO: released nets' largest clock-pin slew at typical %.1f ps, the limit of leaves with new flops" $limit]
puts [format "clock ECO: before, largest clock-pin slew %.1f ps on %s" $worst $worst_net]

# Move each register onto the nearest register leaf of its source with room, away from the leaves in 'avoid';
# log the move, keep the register's first net and reason, and mark both nets to route again
set taken [dict create]
set origins [dict create]
set moved 0
proc move_register {clock_pin current reason avoid} {
  set flop [$clock_pin getInst]
  set source [clock_source $current]
  lassign [centre $flop] x y
  set best ""
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    set name [$net getName]
    if {$name eq [$current getName] || [dict exists $avoid $name]} continue
    if {[dict get $::sources $name] ne $source || [dict get $::sinks $name] >= $::env(CLOCK_ECO_LEAF_SINKS)} continue
    if {[dict exists $::taken $name] && [dict get $::taken $name] >= $::env(CLOCK_ECO_LEAF_NEW)} continue
    if {[dict get $::slews $name] > $::limit - $::env(CLOCK_ECO_SLEW_MARGIN)} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "clock ECO: no register leaf of $source has room for [$flop getName]"
  }
  lassign $best distance net
  if {[dict exists $::sinks [$current getName]]} {
    dict incr ::sinks [$current getName] -1
  }
  dict incr ::sinks [$net getName]
  dict incr ::taken [$net getName]
  $clock_pin disconnect
  $clock_pin connect $net
  dict set ::touched [$current getName] 1
  dict set ::touched [$net getName] 1
  incr ::moved
  if {![dict exists $::origins $flop]} {
    dict set ::origins $flop [list [$current getName] $reason]
  }
  puts [format "clock ECO: move %s from %s to %s, %.1f um from its driver (%s)" [$flop getName] [$current getName] \
    [$net getName] [expr {$distance / double([$::block getDbUnitsPerMicron])}] $reason]
}

# Route the touched clock nets again, with no router marker allowed
proc route_touched {round} {
  foreach name [dict keys $::touched] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_report $::env(FLOW_DIR)/reports/$::env(STAGE)_drc_$round.rpt
  file mkdir [file dirname $drc_report]
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if {$markers > 0} {
    error "clock ECO: $markers router markers in $drc_report"
  }
  puts "clock ECO: round $round, [dict size $::touched] clock nets routed again with no router marker"
}

# Round 1 moves the registers off shared nets and the new flops off leaves above the limit; later rounds move new
# flops off the leaves that are still above it once routed
set over {}
dict for {name slew} $slews {
  if {[dict exists $holds_new $name] && $slew > $limit} {
    lappend over $name
  }
}
for {set round 1} {$round <= $::env(CLOCK_ECO_SLEW_ROUNDS)} {incr round} {
  set touched [dict create]
  set avoid [dict create]
  foreach name $over {
    dict set avoid $name 1
  }
  global_route -start_incremental
  if {$round == 1} {
    foreach entry $mixed {
      lassign $entry current registers
      foreach clock_pin $registers {
        move_register $clock_pin $current "shared a net with a gate or buffer" $avoid
      }
    }
  }
  foreach name $over {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm] && [dict exists $new_flops [[$iterm getInst] getName]]} {
        move_register $iterm $net [format "leaf slew %.1f ps over %.1f" [dict get $slews $name] $limit] $avoid
      }
    }
  }
  route_touched $round
  lassign [net_slews] slews holds_new
  set over {}
  set worst 0.0
  dict for {name slew} $slews {
    if {[dict exists $holds_new $name] && $slew > $limit} {
      lappend over $name
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_net $name
    }
  }
  puts [format "clock ECO: round %d, largest clock-pin slew %.1f ps on %s, %d leaves with new flops over %.1f ps" \
    $round $worst $worst_net [llength $over] $limit]
  if {[llength $over] == 0} break
}
# The list of moves from release 1.1's nets to the final ones; a register that came back to its own net is left out
set moves [open $::env(CLOCK_ECO_MOVES) w]
set listed 0
dict for {flop origin} $origins {
  lassign $origin first reason
  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  if {[$net getName] eq $first} continue
  lassign [centre $flop] x y
  lassign [centre [[$net getFirstOutput] getInst]] driver_x driver_y
  puts $moves [format "move %s from %s to %s, %.1f um from its driver (%s)" [$flop getName] $first [$net getName] \
    [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDbUnitsPerMicron])}] $reason]
  incr listed
}
close $moves
puts "clock ECO: $moved moves, $listed registers on another clock net than in release 1.1"
if {[llength $over] > 0} {
  puts "clock ECO: WARNING: still over the slew limit after $::env(CLOCK_ECO_SLEW_ROUNDS) rounds: [join $over {, }]"
}
save_stage
