# Hoorn-DMP port margins

source flow/load.tcl
set mode $::env(MARGIN_MODE)
set corner $::env(MARGIN_CORNER)
puts "Margins: $mode mode, $corner corner, database $::env(IN_DB)"

# Read the parasitics, then the mode's constraints with the port budgets counted from the built tree. Read the
# parasitics again, because a load set after them is timed wrongly until they are read anew.
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MARGIN_SPEF)

# Worst slack of the paths that a query selects, in ps, or "none" when it selects no path
proc worst_path {delay args} {
  set worst ""
  set where ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format "%.1f ps, %s" $worst $where]
}

# Port groups by interface: inputs, then outputs
set groups {
  re      {re_tvalid re_tdata[*] re_tuser[*] re_tkeep[*] re_tlast}  {re_tready}
  wgt     {wgt_valid wgt_data[*] wgt_addr[*] wgt_trp}               {wgt_ready}
  cpe     {cpe_valid cpe_data[*] cpe_carrier[*] cpe_symbol[*] cpe_trp} {cpe_ready}
  llr     {llr_tready}                                              {llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast}
  reg     {reg_req reg_write reg_addr[*] reg_wdata[*]}              {reg_ack reg_rdata[*]}
  scan    {scan_in[*]}                                              {scan_out[*]}
}

# Report each group's worst setup and hold into and out of the macro
set report [open $::env(MARGIN_REPORT) w]
set counted 0
foreach {name inputs outputs} $groups {
  set input_ports [get_ports $inputs]
  set output_ports [get_ports $outputs]
  if {[llength $input_ports] == 0 || [llength $output_ports] == 0} {
    puts "Margins: FAIL group $name matches no port"
    exit 1
  }
  incr counted [expr {[llength $input_ports] + [llength $output_ports]}]
  foreach {side delay selection} [list \
      "input setup" max [list -from $input_ports] "input hold" min [list -from $input_ports] \
      "output setup" max [list -to $output_ports] "output hold" min [list -to $output_ports]] {
    set line [format "%-6s %-5s %-2s %-12s %s" $mode $corner $name $side [worst_path $delay {*}$selection]]
    puts $report $line
    puts "Margins: $line"
  }
}
close $report
puts "Margins: $counted ports in [expr {[llength $groups] / 3}] groups, report in $::env(MARGIN_REPORT)"
