#!/usr/bin/env bash
# Full sign-off: the sign-off command and the project's own scripts
set -u
cd "$(dirname "$0")/.."

failed=0
final=build/flow/eco

# run one check and remember a failure
check() {
  echo "=== $*"
  if ! "$@"; then
    failed=$((failed + 1))
    echo "=== FAILED: $*"
  fi
}

# the layout antenna check takes over half an hour, so it runs beside the sign-off command
mkdir -p build/antenna
make -s check-antennas ANTENNA_GDS=$final/serifos_saic.gds > build/antenna/check.txt 2>&1 &
antenna_job=$!
antenna_result() {
  wait "$antenna_job"
  local status=$?
  grep "^antenna check" build/antenna/check.txt | head -40
  return $status
}

check signoff run signoff/serifos_saic.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_ARGS:-}

# the routed database after the timing ECO, and its netlist
check bash scripts/scan_shift.sh $final/serifos_saic.v
check bash scripts/xcheck.sh $final/serifos_saic.v
check make -s check-slices CHECK_ODB=$final/serifos_saic.odb
check make -s check-spares SPARE_CHECK_ODB=$final/serifos_saic.odb SPARE_STAGE=routed
check make -s check-spares-probe SPARE_CHECK_ODB=$final/serifos_saic.odb SPARE_STAGE=routed
check make -s check-views
check make -s check-views-sdc SIGNOFF_RUN_DIR=build/signoff/serifos_saic
check python3 scripts/clock_check.py build
check antenna_result
check make -s check-antennas-probe

# the sources
check bash scripts/run_lanes.sh
check python3 model/check_model.py
check make -s check-floorplan

echo "sign-off scripts: $failed failed"
[ "$failed" -eq 0 ]
