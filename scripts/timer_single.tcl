# Hoorn-DMP timer correlation, one corner a session: slack and full path reports of listed endpoints, with one
# corner's libraries, the final netlist, the functional constraints and one SPEF, as sign-off times them. The same
# script runs in the flow's router and in OpenSTA, so that a difference between the two timers on the same wires
# shows apart from the flow's own session of several corners and modes.
#
# SINGLE_LIBS lists the corner's Liberty files, SINGLE_NETLIST the netlist, SINGLE_SDC the constraints, SINGLE_SPEF
# the parasitics, SINGLE_ENDPOINTS "setup PIN" or "hold PIN" lines (setup for a slow session, hold for a fast one;
# the other check's lines are skipped), SINGLE_CHECK the check of this session, SINGLE_REPORT gets "check pin slack"
# lines in the libraries' time unit (ps) and SINGLE_PATHS the full path reports.

foreach variable {SINGLE_LIBS SINGLE_NETLIST SINGLE_SDC SINGLE_SPEF SINGLE_ENDPOINTS SINGLE_CHECK SINGLE_REPORT
    SINGLE_PATHS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "timer single: FAIL: $variable is not set"
    exit 1
  }
}
foreach lib $::env(SINGLE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SINGLE_NETLIST)
link_design hoorn_dmp
set ::clock_tree_built 1
read_sdc $::env(SINGLE_SDC)
read_spef $::env(SINGLE_SPEF)

set check $::env(SINGLE_CHECK)
set side [expr {$check eq "setup" ? "max" : "min"}]
set out [open $::env(SINGLE_REPORT) w]
close [open $::env(SINGLE_PATHS) w]
set list [open $::env(SINGLE_ENDPOINTS)]
set count 0
while {[gets $list line] >= 0} {
  if {[llength $line] != 2 || [lindex $line 0] ni {setup hold}} {
    puts "timer single: FAIL: cannot read endpoint line '$line'"
    exit 1
  }
  lassign $line line_check pin
  if {$line_check ne $check} continue
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $pin]
  }
  if {[llength $found] == 0} {
    puts "timer single: FAIL: no pin or port $pin"
    exit 1
  }
  set paths [find_timing_paths -to $found -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "timer single: FAIL: no $check path to $pin"
    exit 1
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $out [list $check $pin $worst]
  set paths_out [open $::env(SINGLE_PATHS) a]
  puts $paths_out "==== $check $pin"
  close $paths_out
  report_checks -to $found -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 3 \
    >> $::env(SINGLE_PATHS)
  incr count
}
close $list
close $out
if {$count == 0} {
  puts "timer single: FAIL: no $check endpoint"
  exit 1
}
puts "timer single: $count $check endpoints in $::env(SINGLE_REPORT)"
