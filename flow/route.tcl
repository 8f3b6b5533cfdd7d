# Routing of serifos_saic
source flow/corners.tcl
source flow/diodes.tcl
load_corners $::env(INPUT)
set block [ord::get_db_block]
set stage_dir [file dirname $::env(OUTPUT)]

# Route globally on Metal2 to Metal5
route_layers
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
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(ROUTE_REPAIR_TNS) -max_passes $::env(ROUTE_REPAIR_PASSES)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_corners "global route repair"

# Repair hold on the global routes, against the skew that routing leaves
# Routed, the registers' clock arrivals move against the tree stage's estimate by up to 0.3 ns, which that stage's hold
# repair cannot see. With a tree of 11 stages this repair took under a minute, where with 28 it did not end in 20.
# It comes ahead of the antenna repair: after the diodes and jumpers, repair_timing stopped with EST-0104.
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_hold.rpt
estimate_parasitics -global_routing
report_corners "global route hold repair"

# Diodes beside every SRAM input and every gate that an SRAM drives, placed and legalized before the antenna repair
global_route -start_incremental
add_pin_diodes route
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_diodes.rpt
report_pin_diodes "route diodes"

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
