#!/bin/sh
# LLR output stage unit test

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/llr_out}
RTL=${RTL:-$ROOT/rtl}

# build
mkdir -p "$BUILD"
echo "llr_out_run: building from $RTL"
verilator --binary --timing --assert -j "${JOBS:-4}" -Wall -Wno-fatal \
  -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module llr_out_tb \
  --Mdir "$BUILD/obj" -o llr_out_tb \
  "$RTL/saic_llr_out.sv" \
  "$ROOT/tests/unit/llr_out_tb.sv" > "$BUILD/build.log" 2>&1 || {
    tail -40 "$BUILD/build.log"
    exit 1
  }

# run
echo "llr_out_run: running"
"$BUILD/obj/llr_out_tb" > "$BUILD/run.log" 2>&1 || true
cat "$BUILD/run.log"
if grep -q "^PASS" "$BUILD/run.log" && ! grep -q "^ERROR\|^FAIL\|%Error" "$BUILD/run.log"; then
  echo "llr_out_run: passed"
else
  echo "llr_out_run: FAILED"
  exit 1
fi
