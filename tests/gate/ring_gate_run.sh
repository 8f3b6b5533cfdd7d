#!/bin/sh
# Register ring resets at gate level

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/ring_gate}
RTL=${RTL:-$ROOT/rtl}
PDK=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
CELLS=$PDK/sg13g2_stdcell
SRAMS=$PDK/sg13g2_sram/lib
CORNER=${CORNER:-typ_1p20V_25C}
HERE=$ROOT/tests/gate

# take the RTL files of design.json from $RTL
FILES=""
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$ROOT/design.json"); do
  FILES="$FILES $RTL/$(basename "$file")"
done
MACRO_LIBS=""
for macro in 512x32 256x48 256x64 256x32 256x16; do
  MACRO_LIBS="$MACRO_LIBS $SRAMS/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
done

# synthesize the ring and its reset synchronizers
mkdir -p "$BUILD"
echo "ring_gate_run: synthesizing the ring unit from $RTL"
LIBERTY=$CELLS/lib/sg13g2_stdcell_slow_1p08V_125C.lib MACRO_LIBS="$MACRO_LIBS" \
  RTL_FILES="$FILES" GATE_DIR="$BUILD" \
  yosys -q -l "$BUILD/synth.log" -c "$HERE/ring_gate_synth.tcl" > /dev/null 2>&1 || {
    grep -i error "$BUILD/synth.log" | head -20
    exit 1
  }
echo "ring_gate_run: $(grep -c 'sg13g2_dfrbpq_1 ' "$BUILD/ring_gate.v") flip-flops, $(grep -c '^  sg13g2_' "$BUILD/ring_gate.v") cells"

# write delays at one corner
echo "ring_gate_run: writing SDF at $CORNER"
LIBERTY=$CELLS/lib/sg13g2_stdcell_$CORNER.lib NETLIST="$BUILD/ring_gate.v" SDF="$BUILD/ring_gate_sta.sdf" \
  sta -no_init -exit "$HERE/ring_gate_sdf.tcl" > "$BUILD/sta.log" 2>&1 || {
    tail -20 "$BUILD/sta.log"
    exit 1
  }
python3 "$HERE/cell_timing.py" sdf "$BUILD/ring_gate_sta.sdf" "$BUILD/ring_gate.sdf"
python3 "$HERE/cell_timing.py" models "$CELLS/verilog/sg13g2_stdcell.v" "$BUILD/cells.v"

# build the bench
echo "ring_gate_run: building the bench"
iverilog -g2012 -gspecify -o "$BUILD/ring_gate.vvp" -s ring_gate_tb \
  "$HERE/ring_gate_tb.sv" "$BUILD/ring_gate.v" "$BUILD/cells.v" "$CELLS/verilog/sg13g2_udp.v" \
  > "$BUILD/build.log" 2>&1 || {
    tail -20 "$BUILD/build.log"
    exit 1
  }

# run the seven sweeps, each from its own reset, four at a time
echo "ring_gate_run: running the sweeps, ${JOBS:-4} at a time"
for sweep in 0 1 2 3 4 5 6; do
  echo "$sweep"
done | xargs -P "${JOBS:-4}" -I{} sh -c \
  'mask=$(echo 0000000 | sed "s/0/1/$((7 - {}))"); cd "$1" && vvp -n ring_gate.vvp +sweeps=$mask $2 > run_{}.log 2>&1 || true' \
  sh "$BUILD" "$*"

# report each sweep
failed=0
grep "^clk_eq .* ns, clk_ring" "$BUILD/run_0.log" || true
for sweep in 0 1 2 3 4 5 6; do
  log="$BUILD/run_$sweep.log"
  grep -v "^SDF \(INFO\|WARNING\)\|^clk_eq .* ns, clk_ring\|^PASS\|^FAIL\|\$finish" "$log"
  if ! grep -q "^PASS" "$log" || grep -q "^ERROR\|^FAIL" "$log"; then
    failed=$((failed + 1))
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "ring_gate_run: $failed of the 7 sweeps FAILED"
  exit 1
fi
echo "ring_gate_run: all 7 sweeps passed"
