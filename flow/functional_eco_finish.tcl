# Hoorn-DMP fill of the functional ECO

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)

# Buffer the new flops' scan enables where they crowd a net of more than ECO_SE_LOADS pins. The netlist ECO gives
# each new flop the scan-enable net of its nearest released flop by estimated place, and put 22 on a net of 43,
# whose slew at the slow corner then broke the limit at sign-off. Only the touched nets are routed again, and
# every other cell is locked meanwhile, so the repaired timing stays as it is.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_flops {}
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  if {[lindex $line 0] eq "scan"} {
    lappend new_flops [lindex $line 1]
  }
}
close $changes
set groups [dict create]
foreach name $new_flops {
  set pin [[$block findInst $name] findITerm SE]
  dict lappend groups [[$pin getNet] getName] $pin
}

global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set buffered {}
dict for {net_name pins} $groups {
  set net [$block findNet $net_name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads <= $::env(ECO_SE_LOADS)} continue
  set number [expr {[llength $buffered] / 2 + 1}]
  set output [odb::dbNet_create $block "eco_scan_enable_net$number"]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_SE_BUFFER)] "eco_scan_enable_buffer$number"]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [centre [$pin getInst]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  puts "ECO fill: [llength $pins] new flops of $net_name ($loads pins) moved behind [$buffer getName]"
  lappend buffered $net $output
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net $buffered {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[llength $buffered] > 0} {
  set drc_report $::env(FLOW_DIR)/reports/$::env(STAGE)_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if {$markers > 0} {
    error "ECO fill: $markers router markers in $drc_report"
  }
}
puts "ECO fill: [expr {[llength $buffered] / 2}] scan-enable buffers added"

# Put back each released fill cell whose sites the ECO left free, under its own name, so that only the fill
# around new cells differs from the released layout
set taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows [dict create]
foreach box $taken {
  dict lappend rows [lindex $box 1] $box
}
set restored 0
set dropped 0
set fill [open $::env(ECO_FILL_LIST)]
while {[gets $fill line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach box [dict get $rows $y] {
      if {[lindex $box 0] < $x_max && [lindex $box 2] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free || [$block findInst $name] ne "NULL"} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $fill
puts "ECO fill: $restored released fill cells put back, $dropped displaced by new cells"

# Fill the sites that are still free
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/$::env(STAGE).v
