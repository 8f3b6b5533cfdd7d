# Common setup of the timing views
source flow/setup.tcl

set corner $::env(VIEW_CORNER)
set output_dir $::env(VIEW_DIR)
set spef $output_dir/$design.$corner.spef

# Read the ECO database with this corner's libraries only
# Each corner is timed in a session of its own, because with several corners
# loaded the fast timing model takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# Keep loads off the supply ports
# OpenSTA crashes when set_load reaches a supply port after the timing graph exists.
rename ::set_load ::set_load_on_ports
proc ::set_load {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[sta::port_direction $port] in {input output bidirect}} {
      lappend ports $port
    }
  }
  ::set_load_on_ports {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
