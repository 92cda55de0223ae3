#!/usr/bin/env bash
# Bank arbiter rules on every run of the group's testbench

set -u
name=arbiter_rules
source_root=${1:-.}
build=${BUILD:-build}
jobs=${ARBITER_RULES_JOBS:-2}

finish() {
  echo "$name: $1"
  [ "${1%% *}" = PASS ]
  exit $?
}

# Each row is a run, a revision, a group instance, a counter of the rules module
# and its least value. They show that the runs reach the cases that the
# revisions treat differently.
requirements=(
  "test=stalls,reset_min a u_group0 deep_conflicts 1"
  "test=stalls,reset_min a u_group0 full_cycles 1"
  "test=stalls,reset_min b u_group0 deep_conflicts 1"
  "test=stalls,reset_min b u_group0 write_wins 1"
  "test=flush,queue_map b u_group0 write_wins 1"
  "test=core_reset b u_group0 resets_in_hold 1"
  "test=arbiter_holds,arbiter_rules a u_group0 deep_conflicts 1"
  "test=arbiter_holds,arbiter_rules b u_group0 double_holds 1"
  "test=read_interlock_long,arbiter_rules a u_group0 interlock_holds 1"
  "test=read_interlock_long,arbiter_rules b u_group0 interlock_holds 1"
)

# Listed misses: a revision, a run and the text of its first failure. Here it
# must fail with exactly that text, and its rules module must still report; a
# listed run that passes, or fails otherwise, fails this check, so that the
# list stays true. Since the scheduler offers a group's next queue in the cycle
# in which its first is sent, the read interlock case at its 37-cycle period
# no longer reaches the hold on either revision. The long case reaches it once.
known_misses=(
  "a test=read_interlock,arbiter_rules upw_tb.dut.u_group0.u_arbiter.rules: run read_interlock never reached interlock_holds"
  "b test=read_interlock,arbiter_rules upw_tb.dut.u_group0.u_arbiter.rules: run read_interlock never reached interlock_holds"
)

# Runs of the rule cases, which read the arbiter and skid buffer through the
# rules module and so stay out of the sign-off bench
rule_runs=(
  "+test=arbiter_holds +arbiter_rules"
  "+test=read_interlock +arbiter_rules"
  "+test=read_interlock_long +arbiter_rules"
)

# Runs too long for the sign-off bench, whose runs are repeated for gate-level
# simulation and for every mutant. The deadline wrap waits 2^15 ticks of the
# deadline timer (2.1 million cycles, about three minutes). The deadline order
# run repeats its case at each of the 40 cycles of a sweep (131,000 cycles,
# about 15 s). The offer once run repeats its case at four places in the sweep
# and 24 burst offsets (194,000 cycles, about 17 s). They start first, beside
# the short runs.
long_runs=(
  "+test=deadline_wrap"
  "+test=deadline_order"
  "+test=offer_once"
)

# check the tools and the tree
for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || finish "FAIL $tool not found"
done
design=$source_root/designs/upw_group.json
rules=$source_root/tb/upw_tb_arbiter_rules.sv
models=$source_root/tb/upw_tb_macro_models.sv
for file in "$design" "$rules" "$models"; do
  [ -f "$file" ] || finish "FAIL missing $file"
done
revision=$(sed -n 's/.*parameter string REVISION = "\([ab]\)".*/\1/p' "$rules")
[ -n "$revision" ] || finish "FAIL no revision in $rules"

# list the sources, runs and clock period of the bench
listing=$(python3 - "$design" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
for path in design["files"] + design["bench"]["files"]:
    print("file", path)
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
print("period", design["clocks"][0]["period_ns"])
EOF
) || finish "FAIL cannot read $design"
sources=()
while read -r path; do
  [ -f "$source_root/$path" ] || finish "FAIL missing $source_root/$path"
  sources+=("$(realpath "$source_root/$path")")
