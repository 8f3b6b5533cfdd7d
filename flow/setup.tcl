# Common setup for the OpenROAD stages

set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# Read the kit and the macros, with the Liberty of one corner (SLOW, FAST or TYP)
proc read_views {{corner SLOW}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(${corner}_LIB)
  foreach lib $::env(MACRO_${corner}_LIBS) {
    read_liberty $lib
  }
}

# Load a database of an earlier stage with its constraints
proc load_stage {odb} {
  read_views
  read_db $odb
  read_sdc $::env(SDC_FUNC)
  source $::rc_file
  scale_wire_capacitance 1.12
}

# Wire RC of the parasitic estimates
# The platform's values put 0.086 fF/um on Metal5, where sign-off's extraction reads 0.18, so long wires
# came out of repair a third under their extracted load; flow/rc.tcl is fitted to that extraction instead.
set ::rc_file [file join [file dirname [info script]] rc.tcl]

# Scale the nominal wire capacitance, for one corner or for all
# Sign-off extracts the slow corner with 12% more capacitance than nominal and the fast corner with 12% less.
proc scale_wire_capacitance {factor {corner {}}} {
  set corner_args [expr {$corner eq {} ? {} : [list -corner $corner]}]
  set file [open $::rc_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^(set_(?:layer|wire)_rc) (.*) -capacitance (\S+)} $line -> command head capacitance]} {
      $command {*}$corner_args {*}$head -capacitance [expr {$capacitance * $factor}]
    }
  }
  close $file
}

# Write a stage's database, then report where its time went
proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
  puts "saved $odb"
}
