#!/usr/bin/env bash
# Runs the design's own DRC deck for rule TM2.bR (signoff/rules/
# tm2_wide_space.drc) on the drawn cases of tests/cases/
# tm2_wide_space_cases.py and passes only if every case gets the number of
# markers that the case file gives it. A case that the deck can't read, or a
# log without the deck's count, fails. TM2_DECK names another copy of the
# deck, for the case check's own failing run.
# Usage: scripts/drc_own_cases.sh WORK
set -euo pipefail
work=$1
root=$(pwd)
deck=${TM2_DECK:-$root/signoff/rules/tm2_wide_space.drc}
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

"${PYTHON_EXE:-python3}" tests/cases/tm2_wide_space_cases.py "$work/cases.gds" > "$work/expected.txt"
[ -s "$work/expected.txt" ] || { echo "tm2_wide_space cases: the case file listed no case"; exit 1; }

failed=0 total=0
while read -r name want; do
  total=$((total + 1))
  log=$work/$name.log
  if ! klayout -b -r "$deck" -rd input="$work/cases.gds" -rd top_cell="$name" \
      -rd report="$work/$name.lyrdb" > "$log" 2>&1; then
    echo "$name: the deck stopped (see $log)"; failed=$((failed + 1)); continue
  fi
  got=$(sed -n 's/^tm2_wide_space: \([0-9][0-9]*\) markers$/\1/p' "$log")
  if [ ! -f "$work/$name.lyrdb" ]; then
    echo "$name: the deck wrote no report (see $log)"; failed=$((failed + 1)); continue
  fi
  items=$(grep -c '<item>' "$work/$name.lyrdb" || true)
  if [ -z "$got" ]; then
    echo "$name: the log has no marker count (see $log)"; failed=$((failed + 1))
  elif [ "$got" != "$want" ] || [ "$items" != "$want" ]; then
    echo "$name: $got markers ($items in the report), $want expected"; failed=$((failed + 1))
  else
    echo "$name: $got markers, as expected"
  fi
done < "$work/expected.txt"

if [ "$failed" -ne 0 ]; then
  echo "tm2_wide_space cases: $failed of $total failed"
  exit 1
fi
echo "tm2_wide_space cases: all $total as expected"
