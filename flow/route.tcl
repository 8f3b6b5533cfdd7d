# Routing of serifos_saic
source flow/corners.tcl
load_corners $::env(INPUT)
set block [ord::get_db_block]
set stage_dir [file dirname $::env(OUTPUT)]

# Lay the tracks on the cells' grid
# The kit's tracks miss the 0.48 um site and the 3.78 um row, so pins fall between them and routing takes far longer.
lassign $::env(TRACK_PITCHES) x_pitch y_pitch
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $layer_name -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

# Route globally on Metal2 to Metal5
# Clock nets keep to Metal4 and Metal5, whose resistance is a quarter of the lower layers', because many must go round the SRAMs.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners "global route"

# Repair slew, capacitance and fanout on the global routes
# The margins cover the coupling that extraction adds to the global routes' estimate.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_design.rpt

# Repair setup on the global routes
# Hold is left to the tree stage, because hold repair on global routes legalized and rerouted after every few buffers and did not finish in 20 minutes.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(ROUTE_REPAIR_TNS) -max_passes $::env(ROUTE_REPAIR_PASSES)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_corners "global route repair"

# Repair antennas with diodes
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30
check_antennas
estimate_parasitics -global_routing
report_corners "antenna repair"
write_db $stage_dir/global.odb

# Route in detail
detailed_route -output_drc $stage_dir/violations.rpt -verbose 1

# Repair the antennas that detailed routing made, and route those nets again
# The command's result is true even when it finds nothing, so the diodes are counted instead.
set cells_before [llength [$block getInsts]]
repair_antennas $::env(ANTENNA_CELL)
if {[llength [$block getInsts]] > $cells_before} {
  detailed_route -output_drc $stage_dir/violations.rpt -verbose 1
}
check_antennas

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(OUTPUT)
