#!/usr/bin/env bash
# Checks of every landing
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# run a step, keep its log, count the result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "--- $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "--- $name FAILED in $((SECONDS - start)) s"
    tail -40 "$out/$name.log"
  fi
  grep -E "^(PASS|FAIL|SIGNOFF|FLOORPLAN|SLICE|LLR write queue)|FIGURE|burst_cycles|_tb: (PASS|FAIL)" "$out/$name.log" | head -40
}

# require a verdict line that is not FAIL or ERROR
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "$log" && [ $status -eq 0 ]
}

# check the reference model and the committed vectors
step model python3 model/check_model.py

# function checks and the layout flow run side by side
signoff_step "$out/function.log" signoff/serifos_saic.toml --only lock,design,bench,coverage,mutants \
  -j 4 --out build/signoff/ci_function &
function_job=$!

step ring bash tests/unit/ring_run.sh
step ring_gate bash tests/gate/ring_gate_run.sh
step intake bash tests/unit/intake_run.sh
step llr_out bash tests/unit/llr_out_run.sh
step lanes bash scripts/run_lanes.sh
step trellis bash tests/unit/trellis_run.sh
step whiten sh tests/unit/whiten_run.sh
step solver sh tests/unit/solver_run.sh
step flow make scan
step spares make check-spares
step spares_probe make check-spares-probe
step floorplan make check-floorplan
step antenna_probe make check-antennas-probe
step xcheck bash scripts/xcheck.sh
step slices make check-slices
step early signoff_step "$out/early.run.log" signoff/serifos_saic.toml --early build/flow/spares/serifos_saic.odb \
  --out build/signoff/ci_early
cat "$out/early.run.log" >> "$out/early.log"
grep -E "^(PASS|FAIL|SIGNOFF)" "$out/early.run.log"

echo "--- function: waiting for lock, design, bench, coverage and mutants"
if wait $function_job; then
  passed=$((passed + 1))
  echo "--- function passed"
else
  failed=$((failed + 1))
  echo "--- function FAILED"
fi
grep -E "^(PASS|FAIL|SIGNOFF)|note: survivor|figures" "$out/function.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
