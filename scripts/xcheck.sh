#!/usr/bin/env bash
# Four-state reset check of a netlist in Icarus
set -eu
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/synth/serifos_saic.v}
work=build/xcheck
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# prepare cell models that Icarus can read
python3 tests/xcheck/cell_models.py "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$work/cells.v"

# build and run the check
echo "xcheck: $netlist"
iverilog -g2005 -DFUNCTIONAL -o "$work/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.v "$netlist" \
  "$work/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_{512x32,256x48,256x64,256x32,256x16}_c2_bm_bist.v
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q "^XCHECK PASS" "$work/xcheck.log"
