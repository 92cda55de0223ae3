#!/usr/bin/env bash
# Flat timing check

set -u
cd "$(dirname "$0")/../.."
name=flat_timing
build=${BUILD:-build}
out=$build/checks/$name
threads=${THREADS:-4}
jobs=${FLAT_TIMING_JOBS:-2}
levels=(upw_group upw_packetizer upw_top)
sessions=(func-SS func-TT func-FF shift-SS shift-FF)

# Print the one result line and leave with its status.
finish() {
  echo "$name: $1"
  if [ "${1%% *}" = PASS ]; then
    exit 0
  fi
  exit 1
}

mkdir -p "$out" || finish "FAIL cannot make $out"
rm -f "$out/problems.txt"
[ "$jobs" -ge 1 ] 2> /dev/null || finish "FAIL FLAT_TIMING_JOBS must be a count of at least 1"
command -v sta > /dev/null || finish "FAIL no sta on the path"
[ -n "${FLOW_HOME:-}" ] || finish "FAIL FLOW_HOME is not set"

# check that every netlist and every parasitics file is there
missing=()
for level in "${levels[@]}"; do
  for file in final.v final.spef; do
    [ -s "$build/$level/$file" ] || missing+=("$build/$level/$file")
  done
done
for level in upw_group upw_packetizer; do
  for corner in SS TT FF; do
    [ -s "$build/$level/views/${level}_$corner.lib" ] || missing+=("$build/$level/views/${level}_$corner.lib")
  done
done
[ -s "$build/upw_top/final.odb" ] || missing+=("$build/upw_top/final.odb")
[ ${#missing[@]} -eq 0 ] || finish "FAIL missing ${missing[*]}"

# drop the partition stubs from the top netlist
# The partitions' own netlists define these modules, and a second, empty
# definition would hide their contents.
top_netlist=$out/upw_top.v
awk '
  /^module (upw_group|upw_packetizer)[ (]/ { skip = 1; stubs++ }
  !skip { print }
  /^endmodule/ { skip = 0 }
  END { print stubs + 0 > "/dev/stderr" }
' "$build/upw_top/final.v" > "$top_netlist" 2> "$out/stubs.txt" || finish "FAIL cannot copy the top netlist"
echo "$name: dropped $(cat "$out/stubs.txt") partition stubs from $build/upw_top/final.v"

# Run a copy of the session script, because sta reads its script as it
# goes and an edit during the run would be read half way.
cp flow/checks/flat_timing.tcl flow/checks/flat_reference.tcl "$out/" || finish "FAIL cannot copy the session scripts"
command -v openroad > /dev/null || finish "FAIL no openroad on the path"

# Run one corner and mode in a session of its own.
run_session() {
  local session=$1
  local mode=${session%-*}
  local corner=${session#*-}
  local session_dir=$out/$session
  rm -rf "$session_dir"
  mkdir -p "$session_dir"
  echo "$name: $mode $corner started"
  if [ "$mode" = func ]; then
    BUILD=$build SESSION_DIR=$session_dir CORNER=$corner MODE=$mode SIGNOFF_MODE=1 \
      timeout 1800 openroad -threads "$session_threads" -no_init -exit "$out/flat_reference.tcl" 2>&1 \
      | tee "$session_dir/reference.log" | grep --line-buffered "^$name:"
    if [ "${PIPESTATUS[0]}" != 0 ] || [ ! -s "$session_dir/reference.txt" ]; then
      echo reference > "$session_dir/status"
      echo "$name: $mode $corner found no reference register (log $session_dir/reference.log)"
      return
    fi
  fi
  BUILD=$build SESSION_DIR=$session_dir CORNER=$corner MODE=$mode TOP_NETLIST=$top_netlist SIGNOFF_MODE=1 \
    timeout 3600 sta -threads "$session_threads" -no_init -no_splash -exit "$out/flat_timing.tcl" 2>&1 \
    | tee "$session_dir/sta.log" | grep --line-buffered "^$name:"
  echo "${PIPESTATUS[0]}" > "$session_dir/status"
  echo "$name: $mode $corner ended with status $(cat "$session_dir/status")"
}

# time every corner and mode, a few sessions at a time
session_threads=$((threads / jobs))
[ $session_threads -ge 1 ] || session_threads=1
start=$SECONDS
running=0
for session in "${sessions[@]}"; do
  run_session "$session" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
echo "$name: sessions took $((SECONDS - start)) s"

# collect each session's figures and problems
problems=()
for session in "${sessions[@]}"; do
  session_dir=$out/$session
  summary=$session_dir/summary.txt
  status=$(cat "$session_dir/status" 2>/dev/null || echo missing)
  if [ "$status" != 0 ] || ! grep -qx done "$summary" 2>/dev/null; then
    problems+=("$session stopped with status $status (log $session_dir/sta.log)")
    continue
  fi
  warnings=$(grep -c '^Warning.*\.spef' "$session_dir/sta.log")
  if [ "$warnings" -gt 0 ]; then
    problems+=("$session $warnings parasitics warnings")
  fi
  while read -r problem; do
    problems+=("$session $problem")
  done < <(sed -n 's/^problem //p' "$summary")
done

# Report the worst of a figure over some sessions, lowest or largest.
worst() {
  local key=$1
  local side=$2
  shift 2
  for session in "$@"; do
    awk -v key="$key" '$1 == key { print $2 }' "$out/$session/summary.txt" 2>/dev/null
  done | sort -g | { if [ "$side" = low ]; then head -n 1; else tail -n 1; fi; } | grep . || echo "?"
}
worst_skew=$(for session in "${sessions[@]}"; do
  awk '$1 ~ /_skew$/ && $2 != "-" { print ($2 < 0 ? -$2 : $2) }' "$out/$session/summary.txt" 2>/dev/null
done | sort -g | tail -n 1)
figures="setup WNS $(worst setup_wns low "${sessions[@]}") ps TNS $(worst setup_tns low "${sessions[@]}") ps"
figures+=", hold WNS $(worst hold_wns low "${sessions[@]}") ps TNS $(worst hold_tns low "${sessions[@]}") ps"
figures+=", crossing skew up to ${worst_skew:-?} ps"
figures+=", port registers within $(worst port_spread high func-SS func-TT func-FF) ps of their mean (limit 30 ps)"
figures+=", design mean up to $(worst reference_offset high func-SS func-TT func-FF) ps from the top's reference"
echo "$name: $figures"

if [ ${#problems[@]} -eq 0 ]; then
  finish "PASS $figures over SS, TT and FF in func, SS and FF in shift"
fi
printf '%s\n' "${problems[@]}" > "$out/problems.txt"
echo "$name: ${#problems[@]} problems, listed in $out/problems.txt"
finish "FAIL $(printf '%s; ' "${problems[@]:0:4}")${#problems[@]} problems ($figures)"
