#!/usr/bin/env bash
# Runs one proof of formal/ in its own folder: formal/prove.sh NAME OUT [TASK...]
set -euo pipefail

name=$1
mkdir -p "$2"
out=$(cd "$2" && pwd)
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
work=$out/$name

rm -rf "$work"
mkdir -p "$work"
ln -s "$root/rtl" "$work/rtl"
ln -s "$root/formal" "$work/formal"
cp "$root/formal/$name.sby" "$work/$name.sby"

# MUTANTS NAMED IN THE PROOF
for mutant in $(grep -o 'mutants/[a-z0-9_]*\.sv' "$root/formal/$name.sby" | sort -u | sed 's|mutants/||; s|\.sv$||'); do
  python3 "$root/formal/mutate.py" --root "$root" "$mutant" "$work/mutants"
done

cd "$work"
sby -f -j "${FORMAL_JOBS:-3}" --prefix "$work/run" "$name.sby" "$@" | tee "$work/sby.log"
