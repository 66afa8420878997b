# Hoorn-DMP flow checks on the placed design

source flow/load.tcl
set block [ord::get_db_block]
set failures {}

# Note every query of the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [plain_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Read the mode's constraints
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach query $unmatched {
  lappend failures "$::env(MODE_SDC) names nothing: $query"
}
puts "Check: $::env(MODE_SDC) read, [llength $unmatched] queries without a match"

# Look for unconstrained endpoints, unclocked registers and loops
with_output_to_variable setup {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup] ne ""} {
  lappend failures "timing setup of $::env(MODE_SDC):\n$setup"
}
puts "Check: timing setup [expr {[string trim $setup] eq "" ? "clean" : "not clean"}]"

if {$::env(MODE) eq "func"} {

  # Hold every macro fixed, inside the core, on the manufacturing grid and clear of the others
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "Check: [llength $macros] macros looked at"

  # Hold every cell to a legal place
  if {[catch {check_placement -verbose} message]} {
    lappend failures "placement is not legal: $message"
  }

  # Find supply pins without a net, and grid shapes that do not reach the supply pins
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
        incr open
      }
    }
  }
  puts "Check: $open supply pins without a net"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
      lappend failures "grid of $net is not connected: $connected"
    }
  }
}

# Report and fail
foreach failure $failures {
  puts "Check: FAIL $failure"
}
if {[llength $failures]} {
  puts "Check: $::env(MODE) FAIL, [llength $failures] failures"
  exit 1
}
puts "Check: $::env(MODE) PASS"
