#!/bin/sh
# Sample intake unit test

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/intake}
RTL=${RTL:-$ROOT/rtl}

# build
mkdir -p "$BUILD"
echo "intake_run: building from $RTL"
verilator --binary --timing --assert -j "${JOBS:-4}" -Wall -Wno-fatal \
  -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module intake_tb \
  --Mdir "$BUILD/obj" -o intake_tb \
  "$RTL/saic_intake.sv" \
  "$ROOT/tests/unit/intake_tb.sv" > "$BUILD/build.log" 2>&1 || {
    tail -40 "$BUILD/build.log"
    exit 1
  }

# run
echo "intake_run: running"
"$BUILD/obj/intake_tb" > "$BUILD/run.log" 2>&1 || true
cat "$BUILD/run.log"
if grep -q "^PASS" "$BUILD/run.log" && ! grep -q "^ERROR\|^FAIL\|%Error" "$BUILD/run.log"; then
  echo "intake_run: passed"
else
  echo "intake_run: FAILED"
  exit 1
fi
