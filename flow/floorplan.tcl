# Floorplan of serifos_saic
source flow/setup.tcl

# Read the synthesized netlist
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)

# Set the outline
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite
source $::env(PLATFORM_DIR)/make_tracks.tcl
source $::rc_file

# Spread tie cells before any buffer is removed
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
  set lib_port [get_lib_pins */$cell/$port]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $lib_port 0]
}

# Remove the buffers of logic mapping
# Placement and repair size the nets again, and the buffers would only inflate the area the outline is sized on.
remove_buffers

# Swap flip-flops for scan flip-flops
# This must come before the power grid, because scan_replace fails on a database with a grid on IHP.
scan_replace

# Report the cell area the outline is sized on
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}
set synthesized_area [cell_area]
set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*"]]
puts [format "floorplan: %.0f um2 of standard cells with %d scan flops" $synthesized_area $scan_flops]

# Keep the figure in the database for the floorplan check
odb::dbDoubleProperty_create [ord::get_db_block] synthesized_cell_area $synthesized_area

save_stage $::env(OUTPUT)
