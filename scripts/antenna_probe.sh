#!/usr/bin/env bash
# The layout antenna check seen to fail on two small layouts with a gate over its limit, and to pass on one whose
# gate a diode protects (see scripts/antenna_probe.py)
set -u
cd "$(dirname "$0")/.."

out=${1:-build/antenna_probe}
rm -rf "$out"
mkdir -p "$out"
python3 scripts/antenna_probe.py "$out" || exit 1
failed=0

# expect: check status, then lines that its output must hold
expect() {
  local name=$1 status=$2
  shift 2
  python3 scripts/antenna_check.py "$out/$name.gds" antenna_probe "$out/$name" 2 > "$out/$name.txt" 2>&1
  local got=$?
  cat "$out/$name.txt"
  if [ "$got" -ne "$status" ]; then
    echo "antenna probe: $name: the check returned $got, expected $status"
    failed=1
  fi
  for line in "$@"; do
    if ! grep -qF "$line" "$out/$name.txt"; then
      echo "antenna probe: $name: no line '$line'"
      failed=1
    fi
  done
}

expect bad 1 "gate at (0.000, 0.500): cumulative metal ratio 250.5 on Metal1 against 200" \
  "gate at (20.000, 0.500): cumulative metal ratio 251.8 on Metal2 against 200" "antenna check: 2 gates over their limits"
expect good 0 "antenna check: 0 gates over their limits"

if [ "$failed" -eq 0 ]; then
  echo "antenna probe: PASS (the check fails on bad.gds at both gates and passes good.gds)"
else
  echo "antenna probe: FAIL"
fi
exit "$failed"
