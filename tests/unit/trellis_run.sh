#!/usr/bin/env bash
# Trellis unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TRELLIS_WORK:-$root/build/trellis/unit}
cases=$root/tests/cases
mkdir -p "$work"

# make bursts with the model when the repository has none
if [ ! -f "$cases/bursts.hex" ]; then
  echo "trellis: no bursts in tests/cases, generating them in $work/cases"
  python3 "$root/model/gen_bursts.py" --out "$work/cases"
  cases=$work/cases
fi

echo "trellis: writing vectors from the model"
rm -rf "$work/vectors"
python3 "$root/tests/unit/trellis_vectors.py" --cases "$cases" --out "$work/vectors"

echo "trellis: building the testbench"
verilator --binary --timing --assert -j "${JOBS:-4}" -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module trellis_tb -Mdir "$work/obj" \
  "$root/rtl/saic_clock_gate.sv" \
  "$root/rtl/saic_acs.sv" \
  "$root/rtl/saic_bm.sv" \
  "$root/rtl/saic_llr.sv" \
  "$root/rtl/saic_trellis.sv" \
  "$root/tb/sg13g2_slgcp_1.v" \
  "$root/tests/unit/trellis_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

echo "trellis: running"
"$work/obj/Vtrellis_tb" +vectors="$work/vectors" | tee "$work/run.log"
grep -q " 0 failed" "$work/run.log"
