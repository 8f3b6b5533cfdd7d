#!/usr/bin/env bash
# Spare check probe
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: scripts/spare_probe.sh DATABASE RECORD" >&2
  exit 2
fi
database=$1
record=$2
stage=${SPARE_STAGE:-placed}
work=${SPARE_PROBE_DIR:-build/spare_probe}

# Check the inputs and the kit variables
for file in "$database" "$record"; do
  if [ ! -f "$file" ]; then
    echo "spare probe: FAIL, no file $file"
    exit 1
  fi
done
for name in DESIGN THREADS TECH_LEF CELL_LEF SLOW_LIB MACRO_LEFS MACRO_SLOW_LIBS; do
  if [ -z "${!name:-}" ]; then
    echo "spare probe: FAIL, $name is not set; run it from make, which exports the kit variables"
    exit 1
  fi
done
mkdir -p "$work"

# Write the damage edits
cat > "$work/damage.tcl" <<'EOF'
# Damage of a spare database
source flow/setup.tcl
read_views
read_db $::env(INPUT)
set block [ord::get_db_block]

# Collect spare cells by island and kind
set cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> island kind index]} {
    dict lappend cells $island $inst
    dict lappend cells "$island $kind" $inst
  }
}
set grid_islands [lsort [lsearch -all -inline -regexp [dict keys $cells] {^g[0-9]+$}]]
if {[llength $grid_islands] == 0 || ![dict exists $cells "[lindex $grid_islands 0] sdfeq"]} {
  error "probe: no grid island with spare flops in $::env(INPUT)"
}
set island [lindex $grid_islands 0]
set flop [lindex [lsort [lmap inst [dict get $cells "$island sdfeq"] {$inst getName}]] 0]
set flop [$block findInst $flop]

# Connect a pin, lifting dont_touch for the edit
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  set net_touch [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
  $net setDoNotTouch $net_touch
}

switch $::env(PROBE_CASE) {
  island {
    # Remove the last grid island
    set island [lindex $grid_islands end]
    set removed [dict get $cells $island]
    foreach inst $removed {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    puts "probe: removed island $island, [llength $removed] cells"
  }
  gate {
    # Move a spare flop's clock behind the nearest clock gate
    set box [$flop getBBox]
    set best {}
    set best_distance 1e30
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
      }
      set gate_box [$inst getBBox]
      set distance [expr {abs([$gate_box xMin] - [$box xMin]) + abs([$gate_box yMin] - [$box yMin])}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "probe: no sg13g2_slgcp_1 with a GCLK net"
    }
    set net [[$best findITerm GCLK] getNet]
    move_pin [$flop findITerm CLK] $net
    puts "probe: [$flop getName]/CLK moved to [$net getName] of [$best getName]"
  }
  scan {
    # Float a spare flop's scan input
    set touch [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    [$flop findITerm SCD] disconnect
    $flop setDoNotTouch $touch
    puts "probe: [$flop getName]/SCD disconnected"
  }
  tie {
    # Load one tie net of the island past 8
    set tie [lindex [dict get $cells "$island tielo"] 0]
    set net [[$tie findITerm L_LO] getNet]
    set loads [llength [$net getITerms]]
    incr loads -1
    set moved 0
    foreach inst [dict get $cells $island] {
      if {$loads > 8} {
        break
      }
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {$loads <= 8 && [$iterm isInputSignal] && [$iterm getNet] ne $net} {
          move_pin $iterm $net
          incr loads
          incr moved
        }
      }
    }
    if {$loads <= 8} {
      error "probe: island $island has too few gate inputs to load [$net getName]"
    }
    puts "probe: $moved gate inputs moved onto [$net getName], now $loads loads"
  }
  default {
    error "probe: unknown case $::env(PROBE_CASE)"
  }
}
write_db $::env(OUTPUT)
EOF

# Run the check on one database
# Prints the rule lines and the first offenders of a failing rule; returns the check's exit status.
run_check() {
  local input=$1 log=$2
  INPUT=$input SPARE_RECORD=$record SPARE_STAGE=$stage \
    openroad -no_init -no_splash -exit -threads "$THREADS" scripts/spare_check.tcl > "$log" 2>&1
  local status=$?
  awk '/^spare check: [a-z]+ FAIL/ { print; shown = 3; next }
    /^spare check: ([a-z]+ PASS|PASS|FAIL|ERROR)/ { print; shown = 0; next }
    /^  / && shown > 0 { print; shown-- }' "$log" | sed 's/^/  /' | cut -c1-160
  return $status
}

# Count a rule's offenders in a check log, 0 when it passes
offenders() {
  local count
  count=$(sed -n "s/^spare check: $1 FAIL .*, \([0-9]*\) offenders\$/\1/p" "$2")
  echo "${count:-0}"
}

failed=0

# Require a pass on the good database
echo "spare probe: checking the good database $database"
run_check "$database" "$work/good.log"
status=$?
if [ $status -eq 0 ] && grep -q '^spare check: PASS$' "$work/good.log"; then
  echo "spare probe: good database PASS as expected"
else
  echo "spare probe: FAIL, the good database is refused, see $work/good.log"
  failed=$((failed + 1))
fi

# Damage a copy per case and require its rules to fail
# Each case names the rules that must fail, then the ones that may fail with them: removing an island's
# cells also breaks its record, and may cut its scan links and uncover registers.
cases="island:islands,record:connections,distance gate:connections: scan:connections: tie:ties:"
for entry in $cases; do
  IFS=: read -r name required allowed <<< "$entry"
  copy=$work/$name.odb
  echo "spare probe: damaging a copy, case $name"
  if ! INPUT=$database OUTPUT=$copy PROBE_CASE=$name \
      openroad -no_init -no_splash -exit -threads "$THREADS" "$work/damage.tcl" > "$work/$name.damage.log" 2>&1; then
    echo "spare probe: FAIL, case $name could not be made, see $work/$name.damage.log"
    failed=$((failed + 1))
    continue
  fi
  grep '^probe:' "$work/$name.damage.log" | sed 's/^/  /'

  run_check "$copy" "$work/$name.log"
  status=$?
  failing=$(sed -n 's/^spare check: \([a-z]*\) FAIL.*/\1/p' "$work/$name.log" | sort | tr '\n' ' ')
  verdict=ok
  if [ $status -ne 1 ] || ! grep -q '^spare check: FAIL (' "$work/$name.log" || grep -q '^spare check: ERROR' "$work/$name.log"; then
    verdict="the check exited $status without its FAIL verdict"
  fi
  for rule in ${required//,/ }; do
    case " $failing" in
      *" $rule "*) ;;
      *) verdict="rule $rule did not fail" ;;
    esac

    # Require new offenders, not those the good database already had
    before=$(offenders "$rule" "$work/good.log")
    after=$(offenders "$rule" "$work/$name.log")
    if [ "$after" -le "$before" ]; then
      verdict="rule $rule has $after offenders, as many as the good database's $before"
    fi
  done
  for rule in $failing; do
    case ",$required,$allowed," in
      *",$rule,"*) ;;
      *) verdict="rule $rule failed as well" ;;
    esac
  done
  if [ "$verdict" = ok ]; then
    echo "spare probe: case $name FAIL as expected (${failing% })"
  else
    echo "spare probe: FAIL, case $name: $verdict, see $work/$name.log"
    failed=$((failed + 1))
  fi
done

# Report the verdict
if [ $failed -gt 0 ]; then
  echo "spare probe: FAIL ($failed of 5 runs)"
  exit 1
fi
echo "spare probe: PASS (good database accepted, 4 damaged copies refused)"
