#!/bin/bash
# Power breakdown of one stage's database, with the workload's activity on that database's own netlist
# Usage: scripts/power_report.sh STAGE_ODB OUT_DIR [SPEF]
# (on a routed database, the check's own typical-corner SPEF unless SPEF is given)
#
# The sign-off command's power check simulates the workload on the database's netlist and writes the activity of
# every pin (OUT_DIR/signoff/activity/activity.tcl). Before routing the check itself then stops, since it finds no
# routed net to extract, so its verdict is not read here; the simulation must have passed instead. flow/power_report.tcl
# then reads that activity with the stage's parasitics (placement estimates, or the SPEF given) at the typical corner,
# and scripts/power_breakdown.py groups the result. Figures before routing are estimates of the flow, not sign-off's.
set -euo pipefail
odb=$1
out=$2
spef=${3:-}
[ -f "$odb" ] || { echo "power report: no database $odb" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"
set +e
signoff run signoff/serifos_saic.toml -D odb="$odb" --only power --out "$out/signoff" > "$out/signoff.log" 2>&1
set -e
run_log=$out/signoff/activity/run.log
activity=$out/signoff/activity/activity.tcl
if [ ! -s "$activity" ] || ! grep -qx "BENCH PASS" "$run_log" || grep -q "BENCH FAIL" "$run_log"; then
  echo "power report: the workload's simulation on $odb did not pass; see $out/signoff.log" >&2
  exit 1
fi
# On a routed database the check extracts the layout itself: its typical-corner SPEF is then read
typical_spef=$out/signoff/parasitics/typ_1p20V_25C.spef
if [ -z "$spef" ] && [ -s "$typical_spef" ]; then
  spef=$typical_spef
fi
INPUT=$odb ACTIVITY=$activity REPORT=$out/instances.tsv SPEF=$spef \
  openroad -no_init -no_splash -exit -threads "$THREADS" -log "$out/power_report.log" flow/power_report.tcl > "$out/power_report.out" 2>&1 \
  || { tail -5 "$out/power_report.out" >&2; exit 1; }
grep "^power report" "$out/power_report.log"
python3 scripts/power_breakdown.py "$out/instances.tsv" > "$out/breakdown.rst"
echo "power report: breakdown in $out/breakdown.rst"
