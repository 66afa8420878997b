# Hoorn-DMP slow and fast corners

# Read the slow and fast Liberty of every flavour and of the SRAMs, whose one view serves both
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Read the technology and the stage database as every stage does, with the libraries already read
set slow_libraries $::env(LIB_FILES)
set fast_libraries $::env(FAST_LIB_FILES)
set ::env(LIB_FILES) {}
source flow/load.tcl

# Read the functional and the scan shift constraints as two modes, each timed at both corners. The functional
# file is read twice: read_constraints also sets the wire values and bars cells, and the first named mode
# replaces the default one and deletes what it held.
proc read_modes {} {
  read_constraints
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  define_scene slow_shift -mode shift -liberty $::slow_libraries
  define_scene fast_shift -mode shift -liberty $::fast_libraries
  set_mode func
}

# Print the worst setup and hold slack of every mode and corner
proc report_scenes {label} {
  foreach scene {slow fast slow_shift fast_shift} {
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $label $scene [worst_slack -scene $scene -max] \
      [worst_slack -scene $scene -min]]
  }
}
