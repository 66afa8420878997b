# Hoorn-DMP clock ECO of release 1.2 on the routed layout of release 1.1
#
# The functional ECO of release 1.1 clocked seven new flops from leaf nets of the clock tree whose other loads are
# clock gates and buffers of the next level. Those nets lie one gate or buffer stage ahead of the registers that the
# tree balanced, so the seven flops took their clock 50 to 96 ps before the earliest released register, and set the
# clock skew, the port skew in shift and, with the added load on a net of 14 gates, the clock slew. In the released
# tree no register shares a net with a gate or a buffer.
#
# This stage moves the clock pin of every register that shares its clock net with a clock gate, a clock buffer or
# a macro onto the nearest leaf net whose loads are registers alone, behind the same clock gate or port, with fewer
# than CLOCK_ECO_LEAF_SINKS registers and at most CLOCK_ECO_LEAF_NEW moved flops, chosen by distance and never by
# slack. Such leaves arrive within the tree's balanced spread. Only the touched clock nets are routed again; no cell
# is added or moved here. The fill is listed and removed, so that the repair that follows finds room.

source flow/load.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set block [ord::get_db_block]
set output $::env(FLOW_DIR)/$::env(STAGE)

foreach variable {CLOCK_ECO_LEAF_SINKS CLOCK_ECO_LEAF_NEW CLOCK_ECO_FILL_LIST CLOCK_ECO_MOVES} {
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

# Move each register off a shared net onto the nearest register leaf of the same source with room
set moves [open $::env(CLOCK_ECO_MOVES) w]
set taken [dict create]
set touched [dict create]
set moved 0
global_route -start_incremental
foreach entry $mixed {
  lassign $entry current registers
  set source [clock_source $current]
  foreach clock_pin $registers {
    set flop [$clock_pin getInst]
    lassign [centre $flop] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set name [$net getName]
      if {[dict get $sources $name] ne $source || [dict get $sinks $name] >= $::env(CLOCK_ECO_LEAF_SINKS)} continue
      if {[dict exists $taken $name] && [dict get $taken $name] >= $::env(CLOCK_ECO_LEAF_NEW)} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best eq ""} {
      error "clock ECO: no register leaf of $source has room for [$flop getName]"
    }
    lassign $best distance net
    dict incr sinks [$net getName]
    dict incr taken [$net getName]
    $clock_pin disconnect
    $clock_pin connect $net
    dict set touched [$current getName] 1
    dict set touched [$net getName] 1
    incr moved
    set line [format "move %s from %s to %s, %.1f um from its driver" [$flop getName] [$current getName] \
      [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    puts $moves $line
    puts "clock ECO: $line"
  }
}
close $moves
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "clock ECO: $moved registers moved onto register leaves, [dict size $touched] clock nets to route again"

set drc_report $::env(FLOW_DIR)/reports/$::env(STAGE)_drc.rpt
file mkdir [file dirname $drc_report]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set report [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$markers > 0} {
  error "clock ECO: $markers router markers in $drc_report"
}
puts "clock ECO: routed with no router marker"
save_stage
