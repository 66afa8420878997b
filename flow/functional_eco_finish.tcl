# Hoorn-DMP fill of the functional ECO

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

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
