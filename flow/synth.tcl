# Synthesis of serifos_saic
yosys -import

set top $::env(DESIGN)
set output_dir $::env(SYNTH_DIR)
set liberty $::env(SLOW_LIB)
file mkdir $output_dir

# Read cells and macros as black boxes
read_liberty -lib $liberty
foreach macro_lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -lib $macro_lib
}

# Read the RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep one module per unit so that counts and names follow the units
foreach module [tee -q -s result.string select -list-mod *] {
  if {[regexp {^\\?([^$]+)} $module -> name] && $name in $::env(SYNTH_UNITS)} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Map to generic gates with parallel-prefix adders
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run :check
chformal -remove
delete t:\$print
opt -purge

# Name each flip-flop after its register bit, for equivalence and for the slices
splitnets
yosys rename -wire t:\$_*DFF*

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt

# Map logic with the delay-oriented script, whose buffers the floorplan removes
set constraints [open $output_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use \
  -constr $output_dir/abc.constr -D $::env(ABC_CLOCK_PERIOD_PS)
setundef -zero
splitnets
opt_clean -purge

# Report cells by unit, with and without buffers
tee -q -o $output_dir/cells_by_unit.txt stat -liberty $liberty -top $top
tee -q -a $output_dir/cells_by_unit.txt stat -liberty $liberty -top $top t:sg13g2_buf_* %n

# Flatten for the layout flow
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
tee -q -o $output_dir/check.txt check
tee -q -o $output_dir/cells.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $output_dir/$top.v
