#!/bin/sh
# Correlation engine unit test

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/corr}
BURSTS=${BURSTS:-16}
LANE_COUNTS=${*:-6 8 12}

# generate the bursts and the model's vectors
mkdir -p "$BUILD"
echo "corr_run: generating $BURSTS bursts in $BUILD"
python3 "$ROOT/model/gen_bursts.py" --out "$BUILD/case" > "$BUILD/gen_bursts.log"
burst=0
while [ "$burst" -lt "$BURSTS" ]; do
  python3 "$ROOT/model/saic_model.py" dump "$BUILD/case" "$burst" \
    --hex-dir "$BUILD/vectors/burst$burst" > /dev/null 2>&1
  burst=$((burst + 1))
done

# build and run each lane count
for lanes in $LANE_COUNTS; do
  echo "corr_run: building LANES=$lanes"
  verilator --binary --timing --assert -j 4 -Wall -Wno-fatal \
    -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module corr_tb -GLANES="$lanes" \
    --Mdir "$BUILD/obj_lanes$lanes" -o corr_tb \
    "$ROOT/tb/sg13g2_slgcp_1.v" \
    "$ROOT/rtl/saic_clock_gate.sv" \
    "$ROOT/rtl/saic_corr_tsc.sv" \
    "$ROOT/rtl/saic_corr_lane.sv" \
    "$ROOT/rtl/saic_corr.sv" \
    "$ROOT/tests/unit/corr_tb.sv" > "$BUILD/build_lanes$lanes.log" 2>&1 || {
      tail -40 "$BUILD/build_lanes$lanes.log"
      exit 1
    }
  echo "corr_run: running LANES=$lanes"
  "$BUILD/obj_lanes$lanes/corr_tb" +case_dir="$BUILD/case" \
    +vector_dir="$BUILD/vectors" +bursts="$BURSTS" | tee "$BUILD/run_lanes$lanes.log"
  grep -q "^PASS" "$BUILD/run_lanes$lanes.log"
done
echo "corr_run: all lane counts passed"
