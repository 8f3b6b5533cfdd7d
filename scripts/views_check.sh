#!/usr/bin/env bash
# Integration load test of the hand-off views, one model a session
set -u
cd "$(dirname "$0")/.."

views=${1:-build/flow/views}
out=build/views_check
mkdir -p "$out"
models=0
failed=0

for mode in func shift; do
  for corner in slow fast; do
    if [ "$mode" = func ]; then
      model=serifos_saic.$corner.lib
    else
      model=serifos_saic.$mode.$corner.lib
    fi
    label="$mode $corner"
    models=$((models + 1))
    log=$out/$mode.$corner.log
    rm -f "$log"

    # fail a missing or empty model before any session
    if [ ! -s "$views/$model" ]; then
      echo "views_check: $label FAIL, no $views/$model"
      failed=$((failed + 1))
      continue
    fi

    echo "views_check: loading $model from $views"
    VIEW_DIR=$views VIEW_MODE=$mode VIEW_CORNER=$corner openroad -no_init -no_splash -exit -threads 1 \
      scripts/views_check.tcl > "$log" 2>&1
    status=$?
    grep "^views_check: $label, \(saic_top linked\|library\|clocks\|.*signal pins\|area\|longest\|shortest\|largest\|held\)" "$log"
    if [ $status -ne 0 ] || ! grep -q "^views_check: $label PASS$" "$log"; then
      grep "^views_check: $label, .*\(missing\|differs\| is .* in \|unconnected\|supplies .* in\|no \|not \|held by case analysis but\)" "$log"
      grep -E "^(Error|\[ERROR)" "$log" | head -5
      echo "views_check: $label FAIL, see $log"
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "views_check: FAIL, $failed of $models models"
  exit 1
fi
echo "views_check: PASS, pin tables in $out"
