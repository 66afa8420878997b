# Hoorn-DMP port slacks of the hand-off netlist

# Read the netlist with each corner's libraries. The project's session also reads the LEF, which tells the SDC
# helper the SRAMs.
set mode $::env(SLACK_MODE)
set corners $::env(SLACK_CORNERS)
puts "Port slacks: $mode mode, corners $corners, constraints $::env(SLACK_SDC)"
if {$::env(SLACK_HELPER)} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SLACK_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(DESIGN)

# Read the project's constraints after the parasitics, so that the helper counts the port budgets from the built
# tree, and read the parasitics again, since a load set after them is timed wrongly until then. A stand-alone
# file is read as a parent reads it, before the parasitics, and must leave no trace of the helper.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(SLACK_SPEF_$corner)
  }
}
if {$::env(SLACK_HELPER)} {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SLACK_SDC)
} else {
  read_sdc $::env(SLACK_SDC)
  if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    puts "Port slacks: FAIL $::env(SLACK_SDC) loaded the SDC helper"
    exit 1
  }
}
read_parasitics

# Take the reference pins of the port budgets from the constraints as the timer holds them
set written $::env(SLACK_REPORT).sdc
write_sdc -no_timestamp $written
set stream [open $written]
set references {}
foreach line [split [read $stream] \n] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
      $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $stream

# Worst slack in ps of the paths that a query selects, or none
proc worst_slack_of {corner delay args} {
  set worst none
  foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f $worst]
}

# Port groups by interface: inputs, then outputs
set groups {
  re    {re_tvalid re_tdata[*] re_tuser[*] re_tkeep[*] re_tlast}    {re_tready}
  wgt   {wgt_valid wgt_data[*] wgt_addr[*] wgt_trp}                 {wgt_ready}
  cpe   {cpe_valid cpe_data[*] cpe_carrier[*] cpe_symbol[*] cpe_trp} {cpe_ready}
  llr   {llr_tready}                                                {llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast}
  reg   {reg_req reg_write reg_addr[*] reg_wdata[*]}                {reg_ack reg_rdata[*]}
  scan  {scan_in[*]}                                                {scan_out[*]}
  reset {rst_n cfg_rst_n}                                           {}
}

# Write each reference pin with its earliest and latest clock arrival, then each group's worst setup and hold
# into and out of the macro, corner by corner
set report [open $::env(SLACK_REPORT).new w]
set lines 0
foreach corner $corners {
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]} {
        puts "Port slacks: FAIL no rising $clock arrival at $pin at $corner"
        exit 1
      }
      set line "$mode $corner reference $clock $pin $early $late"
      puts $report $line
      puts "Port slacks: $line"
      incr lines
    }
  }
  foreach {name inputs outputs} $groups {
    foreach {direction patterns option} [list input $inputs -from output $outputs -to] {
      if {![llength $patterns]} {
        continue
      }
      foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} {
          puts "Port slacks: FAIL $pattern of group $name matches no port"
          exit 1
        }
      }
      set ports [get_ports $patterns]
      foreach {check delay} {setup max hold min} {
        set line "$mode $corner $name ${direction}_$check [worst_slack_of $corner $delay $option $ports]"
        puts $report $line
        puts "Port slacks: $line"
        incr lines
      }
    }
  }
}
puts $report "end $lines"
close $report
file rename -force $::env(SLACK_REPORT).new $::env(SLACK_REPORT)
puts "Port slacks: $lines lines in $::env(SLACK_REPORT)"
