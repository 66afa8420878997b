# Hoorn-DMP synthesis

# Read the run's settings
set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, LVT first so that it sets the units, then RVT and SLVT
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*] 0]
  }
}
foreach macro $::env(MACRO_LIBS) {
  read_liberty $macro
}

# Bar cells that crowd the router, flops without a scan twin, and cells that only scan insertion places
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL*}

# Keep every register of the source under its name and polarity, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as modules so that cells carry their unit's path
set_keep_hierarchy -all -across

# Read the design
set rtl_options [list -top $top]
foreach parameter $::env(RTL_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach blackbox $::env(MACRO_NAMES) {
  lappend rtl_options -blackbox $blackbox
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
  error "no clock gate found to keep"
}
set_dont_touch $gates
puts "Synthesis: [llength $gates] clock gates kept"

# Build for the slow corner
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Report and write
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -group_path_count 50 > $out_dir/paths.txt
write_netlist -flat -paths $::env(NETLIST)

# Count cells, flops and area by unit of the top
set units {}
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] /.] 0]
  if {![string match u_* $unit] || [llength [split [get_full_name $cell] /.]] == 1} {
    set unit top
  }
  set flop [regexp {^(DFF|SDF|ASYNC)} [get_property $cell ref_name]]
  set macro [string match fakeram* [get_property $cell ref_name]]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0 0.0}
  }
  lassign [dict get $units $unit] cells flops area macro_area
  if {$macro} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    incr cells
    incr flops $flop
    set area [expr {$area + [get_property $cell area]}]
  }
  dict set units $unit [list $cells $flops $area $macro_area]
}
set table [open $out_dir/units.txt w]
puts $table [format "%-16s %8s %8s %12s %12s" unit cells flops "area um2" "macros um2"]
set sums {0 0 0.0 0.0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells flops area macro_area
  puts $table [format "%-16s %8d %8d %12.1f %12.1f" $unit $cells $flops $area $macro_area]
  set sums [lmap sum $sums value [dict get $units $unit] { expr {$sum + $value} }]
}
puts $table [format "%-16s %8d %8d %12.1f %12.1f" total {*}$sums]
close $table
