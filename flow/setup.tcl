# Common setup for the OpenROAD stages

set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# Read the kit and the macros
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
  }
}

# Load a database of an earlier stage with its constraints
proc load_stage {odb} {
  read_views
  read_db $odb
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Write a stage's database, then report where its time went
proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
  puts "saved $odb"
}
