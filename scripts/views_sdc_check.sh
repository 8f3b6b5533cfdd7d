#!/usr/bin/env bash
# Standalone constraints against their source, on sign-off's parasitics
set -u
cd "$(dirname "$0")/.."

views=${VIEW_DIR:-build/flow/views}
signoff_run=${SIGNOFF_RUN_DIR:-build/signoff/serifos_saic}
corners=${CHECK_CORNERS:-slow fast}
database=${ECO_ODB:-build/flow/eco/serifos_saic.odb}
out=${CHECK_OUT_DIR:-build/views_sdc_check}
rm -rf "$out"
mkdir -p "$out"
failed=0

# time one set of constraints in a session of its own
session() {
  local kind=$1 mode=$2 corner=$3 sdc=$4 libs=$5 spef=$6
  CHECK_KIND=$kind CHECK_SDC=$sdc CHECK_LIBS=$libs CHECK_SPEF=$spef INPUT=$database \
    CHECK_OUT=$out/$mode.$corner.$kind.txt THREADS=1 \
    openroad -no_init -no_splash -exit -threads 1 scripts/views_sdc_check.tcl > "$out/$mode.$corner.$kind.log" 2>&1
}

for corner in $corners; do
  if [ "$corner" = slow ]; then
    libs="$SLOW_LIB $MACRO_SLOW_LIBS"
  else
    libs="$FAST_LIB $MACRO_FAST_LIBS"
  fi
  corner_name=$(basename "${libs%% *}" | grep -o "${corner}_[0-9p]*V_m\?[0-9]*C")
  spef=$signoff_run/parasitics/$corner_name.spef
  for mode in func shift; do
    standalone=$views/serifos_saic.$mode.$corner.sdc
    source_sdc=constraints/$mode.sdc
    for file in "$spef" "$standalone" "$source_sdc"; do
      if [ ! -s "$file" ]; then
        echo "views_sdc_check: FAIL, no $file"
        exit 1
      fi
    done
    echo "views_sdc_check: $mode at $corner_name, $source_sdc against $(basename "$standalone")"

    # both sessions side by side, one thread each
    session source "$mode" "$corner" "$source_sdc" "$libs" "$spef" &
    source_job=$!
    session standalone "$mode" "$corner" "$standalone" "$libs" "$spef"
    standalone_status=$?
    wait $source_job
    source_status=$?
    if [ $source_status -ne 0 ] || [ $standalone_status -ne 0 ]; then
      echo "views_sdc_check: FAIL, a session stopped, see $out/$mode.$corner.*.log"
      failed=$((failed + 1))
      continue
    fi

    # every slack alike within the 1 fs to which the delays are written, and a little rounding
    if ! awk -v mode="$mode" -v corner="$corner" '
      NR == FNR { source[$1 " " $2] = $3; items++; next }
      {
        key = $1 " " $2
        seen++
        if (!(key in source)) { print "  missing in the source: " key; bad++; next }
        if ($1 == "design") printf "  worst %-5s source %s ns, standalone %s ns\n", $2, source[key], $3
        if ($3 == "none" || source[key] == "none") {
          if ($3 != source[key]) { print "  " key ": source " source[key] ", standalone " $3; bad++ }
          next
        }
        compared++
        difference = $3 - source[key]
        if (difference < 0) difference = -difference
        if (difference > largest) largest = difference
        if (difference > 0.00001) { print "  " key ": source " source[key] ", standalone " $3; bad++ }
      }
      END {
        if (seen != items) { print "  the standalone session timed " seen " items of " items; bad++ }
        printf "  %d slacks compared, largest difference %.6f ns, %d apart\n", compared, largest, bad
        exit (bad > 0 || compared == 0)
      }' "$out/$mode.$corner.source.txt" "$out/$mode.$corner.standalone.txt"; then
      echo "views_sdc_check: FAIL, $mode at $corner_name"
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "views_sdc_check: FAIL, $failed mode and corner pairs differ"
  exit 1
fi
echo "views_sdc_check: PASS"
