#!/usr/bin/env bash
set -uo pipefail
out_dir=${FLAT_DIR:-build/checks/flat_timing}
export FLAT_SDC_DIR=${FLAT_SDC_DIR:-constraints}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:?the top netlist is not named}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:?the top SPEF is not named}
export FLAT_TILE_NETLIST=${FLAT_TILE_NETLIST:?the tile netlist is not named}
export FLAT_TILE_SPEF=${FLAT_TILE_SPEF:?the tile SPEF is not named}
time_limit=${FLAT_TIME_LIMIT:-2400}
modes=(func shift)
corners=(ss tt ff)
mkdir -p "$out_dir"
rm -f "$out_dir"/ustka_attn.joined.spef "$out_dir"/attn_tile.inner.spef "$out_dir"/*.result "$out_dir"/*.status "$out_dir"/*.log "$out_dir/flat_timing.rpt" "$out_dir/sessions.txt"

# PARASITICS
# sta annotates a net from its driver's side only, so each net that crosses a tile's edge is joined into one in
# the top's SPEF and left out of the tile's.
session_top_spef=$out_dir/ustka_attn.joined.spef
session_tile_spef=$out_dir/attn_tile.inner.spef
if [[ ${FLAT_DEVELOPMENT_NO_TOP_SPEF:-0} == 1 ]]; then
  session_tile_spef=$FLAT_TILE_SPEF
else
  for file in "$FLAT_TOP_SPEF" "$FLAT_TILE_SPEF"; do
    [[ -r $file ]] || { echo "FLAT TIMING FAIL: $file is missing"; exit 1; }
  done
  python3 scripts/flat_spef.py "$FLAT_TOP_SPEF" "$FLAT_TILE_SPEF" "$session_top_spef" "$session_tile_spef" \
    || { echo "FLAT TIMING FAIL: the two levels' SPEF files can't be joined"; exit 1; }
fi

# SESSIONS
# One mode and one corner per sta session, because with several corners loaded a generated clock's latency
# mixes them.
sessions=${FLAT_SESSIONS:-4}
threads=${FLAT_THREADS:-2}
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while (($(jobs -rp | wc -l) >= sessions)); do
      wait -n
    done
    session=$out_dir/$mode.$corner
    (
      start=$(date +%s)
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_RESULT=$session.result \
        FLAT_TOP_SPEF=$session_top_spef FLAT_TILE_SPEF=$session_tile_spef \
        timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$session.log" 2>&1
      status=$?
      echo "$status $(($(date +%s) - start))" > "$session.status"
    ) &
  done
done
wait

# TABLE
# Every session must have ended cleanly and written every line that the table needs.
failures=0
fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}
development=0
report=$out_dir/flat_timing.rpt
: > "$out_dir/sessions.txt"
printf '%-6s %-6s %-12s %10s %10s\n' mode corner group "setup ps" "hold ps" > "$report"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    session=$out_dir/$mode.$corner
    if ! read -r status seconds < "$session.status" 2> /dev/null; then
      fail "$mode $corner: the session left no status"
      continue
    fi
    if ((status == 124)); then
      fail "$mode $corner: timed out after $time_limit s"
    elif ((status)); then
      fail "$mode $corner: sta exited with $status: $(grep -m1 '^Error' "$session.log" || tail -n 1 "$session.log")"
    fi
    if [[ ! -f $session.result ]] || [[ $(tail -n 1 "$session.result") != complete ]]; then
      fail "$mode $corner: no complete result in $session.result"
      continue
    fi
    declare -A slack=()
    cells=unknown
    unconstrained=unknown
    clock_slew=unknown
    while read -r kind first second third; do
      case "$kind" in
        cells) cells=$first ;;
        development) development=1 ;;
        unconstrained)
          [[ $first =~ ^[0-9]+$ ]] || { fail "$mode $corner: unreadable count '$first'"; continue; }
          unconstrained=$first
          ((first == 0)) || fail "$mode $corner: $first unconstrained endpoints" ;;
        slack)
          if [[ $third != none && ! $third =~ ^-?[0-9]+\.[0-9]$ ]]; then
            fail "$mode $corner: unreadable slack '$third' for $first $second"
            continue
          fi
          slack[$first.$second]=$third
          if [[ $third == -* ]]; then
            fail "$mode $corner: $first $second slack $third ps"
          fi ;;
        clock_slew) clock_slew=${first/_/ } ;;
        complete) ;;
        *) fail "$mode $corner: unreadable line '$kind $first $second $third'" ;;
      esac
    done < "$session.result"
    echo "$mode $corner: $seconds s, $cells cells, $unconstrained unconstrained endpoints, clock-pin slew $clock_slew" \
      >> "$out_dir/sessions.txt"
    for group in core_clk ring_clk path_delay asynchronous gated_clock; do
      if [[ -z ${slack[$group.setup]:-} || -z ${slack[$group.hold]:-} ]]; then
        fail "$mode $corner: no slack for $group"
        continue
      fi
      printf '%-6s %-6s %-12s %10s %10s\n' "$mode" "$corner" "$group" "${slack[$group.setup]}" "${slack[$group.hold]}" \
        >> "$report"
    done
    unset slack
  done
done
cat "$report" "$out_dir/sessions.txt"

if ((development)); then
  echo "FAIL development run without the top's SPEF, which is no sign-off result"
  exit 1
fi
if ((failures)); then
  echo "FLAT TIMING FAIL: $failures problems"
  exit 1
fi
echo "FLAT TIMING PASS"
