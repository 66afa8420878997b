# Hoorn-DMP libraries and stage database

# Read technology, cells and macros
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Open the database of the stage before
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db $::env(IN_DB)
}

# Read the functional constraints and the wire values, and bar the cells that synthesis bars
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
}

# Save the stage as a database and as DEF for sign-off and pictures
proc save_stage {} {
  write_db $::env(FLOW_DIR)/$::env(STAGE).odb
  write_def $::env(FLOW_DIR)/$::env(STAGE).def
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc to_dbu {microns} {
  ord::microns_to_dbu $microns
}
