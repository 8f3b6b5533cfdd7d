# Pin placement of serifos_saic

# Find the span of an edge left free by the macros
proc macro_edge {wrapper side} {
  set box [[find_macro $wrapper] getBBox]
  return [ord::dbu_to_microns [$box $side]]
}

proc pin_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc constrain_pins {patterns edge low high} {
  set names [pin_names $patterns]
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
  puts [format "pins %-6s %8.2f to %8.2f: %d pins" $edge $low $high [llength $names]]
}

# West: sample stream and frame strobe between the tap and sample memories
constrain_pins {smp_* frame_strobe} left [expr {[macro_edge u_tap_ram yMax] + $halo}] \
  [expr {[macro_edge u_sample_ram yMin] - $halo}]

# East: LLR stream along the band between the bottom metric memories
constrain_pins {llr_*} right [expr {[macro_edge u_metric_ram1 yMax] + $halo}] \
  [expr {[macro_edge u_metric_ram3 yMin] - $halo}]

# North: register ring between the matrix memory and the metric memories
constrain_pins {ring_* clk_ring rst_ring_n} top [expr {[macro_edge u_matrix_ram xMax] + $halo}] \
  [expr {[macro_edge u_metric_ram0 xMin] - $halo}]

# South: equalizer clock, reset and test between the LLR memory and the metric memories
constrain_pins {clk_eq rst_eq_n scan_*} bottom [expr {[macro_edge u_llr_ram xMax] + $halo}] \
  [expr {[macro_edge u_metric_ram1 xMin] - $halo}]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 4
