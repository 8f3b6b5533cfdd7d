#!/usr/bin/env bash
# Full sign-off: the sign-off command and the project's own scripts
set -u
cd "$(dirname "$0")/.."

failed=0
cores=${SIGNOFF_CORES:-7}
release=build/flow/status_clear

# run one check and remember a failure
check() {
  echo "=== $*"
  if ! "$@"; then
    failed=$((failed + 1))
    echo "=== FAILED: $*"
  fi
}

# run the base and the release 1.3 configurations side by side
# With --record both runs write runs/signoff.csv, so they then run one after the other.
echo "=== signoff run signoff/serifos_saic.toml -j $cores ${SIGNOFF_ARGS:-} (log build/signoff_base.log)"
signoff run signoff/serifos_saic.toml -j "$cores" ${SIGNOFF_ARGS:-} > build/signoff_base.log 2>&1 &
base_job=$!
case " ${SIGNOFF_ARGS:-} " in
  *" --record "*) wait $base_job; base_status=$? ;;
esac
check signoff run signoff/serifos_saic_eco.toml -j "$cores" ${SIGNOFF_ARGS:-}
if [ -z "${base_status:-}" ]; then
  wait $base_job
  base_status=$?
fi
if [ "$base_status" -ne 0 ]; then
  failed=$((failed + 1))
  echo "=== FAILED: signoff run signoff/serifos_saic.toml"
fi
cat build/signoff_base.log

# the 1.2 database
check bash scripts/scan_shift.sh build/flow/eco/serifos_saic.v

# the release 1.3 database and netlist
check bash scripts/scan_shift.sh $release/serifos_saic.v $release/chains.txt
check bash scripts/xcheck.sh $release/serifos_saic.v
check make -s check-slices CHECK_ODB=$release/serifos_saic.odb
check make -s check-views
check make -s check-views-sdc SIGNOFF_RUN_DIR=build/signoff/serifos_saic_eco
check python3 scripts/clock_check.py build --signoff build/signoff/serifos_saic_eco --stage status_clear

# the sources
check bash scripts/run_lanes.sh
check python3 model/check_model.py
check make -s check-floorplan
check make -s status-clear-probe

echo "sign-off scripts: $failed failed"
[ "$failed" -eq 0 ]
