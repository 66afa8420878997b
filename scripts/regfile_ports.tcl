# Register-file port figures

proc fail {message} {
  puts "regfile: FAIL: $message"
  exit 1
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Compare names without the escapes that DEF and the timer put before brackets
proc plain {name} {
  string map {\\ {}} $name
}

proc cell_area {master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    fail "no LEF for cell $master"
  }
  expr {[ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}
}

# Check the inputs
foreach variable {REGFILE_DEF REGFILE_NETLIST REGFILE_SPEF_SLOW REGFILE_SPEF_FAST REGFILE_REPORT LEF_FILES LIB_FILES
                  FAST_LIB_FILES SDC_FUNC SDC_SHIFT RTL_PARAMETERS} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
}
foreach file [concat $::env(REGFILE_DEF) $::env(REGFILE_NETLIST) $::env(REGFILE_SPEF_SLOW) $::env(REGFILE_SPEF_FAST) \
                $::env(LEF_FILES) $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {![regexp {RF_DEPTH=(\d+)} $::env(RTL_PARAMETERS) -> depth]} {
  fail "no RF_DEPTH in RTL_PARAMETERS"
}
set half [expr {$depth / 2}]

# Name each port by its endpoints: lane 0 reads through ports 0 (current entry) and 1 (next entry), lane 1
# through ports 2 and 3, and write port t fills entries t*RF_DEPTH/2 up and opens their clock gates
set ports {}
foreach {port lane register} {read0 0 current1 read1 0 next1 read2 1 current1 read3 1 next1} {
  dict set ports $port [list "u_lane$lane.$register*/D" 64]
}
for {set path 0} {$path < 2} {incr path} {
  set patterns {}
  for {set entry [expr {$path * $half}]} {$entry < ($path + 1) * $half} {incr entry} {
    lappend patterns "u_regfile.gen_entry\[$entry\].value*/D" "u_regfile.gen_entry\[$entry\].u_gate.u_cell/ENA"
  }
  dict set ports write$path [list $patterns [expr {$half * 65}]]
}
set figures_wanted {{setup func slow} {hold func fast} {hold shift fast}}
set sessions {{func slow} {func fast} {shift fast}}
set place_groups [list "storage flops" "read logic lane 0" "read logic lane 1" "read registers lane 0" \
  "read registers lane 1" "lane 0" "lane 1" "crossbar"]

# Records that a timing session writes, one a line
set record_patterns {
  {^slack\t(read[0-3]|write[01])\t(setup|hold)\t(func|shift)\t(slow|fast)\t-?\d+\.\d\t\S+\t\S+\t\d+$}
  {^annotation\t(func|shift)\t(slow|fast)\t\d+\t\d+$}
  {^member\t(named|read)\t\S+\t\w+$}
  {^place\t[a-z0-9 ]+\t\d+(\t-?\d+\.\d){6}$}
}

if {[info exists ::env(REGFILE_SESSION)]} {
  # Timing session: one mode at one corner, on the layout with that corner's libraries
  lassign $::env(REGFILE_SESSION) mode corner
  set part [open $::env(REGFILE_PART) w]
  if {[catch {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    foreach library [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}] {
      read_liberty $library
    }
    read_def $::env(REGFILE_DEF)
    set block [ord::get_db_block]

    # Read the mode's constraints behind a built tree, as the flow does after clock tree synthesis. Their
    # derates and uncertainty stand. The port delays, which count from the mean clock arrival, bear on no path
    # of these ports.
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef [expr {$corner eq "slow" ? $::env(REGFILE_SPEF_SLOW) : $::env(REGFILE_SPEF_FAST)}]

    # Find each port's endpoints and its worst path
    set drivers {}
    dict for {port spec} $ports {
      lassign $spec patterns expected
      set pins [get_pins $patterns]
      if {[llength $pins] != $expected} {
        error "$port has [llength $pins] endpoint pins, expected $expected"
      }
      foreach figure $figures_wanted {
        lassign $figure check figure_mode figure_corner
        if {$figure_mode ne $mode || $figure_corner ne $corner} continue
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set path [lindex [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
          error "no timed $check path to $port"
        }
        puts $part [join [list slack $port $check $mode $corner [picoseconds [$path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
          [llength $pins]] \t]
        foreach pin [[$path path] pins] {
          if {[get_property $pin direction] eq "output"} {
            dict set drivers [get_full_name $pin] 1
          }
        }
      }
    }

    # Count the drivers on these paths that the parasitics leave out
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+} $annotation]} {
      error "cannot read the parasitic annotation report"
    }
    set unannotated 0
    foreach line [split $annotation \n] {
      if {[dict exists $drivers [string map {\\ {}} [string trim $line]]]} {
        incr unannotated
      }
    }
    puts $part [join [list annotation $mode $corner [dict size $drivers] $unannotated] \t]

    if {$mode eq "func" && $corner eq "slow"} {
      # Find the read logic: the cells in front of each lane's read registers, less the registers at either end
      set read_logic {}
      set read_registers {}
      foreach lane {0 1} {
        set register_pins [get_pins "u_lane$lane.current1*/D u_lane$lane.next1*/D"]
        set registers {}
        foreach pin [concat $register_pins [get_fanin -to $register_pins -flat -startpoints_only]] {
          dict set registers [plain [get_full_name [$pin instance]]] 1
        }
        foreach pin $register_pins {
          dict set read_registers [plain [get_full_name [$pin instance]]] $lane
        }
        foreach cell [get_fanin -to $register_pins -flat -only_cells] {
          set name [plain [get_full_name $cell]]
          if {$name ne "" && ![dict exists $registers $name] && ![string match u_regfile.* $name]} {
            dict set read_logic $name $lane
          }
        }
      }

      # List the register file's cells as the layout has them, and where each group of cells stands
      set places {}
      foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[string match u_regfile.* $name]} {
          puts $part [join [list member named $name [[$inst getMaster] getName]] \t]
        } elseif {[dict exists $read_logic $name]} {
          puts $part [join [list member read $name [[$inst getMaster] getName]] \t]
        }
        if {[string match u_regfile.gen_entry?*?.value* $name]} {
          set group "storage flops"
        } elseif {[dict exists $read_logic $name]} {
          set group "read logic lane [dict get $read_logic $name]"
        } elseif {[dict exists $read_registers $name]} {
          set group "read registers lane [dict get $read_registers $name]"
        } elseif {[regexp {^u_lane([01])\.} $name -> lane]} {
          set group "lane $lane"
        } elseif {[string match u_crossbar.* $name]} {
          set group crossbar
        } else {
          continue
        }
        set box [$inst getBBox]
        dict lappend places $group [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
      dict for {group points} $places {
        set count [llength $points]
        set xs [lsort -real [lmap point $points {lindex $point 0}]]
        set ys [lsort -real [lmap point $points {lindex $point 1}]]
        set low [expr {int(0.1 * ($count - 1))}]
        set high [expr {int(0.9 * ($count - 1))}]
        set figures [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
          [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
        puts $part [join [concat place [list $group] $count [lmap figure $figures {format %.1f $figure}]] \t]
      }
    }
  } message]} {
    close $part
    puts "regfile: $message"
    exit 1
  }
  close $part
  exit 0
}

# Read every line of the final netlist and keep each cell's master
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
puts "regfile: reading $::env(REGFILE_NETLIST)"
set masters {}
set channel [open $::env(REGFILE_NETLIST)]
set state header
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set parsed 0
  switch $state {
    header {
      if {[regexp {^module \S+ \((\w+(,|\);))?$} $line] || [regexp {^\s+\w+(,|\);)$} $line]} {
        set parsed 1
        if {[string match {*);} $line]} {
          set state body
        }
      }
    }
    instance {
      if {[regexp {^\s+\S.*(,|\);)$} $line]} {
        set parsed 1
        if {[string match {*);} $line]} {
          set state body
        }
      }
    }
    body {
      if {[regexp {^\s*$} $line] || [regexp {^\s*(input|output|inout|wire|assign)\s.*;$} $line] || \
          [regexp {^endmodule$} $line]} {
        set parsed 1
      } elseif {[regexp {^\s*(\w+)\s+(\\\S+ |[A-Za-z_]\w*)\s*\((.*)$} $line -> master name rest]} {
        set parsed 1
        dict set masters [string trim [string trimleft $name \\]] $master
        if {![string match {*);} $rest]} {
          set state instance
        }
      }
    }
  }
  if {!$parsed} {
    close $channel
    fail "unparsed line $number of $::env(REGFILE_NETLIST): $line"
  }
}
close $channel
if {$state ne "body" || [dict size $masters] == 0} {
  fail "$::env(REGFILE_NETLIST) ends inside a statement or holds no cells"
}

