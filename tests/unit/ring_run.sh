#!/bin/sh
# Register ring unit test

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/ring}
RTL=${RTL:-$ROOT/rtl}
PERIODS=${*:-"8.547,38.461 8.547,11.3 25.0,38.461"}

# build
mkdir -p "$BUILD"
echo "ring_run: building from $RTL"
verilator --binary --timing --assert -j "${JOBS:-4}" -Wall -Wno-fatal \
  -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module ring_tb \
  --Mdir "$BUILD/obj" -o ring_tb \
  "$RTL/saic_sync.sv" \
  "$RTL/saic_reset_sync.sv" \
  "$RTL/saic_ring.sv" \
  "$ROOT/tests/unit/ring_tb.sv" > "$BUILD/build.log" 2>&1 || {
    tail -40 "$BUILD/build.log"
    exit 1
  }

# run each pair of clk_eq and clk_ring periods
failed=0
for pair in $PERIODS; do
  eq=${pair%,*}
  ring=${pair#*,}
  echo "ring_run: running clk_eq $eq ns, clk_ring $ring ns"
  log="$BUILD/run_${eq}_${ring}.log"
  "$BUILD/obj/ring_tb" +eq_period="$eq" +ring_period="$ring" > "$log" 2>&1 || true
  cat "$log"
  if grep -q "^PASS" "$log" && ! grep -q "^ERROR\|^FAIL\|%Error" "$log"; then
    echo "ring_run: clk_eq $eq ns, clk_ring $ring ns passed"
  else
    echo "ring_run: clk_eq $eq ns, clk_ring $ring ns FAILED"
    failed=$((failed + 1))
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "ring_run: $failed of the period pairs failed"
  exit 1
fi
echo "ring_run: all period pairs passed"
