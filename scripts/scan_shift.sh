#!/usr/bin/env bash
set -euo pipefail
level=${1:?usage: scripts/scan_shift.sh attn_tile|ustka_attn [DATABASE]}
out_dir=build/checks
mkdir -p "$out_dir"

# DATABASE
# The latest stage database of the level, unless one is named.
odb=${2:-$(ls build/"$level"/[0-9]_*.odb 2>/dev/null | sort -t/ -k3 -n | tail -n 1 || true)}
if [[ -z $odb ]]; then
  echo "FAIL build/$level holds no stage database"
  exit 1
fi
echo "scan chains of $odb"
case $level in
  attn_tile) chains=2 defines=() ;;
  ustka_attn) chains=9 defines=(-DSCAN_TOP) ;;
  *) echo "FAIL unknown level $level"; exit 1 ;;
esac

# CHAINS AND NETLIST
SCAN_LEVEL=$level SCAN_ODB=$odb FLOW_THREADS=4 openroad -no_init -threads 4 -exit scripts/scan_chains.tcl \
  > "$out_dir/${level}_chains.log" 2>&1 || { tail -n 20 "$out_dir/${level}_chains.log"; exit 1; }
grep '^chain ' "$out_dir/${level}_chains.log"
netlists=("$out_dir/${level}_scan.v")
if [[ $level != attn_tile ]]; then
  netlists+=("$out_dir/attn_tile_scan.v" tb/models/fakeram*.v)
fi

# CELL MODELS
# Cells are modelled from the slow Liberty files, which give every cell's function. The clock gate's Liberty
# holds a state table that Yosys can't read, so the project's own model stands in under each name used.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT SLVT RVT; do
  for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz "$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    reads+="read_liberty -ignore_miss_func $file; "
  done
done
yosys -q -l "$out_dir/cells.log" -p "${reads}write_verilog -noattr $out_dir/cells.v" > /dev/null
: > "$out_dir/clock_gates.v"
for gate in $(grep -ho 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "${netlists[@]}" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_R/$gate/" tb/models/ICGx1_ASAP7_75t_R.v >> "$out_dir/clock_gates.v"
done

# SHIFT
# Verilator runs the netlist in two states, from random flop values.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --build-jobs 4 \
  -DSCAN_CHAINS=$chains "${defines[@]}" --top-module scan_shift_tb -Mdir "$out_dir/${level}_obj" \
  scripts/scan_shift_tb.sv "$out_dir/cells.v" "$out_dir/clock_gates.v" "${netlists[@]}" \
  > "$out_dir/${level}_build.log" 2>&1 || { tail -n 20 "$out_dir/${level}_build.log"; exit 1; }
"$out_dir/${level}_obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 +chains="$out_dir/$level.chains" \
  | tee "$out_dir/${level}_scan.log"
grep -q '^SCAN SHIFT PASS' "$out_dir/${level}_scan.log"