# Copy the sequential libraries without the condition on the clock gates' clock arcs. The kit's ICG cells
# switch GCLK from CLK only when the enable or the scan enable is high, and under the shift mode's case analysis
# the timer then passes no clock through a gate, so every gated register would go untimed.
file mkdir [file dirname $::env(REGFILE_REPORT)]
set library_folder "$::env(REGFILE_REPORT).libraries"
file mkdir $library_folder
foreach variable {LIB_FILES FAST_LIB_FILES} {
  set libraries {}
  foreach library $::env($variable) {
    if {[file extension $library] eq ".lib"} {
      set copy [file join $library_folder [file tail $library]]
      set in [open $library]
      set out [open $copy w]
      set group ""
      set kind ""
      set dropped 0
      while {[gets $in line] >= 0} {
        if {[regexp {^\s*(\w+)\s*\(.*\)\s*\{} $line -> group]} {
          set kind ""
        }
        regexp {^\s*timing_type : (\w+);} $line -> kind
        if {$group eq "timing" && [string match combinational* $kind] && \
            [regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $line]} {
          incr dropped
          continue
        }
        puts $out $line
      }
      close $in
      close $out
      if {$dropped} {
        puts "regfile: $dropped clock-gate arc conditions dropped from [file tail $library]"
        set library $copy
      }
    }
    lappend libraries $library
  }
  set ::env($variable) $libraries
}

# Time each mode at its corner in a session of its own, as sign-off does, and read back every record
set records {}
foreach session $sessions {
  set part "$::env(REGFILE_REPORT).[join $session _]"
  file delete $part
  puts "regfile: timing the [lindex $session 0] mode at the [lindex $session 1] corner"
  set ::env(REGFILE_SESSION) $session
  set ::env(REGFILE_PART) $part
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] > $part.log 2>@1}]} {
    puts [exec tail -3 $part.log]
    fail "the session [join $session] ended with an error, see $part.log"
  }
  if {![file exists $part]} {
    fail "the session [join $session] wrote no records"
  }
  set channel [open $part]
  foreach line [split [string trimright [read $channel] \n] \n] {
    set parsed 0
    foreach pattern $record_patterns {
      if {[regexp $pattern $line]} {
        set parsed 1
      }
    }
    if {!$parsed} {
      close $channel
      fail "unparsed line in $part: $line"
    }
    lappend records [split $line \t]
  }
  close $channel
}
unset ::env(REGFILE_SESSION)

