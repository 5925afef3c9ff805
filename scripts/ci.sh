#!/usr/bin/env bash
# Runs the landing checks in two streams side by side and closes with a
# count line. Every step's output goes to a log under the build folder.
set -uo pipefail

build="${BUILD:-build}"
logs="$build/ci"
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    echo pass > "$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$logs/$name.log" | sed 's/^/    /'
    echo fail > "$logs/$name.result"
  fi
}

# function: lock, design, bench and mutants at each level
function_part() {
  step function_ahs_part signoff run signoff/ahs_part.toml -j 4 --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_ahs_part"
  step bench_four_state make --no-print-directory bench-four-state
}

function_top() {
  step function_ahs_top signoff run signoff/ahs_top.toml -j 4 --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_ahs_top"
}

# layout: the partition to global placement, then its proof and checks and
# the top's placement and constraints side by side
partition_checks() {
  step part_equivalence make --no-print-directory part-equivalence
  step part_check make --no-print-directory part-check
  step part_check_fails make --no-print-directory part-check-fails
}

layout_stream() {
  step part_place make --no-print-directory part-place
  partition_checks > "$logs/partition_checks.out" 2>&1 &
  local checks=$!
  step part_early make --no-print-directory part-early > "$logs/part_early.out" 2>&1 &
  local early=$!
  step top_early make --no-print-directory top-early
  wait "$checks" "$early"
  cat "$logs/partition_checks.out" "$logs/part_early.out"
  step checks_layout_fails make --no-print-directory checks-layout-fails
  # scan and reset runs of the placed netlists, and of their broken copies
  local placed="GATE_PART_NETLIST=$build/ahs_part/flow/results/asap7/ahs_part/base/3_place.v"
  placed="$placed GATE_TOP_NETLIST=$build/ahs_top/flow/results/asap7/ahs_top/base/3_place.v"
  step gate_checks make --no-print-directory gate-checks $placed
  step gate_checks_fail make --no-print-directory gate-checks-fail $placed
}

function_part > "$logs/function_part.out" 2>&1 &
part_pid=$!
function_top > "$logs/function_top.out" 2>&1 &
top_pid=$!
layout_stream > "$logs/layout.out" 2>&1 &
layout_pid=$!
wait "$part_pid" "$top_pid" "$layout_pid"

cat "$logs/function_part.out" "$logs/function_top.out" "$logs/layout.out"

for result in "$logs"/*.result; do
  if [ "$(cat "$result")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$(basename "$result" .result)")
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
