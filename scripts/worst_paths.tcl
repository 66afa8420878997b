# Hoorn-DMP worst paths of one mode and corner

proc fail {message} {
  puts "worst paths: FAIL: $message"
  exit 1
}

proc say {message} {
  puts "worst paths: [clock format [clock seconds] -format %H:%M:%S] $message"
}

# Check the inputs
foreach variable {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_MODE PATHS_CORNER PATHS_LIBS LEF_FILES PATHS_REPORT PATHS_COUNT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach file [concat $::env(PATHS_DEF) $::env(PATHS_SPEF) $::env(PATHS_SDC) $::env(PATHS_LIBS) $::env(LEF_FILES)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set count $::env(PATHS_COUNT)

# Read the layout as sign-off does, macros by their Liberty
say "reading libraries and $::env(PATHS_DEF)"
suppress_message STA 1212
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)

# Read the parasitics before the constraints, because the port budgets count from the mean clock arrival
say "reading $::env(PATHS_SPEF)"
read_spef $::env(PATHS_SPEF)

# Read the mode's constraints after the clock tree, with every clock propagated and 5% OCV from the SDC
say "reading $::env(PATHS_SDC) as mode $mode at $corner"
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, since a load set by the constraints reaches a net's reduced model only then
read_spef $::env(PATHS_SPEF)

# Count drivers without parasitics that have a load; one with none, such as a full adder's spare carry, is harmless
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation summary"
}
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [[ord::get_db_block] findITerm $name]
  if {$pin eq "NULL"} {
    set pin [[ord::get_db_block] findITerm [string map {\\ {}} $name]]
  }
  if {$pin eq "NULL"} {
    fail "cannot find the unannotated driver $name"
  }
  set net [$pin getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr loaded
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  fail "drivers with part of their parasitics: [expr {[info exists partial] ? $partial : {no count}}]"
}
say "unannotated drivers: $unannotated, with a load: $loaded"

# Write the worst paths, one per endpoint, in both checks
set report $::env(PATHS_REPORT)
file mkdir [file dirname $report]
set out [open $report.new w]
puts $out "worst paths: mode $mode corner $corner"
puts $out "def $::env(PATHS_DEF)"
puts $out "spef $::env(PATHS_SPEF)"
close $out
sta::redirect_file_append_begin $report.new
report_units
puts "unannotated drivers: $unannotated, with a load: $loaded"
foreach {side check} {max setup min hold} {
  puts [format "worst %s slack %.4f" $check [worst_slack -$side]]
  puts "== $check paths"
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pin slew cap fanout} -digits 4
}
puts "== end"
sta::redirect_file_end
file rename -force $report.new $report
say "wrote $report"
