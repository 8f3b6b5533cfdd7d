# Layout picture of the placed design
source flow/setup.tcl
read_views
read_db $::env(INPUT)

# Show cells, macros and pins, with the power grid and routing hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -width 2400 $::env(OUTPUT)
