# Hoorn-DMP scan chain stitching

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Collect the scan flops with their clock and place
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {[string match SDFL* $master] || $clock ni {clk cfg_clk}} {
    error "scan flop [$inst getName] ($master) on clock '$clock': only rising edges of clk and cfg_clk are stitched"
  }
  lappend flops [list [$inst getName] {*}[centre $inst] $clock]
}
set total [llength $flops]
set port_flops [lsearch -all -inline -index 3 $flops cfg_clk]
set core_flops [lsearch -all -inline -index 3 $flops clk]
puts "Scan: $total flops, [llength $port_flops] on cfg_clk, [llength $core_flops] on clk"

# Give each chain a band of the die, in the order of its scan output on the east edge
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [list $chain [lindex [port_centre "scan_out\[$chain\]"] 1]]
}
set chains [lmap entry [lsort -real -index 1 $chains] { lindex $entry 0 }]

# Start the chain whose band holds the mean of the cfg_clk flops, or the nearest one with a west scan input,
# with all cfg_clk flops
set mean 0.0
foreach flop $port_flops {
  set mean [expr {$mean + [lindex $flop 2] / [llength $port_flops]}]
}
set core_by_height [lsort -real -index 2 $core_flops]
set below 0
foreach flop $core_by_height {
  if {[lindex $flop 2] < $mean} {
    incr below
  }
}
set band [expr {$below * $chain_count / max(1, [llength $core_flops])}]
set best ""
foreach chain $chains {
  if {$chain >= 8} continue
  set distance [expr {abs([lsearch $chains $chain] - $band)}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $chain $distance]
  }
}
set port_chain [lindex $best 0]

# Share the clk flops out by height, so that every chain holds the same number of flops
set order {}
set next 0
foreach chain $chains {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  if {$chain == $port_chain} {
    set size [expr {$size - [llength $port_flops]}]
  }
  set members [lrange $core_by_height $next [expr {$next + $size - 1}]]
  set next [expr {$next + $size}]

  # Run west to east from a west input; from an east input, run west in the lower half and back in the upper
  if {$chain < 8} {
    set path [lsort -real -index 1 $members]
  } else {
    set half [expr {[llength $members] / 2}]
    set path [concat [lsort -real -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -real -index 1 [lrange $members $half end]]]
  }
  set names [lmap flop $path { lindex $flop 0 }]

  # Lead with the cfg_clk flops, nearest first from the scan input, and a lockup latch after them
  if {$chain == $port_chain} {
    lassign [port_centre "scan_in\[$chain\]"] x y
    set left $port_flops
    set lead {}
    while {[llength $left]} {
      set distances [lmap flop $left { expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)} }]
      set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      set flop [lindex $left $index]
      lappend lead [lindex $flop 0]
      lassign [lrange $flop 1 2] x y
      set left [lreplace $left $index $index]
    }
    set names [concat $lead LOCKUP $names]
  }
  dict set order $chain $names
}

# Move a synchroniser's first stage back by one where a lockup latch or the scan output would follow it
set moved 0
dict for {chain names} $order {
  for {set index [expr {[llength $names] - 1}]} {$index > 0} {incr index -1} {
    set name [lindex $names $index]
    set after [lindex $names [expr {$index + 1}]]
    if {[string match $::env(SCAN_SYNC_FIRST) $name] && ($after eq "" || $after eq "LOCKUP")} {
      set names [lreplace $names [expr {$index - 1}] $index $name [lindex $names [expr {$index - 1}]]]
      incr moved
    }
  }
  dict set order $chain $names
}
puts "Scan: $moved synchroniser first stages moved away from a chain end or lockup latch"

# Return the net on an output pin, made if the pin has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan input to its scan output
set report [open $::env(FLOW_DIR)/scan_chains.txt w]
set lengths {}
dict for {chain names} [lsort -stride 2 -integer -index 0 $order] {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set flop_count 0
  set previous ""
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [expr {[llength $names] - ("LOCKUP" in $names)}]"
  foreach name $names {
    if {$name eq "LOCKUP"} {
      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP)] scan_lockup_$chain]
      set clock_net [[[$block findInst $previous] findITerm CLK] getNet]
      $latch setLocation {*}[[$block findInst $previous] getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $clock_net
      set net [output_net [$latch findITerm Q] scan_lockup_${chain}_q]
      puts $report "  lockup scan_lockup_$chain"
      continue
    }
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] ${name}_scan_out]
    puts $report "  flop [string map {\\ {}} $name]"
    set previous $name
    incr flop_count
  }
  lappend lengths $flop_count

  # Drive the scan output from the last flop through the buffer that held it low
  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set cell [$driver getInst]
  if {[[$cell getMaster] getType] eq "CORE_TIEHIGH" || [[$cell getMaster] getType] eq "CORE_TIELOW" ||
      [string match TIE* [[$cell getMaster] getName]]} {
    set old [$output getNet]
    $output disconnect
    $output connect $net
  } else {
    [$cell findITerm A] connect $net
  }
  puts [format "Scan: chain %2d, %4d flops, from %s to %s" $chain $flop_count "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
close $report

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Scan: %d chains of %d to %d flops, %.2f%% apart" $chain_count $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]

global_connect
save_stage
