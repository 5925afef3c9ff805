#!/usr/bin/env bash
# make signoff: rebuilds both levels from this checkout to GDS, runs the
# sign-off command on the partition and then on the top, writes the hand-off
# views, and runs the project's own checks on the final layouts. Every step runs even when an earlier one failed,
# and the last line counts them. The design is signed off only when both
# verdicts are SIGNOFF PASS and every step passed.
set -uo pipefail

build="${BUILD:-build}"
logs="$build/signoff_logs"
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
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# A level is signed off only with SIGNOFF PASS. OPEN, with every miss on the
# pending list, still exits 0, so the verdict line is read here.
# SIGNOFF_RECORD names the levels whose figures go to runs/signoff.csv; the
# others' figures are compared with the rows there.
signoff_level() {
  local level="$1" record=()
  [[ " ${SIGNOFF_RECORD:-} " == *" $level "* ]] && record=(--record)
  signoff run "signoff/$level.toml" -D "build=$build" -j "${SIGNOFF_JOBS:-4}" "${record[@]}" \
    --out "$build/signoff/$level" | tee "$logs/$level.verdict"
  tail -1 "$logs/$level.verdict" | grep -q "^SIGNOFF PASS"
}

# the static drop under the virus run's activity, as the sign-off run's IR check found it
ir_pictures() {
  local level="$1" def="$2"
  local die
  die=$(awk '/^UNITS DISTANCE MICRONS/ {units = $4} /^DIEAREA/ {print ($7 - $3) / units, ($8 - $4) / units; exit}' "$def")
  for net in VDD VSS; do
    local nominal=0.7
    [ "$net" = VSS ] && nominal=0.0
    test -s "$build/signoff/$level/ir/$net.voltage.csv" || return 1
    tclsh flow/common/ir_picture.tcl "$build/signoff/$level/ir/$net.voltage.csv" "$nominal" "$3" $die \
      "$build/signoff/$level/${level}_virus_ir_${net,,}.png" || return 1
  done
}

part_results="$build/ahs_part/flow/results/asap7/ahs_part/base"
top_results="$build/ahs_top/flow/results/asap7/ahs_top/base"

step part_layout make --no-print-directory part-final part-views
step ahs_part_signoff signoff_level ahs_part
step part_virus_ir ir_pictures ahs_part "$part_results/6_final.def" 0.3
step top_layout make --no-print-directory top-final top-bumps
step ahs_top_signoff signoff_level ahs_top
step top_virus_ir ir_pictures ahs_top "$top_results/6_final.def" 2.1
step virus_hot_spots make --no-print-directory ir-hot-spots
step handoff make --no-print-directory -j 2 handoff
step flat_timing make --no-print-directory -j 2 flat-timing
step layout_targets make --no-print-directory layout-targets
step gate_checks make --no-print-directory gate-checks

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
