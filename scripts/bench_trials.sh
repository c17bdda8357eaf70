#!/usr/bin/env bash
# Runs sign-off's design and bench groups on the RTL with the bench's trials
# (tests/bench_trials) applied to a copy of tb/; passes only if every run of
# the extended bench passes. With no trial left the extended bench is the
# testbench itself, which sign-off's bench group runs, so nothing is run.
# Usage: scripts/bench_trials.sh WORK JOBS   (from the project's root)
set -euo pipefail
work=$1
jobs=${2:-4}
rm -rf "$work"
shopt -s nullglob
trials=(tests/bench_trials/*.patch)
if [ ${#trials[@]} -eq 0 ]; then
  echo "bench trials: none in tests/bench_trials, the testbench holds every trial; nothing run"
  exit 0
fi
scripts/bench_copy.sh "$work" rdm_chip-trials
rel=$(realpath --relative-to="$(pwd)" "$work")
for trial in "${trials[@]}"; do echo "bench trials: $(basename "$trial") applied to tb/"; done
if signoff run "$rel/rdm_chip.toml" -j "$jobs" --only design,bench --out "$work/signoff" > "$work/signoff.log" 2>&1; then
  grep -E '^(PASS|FAIL|OPEN)|^SIGNOFF' "$work/signoff.log"
  echo "bench trials: every run of the extended bench passed on rtl/"
else
  cat "$work/signoff.log"
  echo "bench trials: the extended bench failed on rtl/"; exit 1
fi