done < <(sed -n 's/^file //p' <<< "$listing")
mapfile -t runs < <(sed -n 's/^run //p' <<< "$listing")
period=$(sed -n 's/^period //p' <<< "$listing")
[ ${#runs[@]} -gt 0 ] || finish "FAIL no runs in $design"
runs=("${long_runs[@]}" "${runs[@]}" "${rule_runs[@]}")
echo "$name: revision $revision, ${#sources[@]} files and ${#runs[@]} runs from $source_root"

out=$(realpath -m "$build/checks/$name-revision_$revision")
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# build the bench with the rules module bound into every arbiter
echo "$name: building the bench with Verilator"
timeout 1800 verilator --cc --main --exe --timing --assert --Mdir "$out/obj" --prefix Vbench -o bench \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
  --timescale 1ns/1ps --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  --top-module upw_tb -I"$(realpath "$source_root/rtl/common")" "${sources[@]}" "$(realpath "$rules")" \
  "$(realpath "$models")" > "$out/build.log" 2>&1 || finish "FAIL the bench did not verilate (see $out/build.log)"
timeout 3600 make -s -C "$out/obj" -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 ||
  finish "FAIL the bench did not compile (see $out/compile.log)"

# run two at a time from the tree's root
run_one() {
  local plusargs=$1
  local log=$out/run.$(sed 's/+//g; s/ /,/g' <<< "$plusargs").log
  (cd "$source_root" && timeout 600 "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period") > "$log" 2>&1
  echo "$name: $plusargs: $(grep -m1 -E '^BENCH (PASS|FAIL)$' "$log" || echo 'no verdict')"
}
echo "$name: running ${#runs[@]} runs, $jobs at a time"
running=0
for plusargs in "${runs[@]}"; do
  run_one "$plusargs" &
  running=$((running + 1))
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# every run passes, and its rules module reports from all four groups
failed=0
for plusargs in "${runs[@]}"; do
  run=$(sed 's/+//g; s/ /,/g' <<< "$plusargs")
  log=$out/run.$run.log
  miss=""
  for row in "${known_misses[@]}"; do
    read -r row_revision row_run row_text <<< "$row"
    [ "$row_revision" = "$revision" ] && [ "$row_run" = "$run" ] && miss=$row_text
  done
  if [ -n "$miss" ]; then
    first=$(grep -m1 -E 'FAIL|Assertion|%Error' "$log")
    if ! grep -q '^BENCH FAIL$' "$log"; then
      echo "$name: $run is a listed miss but did not fail"
      failed=$((failed + 1))
    elif [[ "$first" != *"FAIL $miss" ]]; then
      echo "$name: $run, a listed miss, failed otherwise: $first"
      failed=$((failed + 1))
    elif [ "$(grep -c '^arbiter rules:' "$log")" != 4 ]; then
      echo "$name: $run has no summary from each group's rules module"
      failed=$((failed + 1))
    else
      echo "$name: $run failed as listed (a known miss): $first"
    fi
  elif grep -q '^BENCH FAIL$' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
    echo "$name: $run failed: $(grep -m1 -E 'FAIL|Assertion|%Error' "$log" || tail -n 1 "$log")"
    failed=$((failed + 1))
  elif [ "$(grep -c '^arbiter rules:' "$log")" != 4 ]; then
    echo "$name: $run has no summary from each group's rules module"
    failed=$((failed + 1))
  fi
  grep '^arbiter rules: upw_tb.dut.u_group0' "$log" | sed "s/^arbiter rules: [^ ]* /$name: group 0 /"
done
[ $failed = 0 ] || finish "FAIL $failed of ${#runs[@]} runs"

# the runs reach the cases of this revision
for row in "${requirements[@]}"; do
  read -r run row_revision group counter least <<< "$row"
  [ "$row_revision" = "$revision" ] || continue
  log=$out/run.$run.log
  [ -f "$log" ] || finish "FAIL no run $run to show $counter"
  value=$(grep "^arbiter rules: upw_tb.dut.$group.u_arbiter" "$log" | sed -n "s/.* $counter \([0-9]*\).*/\1/p")
  [ -n "$value" ] || finish "FAIL $run gives no $counter for $group"
  [ "$value" -ge "$least" ] || finish "FAIL $run reached $counter $value in $group, fewer than $least"
  echo "$name: $run reached $counter $value in $group"
done
finish "PASS revision $revision, ${#runs[@]} runs, in $((SECONDS - start)) s"
