# Hoorn-DMP power by mode

source flow/load.tcl
set mode $::env(POWER_MODE)
puts "Power: $mode, database $::env(IN_DB)"

# Read the typical parasitics and the mode's constraints, then the parasitics again for the loads
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Hold every data input still, and toggle the named inputs at the given rate per clock cycle. The register
# outputs then follow from the cells' functions, so the figure is an estimate without a workload.
set_power_activity -input -activity 0
set toggling {}
if {$::env(POWER_TOGGLING) ne ""} {
  set toggling [get_ports $::env(POWER_TOGGLING)]
  if {[llength $toggling] == 0} {
    puts "Power: FAIL no port matches $::env(POWER_TOGGLING)"
    exit 1
  }
  set_power_activity -input_ports $toggling -activity $::env(POWER_ACTIVITY)
}
puts "Power: [llength $toggling] inputs toggling at $::env(POWER_ACTIVITY) a cycle"

# Report the power by group
report_power > $::env(POWER_REPORT)
set report [open $::env(POWER_REPORT)]
puts [read $report]
close $report
