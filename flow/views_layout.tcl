# Layout views of serifos_saic
source flow/setup.tcl

set output_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
file mkdir $output_dir $work_dir
read_db $::env(INPUT)

# Write the abstract and the netlist ahead of extraction
# Extraction drops the router's patches, so nothing is written from the database after it.
write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef

set physical_cells {}
foreach name [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical_cells $name
  }
}
write_verilog -remove_cells $physical_cells $output_dir/$design.v
puts "views: wrote $design.lef and $design.v, without the physical cells $physical_cells"

# Extract at nominal RC, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $work_dir/$design.spef

# Scale each corner's capacitance in the SPEF header
# Sign-off times the slow and fast corners on one extraction whose *C_UNIT is rewritten, so the
# hand-off SPEF is made the same way and its RC is exactly what sign-off timed.
set input [open $work_dir/$design.spef]
set nominal [read $input]
close $input
foreach {corner factor} $::env(VIEW_CAP_SCALES) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $factor PF" scaled]} {
    error "views: the extracted SPEF has no *C_UNIT 1 PF line to scale"
  }
  set output [open $output_dir/$design.$corner.spef w]
  puts -nonewline $output $scaled
  close $output
  puts "views: wrote $design.$corner.spef with *C_UNIT $factor PF"
}
