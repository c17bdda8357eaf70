#!/bin/bash
# Sign-off IR output with a voltage file cut off mid-line, for scripts/ir_map.py, which must fail on it
# Usage: tests/cases/ir_map_bad.sh SIGNOFF_DIR BAD_DIR
set -euo pipefail
good=$1
bad=$2

rm -rf "$bad"
mkdir -p "$bad/ir" "$bad/power"
cp "$good/report.json" "$bad/"
cp "$good/power/instances.tsv" "$bad/power/"
cp "$good/ir/VSS.voltage.csv" "$bad/ir/"

# Half the bytes of the VDD file, which ends inside a line
size=$(stat -c %s "$good/ir/VDD.voltage.csv")
head -c $((size / 2 + 7)) "$good/ir/VDD.voltage.csv" > "$bad/ir/VDD.voltage.csv"
