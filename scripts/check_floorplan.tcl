# Hoorn-DMP floorplan and scan check
# Run by OpenROAD on the floorplan DEF and the placed DEF, with the flow's settings in the environment.

set failures {}
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "floorplan: ok   $text"
  } else {
    puts "floorplan: FAIL $text"
    lappend ::failures $text
  }
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Starting utilisation: the synthesised cells of the floorplan's DEF and the macros over the placed core
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area 0.0
set floorplan [open $::env(FLOORPLAN_DEF)]
set inside 0
while {[gets $floorplan line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- \S+ (\S+)} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $floorplan
set utilisation [expr {$area / $core_area}]
check {abs($utilisation - $::env(FLOOR_UTILISATION)) <= 0.005} \
  [format "starting utilisation %.2f%% (target %.0f%%)" [expr {100 * $utilisation}] [expr {100 * $::env(FLOOR_UTILISATION)}]]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect / $::env(FLOOR_ASPECT) - 1.0) <= 0.01} [format "die %.3f x %.3f um, aspect %.3f with the long side south" \
  [microns [$die dx]] [microns [$die dy]] $aspect]

# Macros: weight SRAMs stacked on the west edge facing east, soft-bit SRAMs in the north-east in facing pairs
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set weights {}
set softbits {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend weights $inst }
    fakeram_256x128 { lappend softbits $inst }
  }
}
check {[llength $weights] == 2 && [llength $softbits] == 4} "two weight and four soft-bit SRAMs"
foreach inst $weights {
  set box [$inst getBBox]
  check {[$inst getOrient] eq "MY" && [$box xMin] == [$core xMin]} \
    "[$inst getName] on the west edge, mirrored with its pins east ([$inst getOrient])"
}
set pairs {}
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $softbits] {
  set box [$inst getBBox]
  check {[$box yMax] > [$core yMax] - 100 && [$box xMin] > ([$core xMin] + [$core xMax]) / 2} \
    "[$inst getName] in the north-east"
  lappend pairs $inst
}
foreach {west east} $pairs {
  set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  check {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $channel >= 2 * $halo} \
    [format "%s and %s face each other over a %.2f um channel" [$west getName] [$east getName] [microns $channel]]
}

# Keep-outs: no cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro [concat $weights $softbits] {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells within $::env(MACRO_HALO) um of a macro"

# Pins: side, layer and, on the south edge, the order handed to the stream switch
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set die [[ord::get_db_block] getDieArea]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
        [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
      return [list $side [[$box getTechLayer] getName] $x $y]
    }
  }
  return {}
}
set south {}
set order [open $::env(PIN_ORDER)]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend south $line
  }
}
close $order
set sides {}
foreach name $south {
  dict set sides $name [list south $::env(PIN_SOUTH_LAYERS)]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {reg_*} $name] || $name eq "cfg_rst_n" || [regexp {^scan_in\[[0-7]\]$} $name]} {
    dict set sides $name [list west $::env(PIN_SIDE_LAYERS)]
  } elseif {[string match {scan_out*} $name] || [regexp {^scan_in\[([89]|1[0-5])\]$} $name]} {
    dict set sides $name [list east $::env(PIN_SIDE_LAYERS)]
  } elseif {$name in {clk cfg_clk scan_en test_mode}} {
    dict set sides $name [list north $::env(PIN_NORTH_LAYERS)]
  } elseif {$name ni {VDD VSS} && ![dict exists $sides $name]} {
    dict set sides $name [list none {}]
  }
}
set misplaced {}
dict for {name want} $sides {
  lassign $want side layers
  lassign [pin_place $name] found layer
  if {$found ne $side || $layer ni $layers} {
    lappend misplaced "$name ($found $layer, not $side $layers)"
  }
}
check {[llength $misplaced] == 0} "[dict size $sides] pins on their sides and layers [lrange $misplaced 0 5]"
set last -1
set out_of_order {}
foreach name $south {
  set x [lindex [pin_place $name] 2]
  if {$x eq "" || $x <= $last} {
    lappend out_of_order $name
  }
  set last $x
}
check {[llength $out_of_order] == 0} "[llength $south] south pins west to east in the pin-order file's order [lrange $out_of_order 0 5]"

# Supply pins on M9, and the straps up to M9
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [[$box getTechLayer] getName]
      }
    }
  }
  check {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"} "$net pins on [lsort -unique $layers]"
  check {"M8" in $straps && "M9" in $straps} "$net straps on [lsort -unique $straps]"
}

# Routing layers: signals up to M7 at most, no signal wire above it
set top [lindex [split $::env(ROUTE_LAYERS) -] end]
check {$top eq "M7"} "signal routing layers $::env(ROUTE_LAYERS)"

# Count wire segments and vias above M7 in the DEF's signal nets, since a placed DEF has none and a routed one
# gives each segment's layer and each via's name (VIA78, VIA89)
set high 0
set def [open $::env(PLACED_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW) +(M8|M9|Pad) |VIA78|VIA89|VIA9} $line]} {
    incr high
  }
}
close $def
check {$high == 0} "$high signal wire segments or vias above M7"

# Scan chains: trace each from its input to its output
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        foreach input [[$other getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}
# Find the loads of a net, also behind the buffers and inverters that repair puts in, which hold repair strings
# into chains of a dozen or more on the scan paths
proc loads {net} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 64 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend found $iterm
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found $bterm
      }
    }
    set nets $next
  }
  return $found
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set flops 0
  set previous ""
  set previous_clock ""
  set visited {}
  while {1} {
    set next ""
    set reached 0
    foreach load [loads $net] {
      if {$load eq $output} {
        set reached 1
        continue
      }
      if {[string match *dbBTerm* $load]} continue
      set pin [[$load getMTerm] getName]
      set master [[[$load getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} break
    dict set visited [$next getName] 1
    set clock [clock_port [$next findITerm CLK]]
    if {[string match DLL* [[$next getMaster] getName]]} {
      if {[string match $::env(SCAN_SYNC_FIRST) $previous]} {
        lappend chain_faults "chain $chain: lockup latch after synchroniser stage $previous"
      }
      set net [[$next findITerm Q] getNet]
      set previous [$next getName]
      continue
    }
    if {$previous_clock ne "" && $clock ne $previous_clock && ![string match scan_lockup* $previous]} {
      lappend chain_faults "chain $chain: $previous_clock to $clock without a lockup latch at [$next getName]"
    }
    set net [[$next findITerm QN] getNet]
    set previous [$next getName]
    set previous_clock $clock
    incr flops
  }
  if {!$reached} {
    lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
  }
  if {[string match $::env(SCAN_SYNC_FIRST) $previous]} {
    lappend chain_faults "chain $chain ends on synchroniser stage $previous"
  }
  lappend lengths $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check {[llength $lengths] == 16 && [tcl::mathop::+ {*}$lengths] == $scan_flops} \
  "[llength $lengths] chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
check {$shortest > 0 && 100.0 * ($longest - $shortest) / $shortest <= $::env(SCAN_BALANCE_PCT)} \
  [format "chains of %d to %d flops, within %s%%" $shortest $longest $::env(SCAN_BALANCE_PCT)]
check {[llength $chain_faults] == 0} "lockup latches and synchroniser stages in order [lrange $chain_faults 0 3]"

if {[llength $failures]} {
  puts "floorplan: FAIL, [llength $failures] of the targets missed"
  exit 1
}
puts "floorplan: PASS"
exit 0