# Sort the records and check that every section is complete
set figures {}
set places {}
set groups {}
set layout_named 0
set gate_cells 0
foreach record $records {
  switch [lindex $record 0] {
    slack {
      dict set figures [join [lrange $record 1 4]] [lrange $record 5 end]
    }
    place {
      dict set places [lindex $record 1] [lrange $record 2 end]
    }
    annotation {
      lassign $record - mode corner drivers unannotated
      if {$unannotated != 0} {
        fail "$unannotated of $drivers drivers on the worst paths have no parasitics in $mode at the $corner corner"
      }
    }
    member {
      lassign $record - kind name master
      if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
        fail "$name ($master) of the layout is not in the netlist as such"
      }
      if {$kind eq "read"} {
        set group "read logic"
      } elseif {[string match u_regfile.gen_entry?*?.value* $name]} {
        set group "storage flops"
      } elseif {[string match u_regfile.gen_entry?*?.u_gate.* $name]} {
        set group "clock gates"
        if {[string match *.u_gate.u_cell $name]} {
          incr gate_cells
        }
      } else {
        set group "other named u_regfile"
      }
      dict lappend groups $group [cell_area $master]
      if {$kind eq "named"} {
        incr layout_named
      }
    }
  }
}
set netlist_named [llength [lsearch -all -glob [dict keys $masters] u_regfile.*]]
if {$netlist_named != $layout_named} {
  fail "the netlist has $netlist_named cells named u_regfile, the layout $layout_named"
}
foreach port [dict keys $ports] {
  foreach figure $figures_wanted {
    lassign $figure check mode corner
    if {![dict exists $figures "$port $check $mode $corner"]} {
      fail "the report section $check $mode $corner has no figure for $port"
    }
  }
}
set cell_groups [list "storage flops" "clock gates" "other named u_regfile" "read logic"]
foreach group $cell_groups {
  if {![dict exists $groups $group]} {
    fail "the report section cells has no $group"
  }
}
if {[llength [dict get $groups "storage flops"]] != $depth * 64 || $gate_cells != $depth} {
  fail "expected [expr {$depth * 64}] storage flops and $depth clock-gate cells at RF_DEPTH $depth"
}
foreach group $place_groups {
  if {![dict exists $places $group]} {
    fail "the report section placement has no $group"
  }
}

