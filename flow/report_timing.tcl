# Hoorn-DMP placed timing by unit

source flow/load.tcl
read_constraints
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set first [lindex [split $name ./] 0]
  expr {[string match u_* $first] ? $first : "top"}
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

set out [open $::env(REPORT) w]
puts $out "Placed timing of $::env(IN_DB), slow corner, ideal clocks, estimated wires"
puts $out ""
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "hold WNS %.1f ps, before the clock tree" [worst_slack -min]]

# List the worst paths, one per endpoint
set count $::env(REPORT_PATHS)
puts $out ""
puts $out "Worst $count setup paths"
puts $out [format "%4s %9s  %-15s %-15s %s" rank slack start end "startpoint -> endpoint"]
set rank 0
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  if {$rank > $count} break
  set start [$path startpoint]
  set end [$path endpoint]
  puts $out [format "%4d %9s  %-15s %-15s %s -> %s" $rank [picoseconds [$path slack]] [unit_of $start] [unit_of $end] \
    [get_full_name $start] [get_full_name $end]]
}

# Count failing endpoints by the units at both ends
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [$path startpoint]] -> [unit_of [$path endpoint]]"
  set slack [$path slack]
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] number worst total
    dict set pairs $key [list [incr number] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  } else {
    dict set pairs $key [list 1 $slack $slack]
  }
}
puts $out ""
puts $out "Failing setup endpoints by start and end unit"
puts $out [format "%-34s %9s %9s %11s" units endpoints "WNS ps" "TNS ps"]
foreach entry [lsort -real -index 2 [lmap {key value} $pairs { list $key {*}$value }]] {
  lassign $entry key number worst total
  puts $out [format "%-34s %9d %9s %11s" $key $number [picoseconds $worst] [picoseconds $total]]
}

# Give the worst slack into each register-file write port's entries and each read port's operand register
regexp {RF_DEPTH=(\d+)} $::env(RTL_PARAMETERS) -> depth
set half [expr {$depth / 2}]
set ports {}
for {set port 0} {$port < 2} {incr port} {
  set patterns {}
  for {set entry [expr {$port * $half}]} {$entry < ($port + 1) * $half} {incr entry} {
    lappend patterns "u_regfile.gen_entry\[$entry\].value*"
  }
  lappend ports "write $port" $patterns
}
lappend ports "read 0" {u_lane0.current1*} "read 1" {u_lane0.next1*} "read 2" {u_lane1.current1*} "read 3" {u_lane1.next1*}
puts $out ""
puts $out "Register-file ports, worst setup slack into their registers"
foreach {name patterns} $ports {
  set pins [get_pins -of_objects [get_cells $patterns] -filter "name == D"]
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  puts $out [format "  %-8s %4d registers %9s ps  from %s" $name [llength $pins] [picoseconds [$path slack]] \
    [get_full_name [$path startpoint]]]
}

close $out
puts "Timing: report in $::env(REPORT)"
