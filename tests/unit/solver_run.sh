#!/bin/sh
# Solver unit tests
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/solver}
RTL="$ROOT/rtl/saic_solver.sv $ROOT/rtl/saic_solver_sequencer.sv $ROOT/rtl/saic_solver_datapath.sv \
  $ROOT/rtl/saic_solver_divider.sv $ROOT/rtl/saic_solver_multiplier.sv $ROOT/rtl/saic_clock_gate.sv"
mkdir -p "$BUILD"

echo "solver_run: multiplier array"
verilator --binary --timing -j "${JOBS:-4}" -Wall -Wno-DECLFILENAME --top-module solver_multiplier_tb \
  -Mdir "$BUILD/multiplier" "$ROOT/tests/unit/solver_multiplier_tb.sv" "$ROOT/rtl/saic_solver_multiplier.sv" > "$BUILD/multiplier.log"
"$BUILD/multiplier/Vsolver_multiplier_tb" | grep '^solver_multiplier_tb'

echo "solver_run: vectors from the model"
python3 "$ROOT/tests/unit/solver_vectors.py" --out "$BUILD/solver_cases.hex"

echo "solver_run: solver"
verilator --binary --timing -j "${JOBS:-4}" -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-INITIALDLY -Wno-PROCASSINIT \
  -Wno-SYNCASYNCNET -Wno-LATCH --top-module solver_tb -Mdir "$BUILD/solver" \
  "$ROOT/tests/unit/solver_tb.sv" "$ROOT/tb/sg13g2_slgcp_1.v" $RTL > "$BUILD/solver.log"
"$BUILD/solver/Vsolver_tb" +cases="$BUILD/solver_cases.hex" | grep '^solver_tb' | tee "$BUILD/solver_result.txt"
grep -q 'solver_tb: PASS' "$BUILD/solver_result.txt"
