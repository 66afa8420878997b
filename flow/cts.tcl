# Hoorn-DMP clock tree and timing repair

source flow/corners.tcl
read_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS)
set block [ord::get_db_block]

# Price clock wires on M5, where the tree's trunks run, instead of the platform's mean layer
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock while the tree is built. The tree builder would give them a macro tree of their
# own, which clocks them far from their flops; they are hung on the register tree below instead.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst $pin [$pin getNet]]
  $pin disconnect
}
puts "CTS: [llength $srams] SRAM clock pins taken off the clock for the tree"

# Put a buffer on every port that switches, and give scan_en a buffer tree of its own. scan_en is held by case
# analysis in both modes, so the repair of ordinary nets leaves it alone unless told.
buffer_ports -inputs -outputs
repair_design -case_ports

# Build the trees of clk and cfg_clk with a bound on skew, so that the port registers stay near the mean
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)

# Read the constraints of both modes again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Give each SRAM a buffer of its own, fed from the ungated part of the clk tree where the arrival leaves it
# CTS_SRAM_EARLY ahead of the mean register. Clocked that early against the flops that feed it, the SRAM meets
# its 55 ps hold with few hold buffers, and its read data leave early.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target [expr {[mean_clock_arrival clk slow] - $::env(CTS_SRAM_EARLY)}]
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![$load isInputSignal]} continue
    lappend nets [[$inst findITerm Y] getNet]
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend taps [list {*}[centre [$inst getBBox]] $arrival [[$inst findITerm Y] getNet]]
  }
}
puts [format "CTS: %d ungated tree buffers, SRAM clock aimed at %.1f ps" [llength $taps] $target]

# Take the nearest tap whose arrival leaves room for the new buffer and its wire
foreach sram $srams {
  lassign $sram inst pin
  lassign [centre [$pin getBBox]] x y
  set best {}
  foreach tap $taps {
    lassign $tap tap_x tap_y arrival net
    set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set early [expr {$target - $arrival - $::env(CTS_SRAM_BUFFER_DELAY) - $distance * $::env(CTS_WIRE_DELAY)}]
    if {$early < 0} continue
    set cost [expr {$early + $distance * $::env(CTS_WIRE_DELAY)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $distance]
    }
  }
  lassign $best cost net distance
  $pin connect $net
  set name [$inst getName]
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins [get_pins $name/clk] \
    -location [list [microns $x] [microns $y]] -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "CTS: %s clocked from %s, %.1f um away" $name [$net getName] $distance]
}
detailed_placement
estimate_parasitics -placement
foreach sram $srams {
  set name [[lindex $sram 0] getName]
  puts [format "CTS: %s clock arrives at %.1f ps, aimed at %.1f" $name [get_property [get_pins $name/clk] arrival_max_rise] $target]
}
report_clock_skew -setup
report_clock_skew -hold

# Repair setup at the slow corner and hold at both corners of both modes, with a margin for the routed wires
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Report slack at each corner of each mode
estimate_parasitics -placement
report_scenes CTS
puts "CTS: setup TNS [format %.1f [total_negative_slack -max]] ps"

save_stage
