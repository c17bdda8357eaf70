#!/bin/bash
# ECO passes on a routed database: clock passes, then repair passes and a
# last check, each step of flow/eco.tcl in a session of its own.
# Usage: scripts/eco_passes.sh WORK START_ODB CLOCK_PASSES REPAIR_PASSES
# with ECO_SDC and FLOW_THREADS set. The last database's path goes to
# WORK/final.odb.path and the verdict (clean or violations) to WORK/status.
set -u
work=$1
odb=$2
clock_passes=$3
repair_passes=$4
threads=${FLOW_THREADS:-8}

eco_step() {
  openroad -exit -no_splash -threads "$threads" flow/eco.tcl
}

fail_with_log() {
  tail -5 "$1"
  exit 1
}

# Clock passes: map, plan and apply, until a plan is empty. Each map also
# measures the database that its pass starts from, and one more map measures
# the last pass's. The plan's estimates can miss (a new branch slows its
# driver), so the database with the smallest measured skew goes on.
best_odb=$odb
best_skew=
for pass in $(seq 1 $((clock_passes + 1))); do
  if [ "$clock_passes" -eq 0 ]; then break; fi
  map=$work/clock_map$pass
  mkdir -p "$map"
  echo "eco: clock pass $pass extraction and latency map"
  ECO_STEP=extract ECO_ODB=$odb ECO_SPEF=$work/clock$pass eco_step > "$work/clock_extract$pass.log" 2>&1 \
    || fail_with_log "$work/clock_extract$pass.log"
  openroad -python -exit -no_splash scripts/wire_lengths.py "$odb" "$map/lengths.tsv" > "$map/lengths.log" 2>&1 \
    || fail_with_log "$map/lengths.log"
  CLOCK_ODB=$odb CLOCK_SPEF=$work/clock${pass}_slow.spef CLOCK_MAP=$map \
    openroad -exit -no_splash scripts/clock_map.tcl > "$map/map.log" 2>&1 || fail_with_log "$map/map.log"
  python3 scripts/clock_plan.py "$map" > "$map/plan.log" || fail_with_log "$map/plan.log"
  grep -h '^map: skew\|^plan: [0-9]' "$map/plan.log" | sed "s/^/eco: clock pass $pass: /"
  skew=$(sed -n 's/^map: skew \([0-9.]*\) ns.*/\1/p' "$map/plan.log")
  if [ -z "$skew" ]; then
    echo "eco: clock pass $pass: no skew in $map/plan.log"
    exit 1
  fi
  if [ -z "$best_skew" ] || awk "BEGIN { exit !($skew < $best_skew) }"; then
    best_skew=$skew
    best_odb=$odb
  fi
  if [ "$pass" -gt "$clock_passes" ] || [ ! -s "$map/plan.tsv" ]; then break; fi
  ECO_STEP=clock ECO_ODB=$odb ECO_SPEF=$work/clock$pass ECO_PLAN=$map/plan.tsv ECO_OUT=$work/clock$pass.odb \
    eco_step > "$work/clock$pass.log" 2>&1 || fail_with_log "$work/clock$pass.log"
  grep -h '^ECO clock: [0-9]' "$work/clock$pass.log" | sed "s/^/eco: clock pass $pass: /"
  if [ -s "$work/clock$pass.odb" ]; then odb=$work/clock$pass.odb; else break; fi
done
if [ -n "$best_skew" ]; then
  echo "eco: clock passes keep $best_odb, skew $best_skew ns"
  odb=$best_odb
fi

# Repair passes, until one finds nothing to change, and a last check
status=open
for pass in $(seq 1 $((repair_passes + 1))); do
  echo "eco: pass $pass extraction"
  ECO_STEP=extract ECO_ODB=$odb ECO_SPEF=$work/pass$pass eco_step > "$work/extract$pass.log" 2>&1 \
    || fail_with_log "$work/extract$pass.log"
  if [ "$pass" -gt "$repair_passes" ]; then
    if ECO_STEP=check ECO_ODB=$odb ECO_SPEF=$work/pass$pass eco_step > "$work/check.log" 2>&1; then
      status=clean
    else
      status=violations
    fi
    break
  fi
  echo "eco: pass $pass repair"
  ECO_STEP=repair ECO_ODB=$odb ECO_SPEF=$work/pass$pass ECO_OUT=$work/pass$pass.odb \
    eco_step > "$work/repair$pass.log" 2>&1
  code=$?
  grep -h '^ECO ' "$work/repair$pass.log" | sed "s/^/eco: pass $pass: /"
  if [ -s "$work/pass$pass.odb" ] && [ $code = 0 ]; then
    odb=$work/pass$pass.odb
    continue
  fi
  if [ $code = 0 ]; then status=clean; else status=violations; fi
  break
done
# A clock buffer or inverter left driving nothing fails the stage too
if ! CLOCK_LOADS_ODB=$odb openroad -exit -no_splash flow/clock_loads.tcl > "$work/clock_loads.log" 2>&1; then
  grep -h '^FAIL' "$work/clock_loads.log" | sed "s/^/eco: /"
  status=violations
fi
echo "eco: $status, database $odb"
echo "$odb" > "$work/final.odb.path"
echo "$status" > "$work/status"
