#!/usr/bin/env bash
# Makes a copy of the RTL and the bench for a run of sign-off's bench group
# outside the project's own sources: tb/ takes every trial of
# tests/bench_trials (trials that the testbench does not hold yet, none at
# present), and rtl/ takes FAULT, a patch of tests/bench_faults, when one is
# given. Writes DIR/design.json and DIR/rdm_chip.toml that point at the
# copies.
# Usage: scripts/bench_copy.sh DIR NAME [FAULT]   (from the project's root)
set -euo pipefail
dir=$1
name=$2
fault=${3:-}
root=$(pwd)

mkdir -p "$dir"
cp -r "$root/rtl" "$root/tb" "$dir/"
shopt -s nullglob
trials=("$root"/tests/bench_trials/*.patch)
for trial in "${trials[@]}"; do
  if ! patch -s -N -p1 -d "$dir" < "$trial"; then
    echo "$name: trial $(basename "$trial") does not apply to tb/"; exit 1
  fi
done
if [ -n "$fault" ] && ! patch -s -N -p1 -d "$dir" < "$fault"; then
  echo "$name: fault $(basename "$fault") does not apply to rtl/"; exit 1
fi

python3 - "$root/design.json" "$dir" "$root" > "$dir/design.json" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
prefix = os.path.relpath(sys.argv[2], sys.argv[3])
def moved(paths, top):
    return [f"{prefix}/{p}" if p.startswith(top + "/") else p for p in paths]
design["files"] = moved(design["files"], "rtl")
design["inc"] = moved(design["inc"], "rtl")
design["bench"]["files"] = moved(design["bench"]["files"], "tb")
design["bench"]["inc"] = moved(design["bench"]["inc"], "tb")
json.dump(design, sys.stdout, indent=2)
PY
rel=$(realpath --relative-to="$root" "$dir")
sed -e "s|^include|name = \"$name\"\ninclude|" -e "s|^design = .*|design = \"$rel/design.json\"|" \
  "$root/signoff/rdm_chip.toml" > "$dir/rdm_chip.toml"
