#!/usr/bin/env bash
# Runs the bench, with its trials (tests/bench_trials), on copies of the RTL
# with one fault each (tests/bench_faults) and passes only if every fault
# makes its run fail with the listed error.
# Usage: scripts/bench_faults.sh LIST WORK JOBS
set -euo pipefail
list=$1
work=$2
jobs=${3:-4}
root=$(pwd)
rm -rf "$work"
mkdir -p "$work"

run_fault() {
  local name=$1 run message
  read -r run message < <(awk -v n="$name" '$1 == n { $1 = ""; sub(/^ +/, ""); print; exit }' "$list")
  local dir=$work/$name
  mkdir -p "$dir"
  # Copies of the RTL with the fault and of the bench with its trials
  if ! "$root/scripts/bench_copy.sh" "$dir" "rdm_chip-$name" "$root/tests/bench_faults/$name.patch"; then
    return 1
  fi
  local rel
  rel=$(realpath --relative-to="$root" "$dir")

  if signoff run "$rel/rdm_chip.toml" -j 2 --only design,bench --out "$dir/signoff" > "$dir/signoff.log" 2>&1; then
    echo "$name: missed, the bench passed"; return 1
  fi
  local log="$dir/signoff/bench/run.test=$run.log"
  if ! grep -q "fail run/test=$run:" "$dir/signoff.log" || [ ! -f "$log" ]; then
    echo "$name: missed, run $run did not fail"; grep -h '^FAIL\|fail ' "$dir/signoff.log" | head -5; return 1
  fi
  local first
  first=$(grep -m1 '^ERROR' "$log" || true)
  if [[ "$first" != *"$message"* ]]; then
    echo "$name: run $run failed, but its first error is not the listed one"; echo "  $first"; return 1
  fi
  echo "$name: caught by $run: ${first#*: }"
}
export -f run_fault
export work root list

grep -v '^#' "$list" | awk 'NF { print $1 }' |
  xargs -P "$jobs" -I{} bash -c 'run_fault {} > "$work/{}.result" 2>&1; echo $? > "$work/{}.status"'

status=0
for result in "$work"/*.result; do
  cat "$result"
  [ "$(cat "${result%.result}.status")" = 0 ] || status=1
done
count=$(ls "$work"/*.result | wc -l)
expected=$(grep -v '^#' "$list" | grep -cv '^\s*$')
if [ "$count" -ne "$expected" ]; then
  echo "bench faults: $count results for $expected faults"; status=1
fi
exit $status
