# Layout picture of a placed design
source flow/setup.tcl
read_views
read_db $::env(INPUT)

# Write the DEF beside the picture
set def [file rootname $::env(OUTPUT)].def
write_def $def

# Render it in KLayout, because save_image needs a display (GUI-0078)
set ::env(DEF) $def
set ::env(LEFS) [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)]
exec klayout -zz -r flow/image.py >@ stdout 2>@ stderr
