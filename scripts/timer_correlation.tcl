# Hoorn-DMP correlation of the flow's timer with sign-off: slack of listed endpoints in the flow's own timing
# session (the post-route repair's corners, modes and constraints), first on the flow's extracted wires, then on
# sign-off's parasitics of the same corner, so that the difference splits into parasitics and the rest.
#
# CORR_ENDPOINTS lists "setup PIN" or "hold PIN" lines (func mode; setup at the slow corner, hold at the fast one);
# CORR_SPEF_SLOW and CORR_SPEF_FAST are sign-off's SPEFs; CORR_REPORT gets "check pin slack_flow_rc slack_signoff_rc"
# lines in the libraries' time unit (ps).

foreach variable {CORR_ENDPOINTS CORR_SPEF_SLOW CORR_SPEF_FAST CORR_REPORT} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)] && $variable ne "CORR_REPORT"} {
    puts "timer correlation: FAIL: $variable is not set or not readable"
    exit 1
  }
}

source flow/corners.tcl
set ::clock_tree_built 1
read_modes

set endpoints {}
set list [open $::env(CORR_ENDPOINTS)]
while {[gets $list line] >= 0} {
  if {[llength $line] != 2 || [lindex $line 0] ni {setup hold}} {
    puts "timer correlation: FAIL: cannot read endpoint line '$line'"
    exit 1
  }
  lappend endpoints $line
}
close $list
if {[llength $endpoints] == 0} {
  puts "timer correlation: FAIL: no endpoints"
  exit 1
}

# Slack of one endpoint in one scene, from the timer's worst path to it
proc endpoint_slack {check pin} {
  set scene [expr {$check eq "setup" ? "slow" : "fast"}]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $pin]
  }
  if {[llength $found] == 0} {
    puts "timer correlation: FAIL: no pin or port $pin"
    exit 1
  }
  set paths [find_timing_paths -to $found -path_delay $side -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "timer correlation: FAIL: no $check path to $pin"
    exit 1
  }
  # One path per group comes back: the endpoint's slack is the least of them
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slacks {} {
  set result {}
  foreach entry $::endpoints {
    lassign $entry check pin
    lappend result [endpoint_slack $check $pin]
  }
  return $result
}

# As the repair stages do: extract, write and read back, which annotates every scene
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/flow.spef
read_spef $::env(FLOW_DIR)/flow.spef
set flow_rc [slacks]
puts [format "timer correlation: flow's wires: slow setup %.2f ps, fast hold %.2f ps" \
  [worst_slack -scene slow -max] [worst_slack -scene fast -min]]
read_spef -corner slow $::env(CORR_SPEF_SLOW)
read_spef -corner fast $::env(CORR_SPEF_FAST)
set signoff_rc [slacks]
puts [format "timer correlation: sign-off's wires: slow setup %.2f ps, fast hold %.2f ps" \
  [worst_slack -scene slow -max] [worst_slack -scene fast -min]]

set out [open $::env(CORR_REPORT) w]
foreach entry $endpoints flow $flow_rc signoff $signoff_rc {
  puts $out [list {*}$entry $flow $signoff]
}
close $out
puts "timer correlation: wrote $::env(CORR_REPORT), [llength $endpoints] endpoints"
