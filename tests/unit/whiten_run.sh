#!/bin/sh
# Whitening filter unit test

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/whiten}
BURSTS=${BURSTS:-16}

# generate the bursts and the model's vectors
mkdir -p "$BUILD"
echo "whiten_run: generating $BURSTS bursts in $BUILD"
python3 "$ROOT/model/gen_bursts.py" --out "$BUILD/case" > "$BUILD/gen_bursts.log"
burst=0
while [ "$burst" -lt "$BURSTS" ]; do
  python3 "$ROOT/model/saic_model.py" dump "$BUILD/case" "$burst" \
    --hex-dir "$BUILD/vectors/burst$burst" > /dev/null 2>&1
  burst=$((burst + 1))
done

# build and run
echo "whiten_run: building"
verilator --binary --timing --assert -j "${JOBS:-4}" -Wall -Wno-fatal \
  -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module whiten_tb \
  --Mdir "$BUILD/obj" -o whiten_tb \
  "$ROOT/tb/sg13g2_slgcp_1.v" \
  "$ROOT/rtl/saic_clock_gate.sv" \
  "$ROOT/rtl/saic_whiten.sv" \
  "$ROOT/tests/unit/whiten_tb.sv" > "$BUILD/build.log" 2>&1 || {
    tail -40 "$BUILD/build.log"
    exit 1
  }
echo "whiten_run: running"
"$BUILD/obj/whiten_tb" +case_dir="$BUILD/case" \
  +vector_dir="$BUILD/vectors" +bursts="$BURSTS" | tee "$BUILD/run.log"
grep -q "^PASS" "$BUILD/run.log"
echo "whiten_run: passed"
