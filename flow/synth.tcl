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

# Keep one module per unit so that counts and names follow the units, and the modules mapped for delay
foreach module [tee -q -s result.string select -list-mod *] {
  if {[regexp {^\\?([^$]+)} $module -> name] && ($name in $::env(SYNTH_UNITS) || $name in $::env(SYNTH_DELAY_MODULES))} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Map to generic gates with Booth multipliers and Han-Carlson carry chains
# Kogge-Stone carry chains with the delay-oriented ABC script gave 1.9 times the
# cells, and plain ripple carries missed the solver's 52-bit accumulate by 3 ns.
synth -top $top -flatten -booth -noabc -extra-map +/choices/han-carlson.v -run :check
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

# Map logic to the clock period, whose buffers the floorplan removes
set constraints [open $output_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

# Map the delay modules first, at their own target
# At the clock period ABC maps the solver's 53-bit accumulate as a ripple, since its model has no wires, and the
# path missed by 0.8 ns after placement. Mapped alone at the tighter target, the worst placed slack came to -0.10 ns.
foreach name $::env(SYNTH_DELAY_MODULES) {
  set modules [tee -q -s result.string select -list-mod ${name}*]
  if {[llength $modules] == 0} {
    error "synthesis: no module $name to map for delay"
  }
  puts "synthesis: [llength $modules] modules of $name mapped at $::env(ABC_DELAY_MODULE_PS) ps"
  abc -liberty $liberty {*}$dont_use -constr $output_dir/abc.constr -D $::env(ABC_DELAY_MODULE_PS) ${name}*
}
abc -liberty $liberty {*}$dont_use \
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
