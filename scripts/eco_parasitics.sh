#!/usr/bin/env bash
# Sign-off parasitics of a routed database, for the clock balance and the ECO
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/signoff/pre_eco}
odb=${2:-build/flow/final/serifos_saic.odb}
config=$out.toml

# point the configuration at the routed database ahead of the stage
mkdir -p "$(dirname "$config")"
sed -e "s#^odb = .*#odb = \"$odb\"#" \
    -e 's#^gds = .*#gds = "build/flow/final/serifos_saic.gds"#' signoff/serifos_saic.toml > "$config"
if ! grep -q "^odb = \"$odb\"" "$config"; then
  echo "eco_parasitics: no odb entry to point at $odb"
  exit 1
fi

# extract at every corner
echo "eco_parasitics: extracting $odb in $out"
signoff run "$config" --only parasitics --out "$out" > "$out.log" 2>&1 || true
grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" "$out.log" || true
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  if [ ! -s "$out/parasitics/$corner.spef" ]; then
    echo "eco_parasitics: no $corner parasitics, see $out.log"
    exit 1
  fi
done
echo "eco_parasitics: wrote $out/parasitics"
