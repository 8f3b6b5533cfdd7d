# Synthesis of the ring unit for the gate-level reset test
yosys -import

set liberty $::env(LIBERTY)
set output_dir $::env(GATE_DIR)

# Read cells and macros as black boxes
read_liberty -lib $liberty
foreach macro_lib $::env(MACRO_LIBS) {
  read_liberty -lib $macro_lib
}

# Read the whole RTL, so that the resets are wired as the top level wires them
read_slang --top serifos_saic --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top serifos_saic

# Keep the ring and the reset synchronizers, drop every other unit
foreach cell [tee -q -s result.string select -list serifos_saic/c:u_*] {
  regexp {[^/]+$} $cell name
  if {$name ne "u_ring" && ![string match *_reset_sync $name]} {
    delete serifos_saic/c:$name
  }
}

# Flatten, so that the bench can reach registers of every unit by name
hierarchy -top serifos_saic
flatten
yosys cd serifos_saic

# Bring the status inputs and the ring's clk_eq outputs to ports
expose -input w:late w:cut_seen w:bursts_sent
expose w:config_slots w:config_ready w:clear_pulse w:eq_rst_n

# Bring out the resets and the handshake registers that the bench watches
foreach wire {ring_rst_n crossing_rst_n u_ring.config_request u_ring.config_acknowledge_ring
              u_ring.update_pending u_ring.fetch_ring u_ring.status_request u_ring.status_acknowledge_eq} {
  set probe probe_[regsub {^u_ring\.} $wire {}]
  yosys rename $wire $probe
  expose w:$probe
}
yosys cd

# Map as the flow does, with flip-flops named after their register bits
synth -top serifos_saic -flatten -noabc -run :check
opt
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2
opt

# Name each flip-flop after its register bit in plain characters, so that the
# bench and the SDF reader can reach it
yosys cd serifos_saic
foreach cell [tee -q -s result.string select -list t:sg13g2_df*] {
  regexp {[^/]+$} $cell name
  if {[regexp {^\\?(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    yosys rename $name [regsub -all {[^A-Za-z0-9_]} $register _]_flop
  }
}
yosys cd

# Map logic to the clock period and tie off what no unit drives any more
abc -liberty $liberty -dont_use sg13g2_dfrbp_2 -D 8547
setundef -zero
splitnets
opt_clean
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Write the netlist under a name of its own
tee -q -o $output_dir/cells.txt stat -liberty $liberty
yosys rename serifos_saic ring_gate
write_verilog -noattr -noexpr -nohex -nodec $output_dir/ring_gate.v
