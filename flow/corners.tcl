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
set ::env(LIB_FILES) {}
source flow/load.tcl
