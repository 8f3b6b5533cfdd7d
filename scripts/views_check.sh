#!/usr/bin/env bash
# Integration load test of the hand-off views, one corner a session
set -u
cd "$(dirname "$0")/.."

views=${1:-build/flow/views}
out=build/views_check
mkdir -p "$out"
failed=0

for corner in slow fast; do
  log=$out/$corner.log
  echo "views_check: loading $views at the $corner corner"
  VIEW_DIR=$views VIEW_CORNER=$corner openroad -no_init -no_splash -exit -threads 1 \
    scripts/views_check.tcl > "$log" 2>&1
  status=$?
  grep "^views_check: $corner, \(saic_top linked\|.*signal pins\|area\|longest\|shortest\|largest\)" "$log"
  if [ $status -ne 0 ] || ! grep -q "^views_check: $corner PASS$" "$log"; then
    grep "^views_check: $corner, .*\(missing\|differs\| is .* in \|unconnected\|supplies .* in\|no \)" "$log"
    grep -E "^(Error|\[ERROR)" "$log" | head -5
    echo "views_check: $corner FAIL, see $log"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "views_check: FAIL"
  exit 1
fi
echo "views_check: PASS, pin tables in $out"
