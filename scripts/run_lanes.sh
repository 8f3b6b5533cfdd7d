#!/usr/bin/env bash
# Workload at LANES 6 and 12, and output reads against pass-3 writes at 12

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:-$root/build/lanes}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=8.547
queue_depth=8
failed=0

# run one test of the bench, check its verdict and print the LLR write queue's occupancy
run_test() {
  local lanes=$1 test=$2
  local log=$work/$test.log
  echo "LANES=$lanes: running +test=$test"
  "$work/obj/sim" +test=$test +period_ns=$period > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  echo "LANES=$lanes: $test: ${verdict:-no verdict}"
  grep -E '^FIGURE burst_cycles' "$log" || true
  occupancy=$(sed -n 's/^LLR write queue: largest occupancy \([0-9]*\) .*/\1/p' "$log" | tail -1)
  if [[ "$verdict" != "BENCH PASS" ]] || grep -q '^BENCH FAIL' "$log"; then
    grep -E '^BENCH FAIL' "$log" | head -3 || true
    failed=1
  elif [[ -z "$occupancy" ]]; then
    echo "LANES=$lanes: $test: the LLR write queue probe printed nothing"
    failed=1
  else
    grep -E '^LLR write queue' "$log"
  fi
}

# The bench may not override parameters, so each lane count gets its own copy of rtl/.
for lanes in 6 12; do
  work=$build/lanes$lanes
  echo "LANES=$lanes: copying rtl/ to $work"
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"

  # change the LANES default of the top only
  sed -i -E "s/(parameter int LANES = )[0-9]+/\1$lanes/" "$work/rtl/serifos_saic.sv"
  if ! grep -q "parameter int LANES = $lanes\b" "$work/rtl/serifos_saic.sv"; then
    echo "LANES=$lanes: cannot set the LANES default in serifos_saic"
    exit 1
  fi

  # build the bench
  # The bench's timed initial blocks come out as one function of about 54 MB of C++, which gcc took over an hour to
  # build at -Os and at -O1 under load, and 2.5 minutes at -O0.
  echo "LANES=$lanes: building"
  packages=$(ls "$work"/rtl/*_pkg.sv 2>/dev/null || true)
  modules=$(ls "$work"/rtl/*.sv | grep -v '_pkg\.sv$')
  if ! verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -DFUNCTIONAL \
      --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS OPT_FAST=-O0 \
      --top-module serifos_saic_tb -Mdir "$work/obj" -o sim \
      tb/serifos_saic_tb.sv tb/llr_queue_probe.sv tb/sg13g2_slgcp_1.v $packages $modules \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
      > "$work/build.log" 2>&1; then
    echo "LANES=$lanes: build failed, see $work/build.log"
    failed=1
    continue
  fi

  run_test "$lanes" workload

  # The contention case must fill the queue to its depth, else its reads
  # missed the pass-3 writes and the queue's upper entries went untested.
  if [[ $lanes -eq 12 ]]; then
    run_test "$lanes" contention
    if [[ -n "$occupancy" && "$occupancy" -ne $queue_depth ]]; then
      echo "LANES=$lanes: contention: the LLR write queue reached $occupancy words, not its depth of $queue_depth"
      failed=1
    fi
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "run_lanes: FAIL"
  exit 1
fi
echo "run_lanes: PASS"