# Write the report
set out [open $::env(REGFILE_REPORT) w]
puts $out "Register-file ports of $::env(REGFILE_DEF)"
puts $out "Parasitics: slow $::env(REGFILE_SPEF_SLOW), fast $::env(REGFILE_SPEF_FAST)"
puts $out ""
puts $out "Cells of $::env(REGFILE_NETLIST), RF_DEPTH $depth"
puts $out [format "  %-22s %6s %9s" group cells "area um2"]
set total_cells 0
set total_area 0.0
foreach group $cell_groups {
  set areas [dict get $groups $group]
  set area [tcl::mathop::+ {*}$areas]
  puts $out [format "  %-22s %6d %9.1f" $group [llength $areas] $area]
  incr total_cells [llength $areas]
  set total_area [expr {$total_area + $area}]
}
puts $out [format "  %-22s %6d %9.1f" "register file" $total_cells $total_area]
set negative {}
foreach figure $figures_wanted {
  lassign $figure check mode corner
  puts $out ""
  puts $out "Worst $check slack, $mode mode, $corner corner"
  puts $out [format "  %-7s %9s %9s  %s" port "slack ps" endpoints "startpoint -> endpoint"]
  foreach port [dict keys $ports] {
    lassign [dict get $figures "$port $check $mode $corner"] slack start end count
    puts $out [format "  %-7s %9.1f %9d  %s -> %s" $port $slack $count $start $end]
    if {$slack < 0} {
      lappend negative "$port $check $mode $corner"
    }
  }
}
puts $out ""
puts $out "Placement, cell centres in um: mean, and the 10th to 90th percentile in x and y"
puts $out [format "  %-23s %6s %16s %13s %13s" group cells centre x y]
foreach group $place_groups {
  lassign [dict get $places $group] count x y left right bottom top
  puts $out [format "  %-23s %6d  (%6.1f, %6.1f)  %5.1f-%5.1f  %5.1f-%5.1f" $group $count $x $y $left $right \
    $bottom $top]
}
close $out
puts [exec cat $::env(REGFILE_REPORT)]
if {[llength $negative]} {
  fail "negative slack: [join $negative {, }]"
}
puts "regfile: PASS, report in $::env(REGFILE_REPORT)"
