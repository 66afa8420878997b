# Hoorn-DMP scan flop swap

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Replace each plain flop by its scan twin in place, with the same name and nets. The twins have two more
# pins, so the flop is built anew and not swapped.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    if {[string match DFF* $master]} {
      lappend unscanned "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

# Leave flops with an asynchronous reset unscanned, since no scan flop of the kit has one. They are the
# reset synchronisers, whose output the test mode bypasses.
foreach flop $unscanned {
  puts "Scan: unscanned $flop"
}

global_connect
save_stage
