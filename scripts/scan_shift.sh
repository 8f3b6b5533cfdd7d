#!/usr/bin/env bash
# Scan shift simulation of serifos_saic
set -euo pipefail

netlist=${1:-build/flow/final/serifos_saic.v}
chains=${2:-build/flow/scan/chains.txt}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Delay every flop and latch output by 0.1 ns
# The cell models have no delay, so a flop behind more clock buffers would take its neighbour's new value.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

# Take the chain lengths from the scan stage
lengths=()
while read -r chain length first last; do
  lengths+=("+length$chain=$length")
done < "$chains"
echo "scan_shift: ${#lengths[@]} chains from $chains, netlist $netlist"

# Compile and run
sram_models=()
for macro in $(grep -o 'RM_IHPSG13_1P_[0-9x]*_c2_bm_bist' "$netlist" | sort -u); do
  sram_models+=("$srams/$macro.v")
done
iverilog -g2012 -o "$work/scan_shift.vvp" -I "$srams" "$cells/sg13g2_udp.v" "$work/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sram_models[@]}" "$netlist" scripts/scan_shift_tb.sv
echo "scan_shift: compiled"
vvp -n "$work/scan_shift.vvp" "${lengths[@]}" | tee "$work/scan_shift.log"
grep -q "scan_shift: PASS" "$work/scan_shift.log"
