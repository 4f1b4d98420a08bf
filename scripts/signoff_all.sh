#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Full rebuild, sign-off runs and own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

variant=${FLOW_VARIANT:-base}
eco_variant=clock_eco
flow_root=build/flow/results/sky130hd/hsdsch_harq
log_dir=build/signoff_all
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

step() {
  local name=$1
  local status=0
  shift
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    status=1
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL (log in $log_dir/$name.log)"
  fi
  tail -3 "$log_dir/$name.log"
  return $status
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

# Release 1.3 as built by the flow, then the release 1.4 ECO on its routed
# database
step flow      make final FLOW_VARIANT="$variant"
step clock-eco make clock-eco FLOW_VARIANT="$variant"

# Hand-off views of each database, which each sign-off run compares with its
# committed timing models ([[rebuilt]]). make handoff stamps its views with
# the flow's last stamp and the hand-off scripts, and an unchanged rebuild is
# skipped.
handoff() {
  local label=$1
  local results=$2
  local handoff_dir=$3
  local stamp
  stamp=$(cat "$results/.stamp_finish" scripts/handoff.sh scripts/handoff_views.tcl 2>/dev/null | sha256sum | cut -d' ' -f1)
  if [ -s "$handoff_dir/.stamp_handoff" ] && [ "$(cat "$handoff_dir/.stamp_handoff")" = "$stamp" ] \
     && [ -s "$results/6_final.odb" ]; then
    echo "=== handoff-$label: views of $results are current (stamp $stamp)"
  else
    step "handoff-$label" make handoff FLOW_VARIANT="$(basename "$results")"
  fi
}

handoff release-1.3 "$flow_root/$variant" "build/handoff/$variant"
handoff release-1.4 "$flow_root/$eco_variant" "build/handoff/$eco_variant"

# Supply feed points from the released database. The file is written in
# place, and the difference from the committed copy is shown for commit.
# The ECO keeps the grid, so the same points serve both.
if step power-sources make power-sources FLOW_VARIANT="$variant" POWER_ODB="$flow_root/$variant/6_final.odb"; then
  git diff --stat -- signoff/hsdsch_harq.power.toml
  git diff --quiet -- signoff/hsdsch_harq.power.toml && echo "power sources equal the committed copy"
fi

# ----------------------------------------------------------------------------
# Sign-off of one database
# ----------------------------------------------------------------------------

# Own checks beside the sign-off run, then the sign-off run and the clock
# check on its parasitics. Only SIGNOFF PASS counts, so an open item fails
# the step. SIGNOFF_ARGS gives the jobs of each run, and SIGNOFF_ECO_ARGS
# can add --record to the ECO's run alone, because two runs that record at
# once would both rewrite runs/signoff.csv.
sign_off() {
  local label=$1
  local config=$2
  local results=$3
  local design=$4
  local args=$5
  local out=build/signoff/$(basename "$config" .toml)
  local final=$results/6_final.odb
  local parasitics=$out/parasitics
  (
    passed=0
    failed=0
    step "xcheck-$label"          make xcheck XCHECK_DESIGN="$design" XCHECK_DIR="build/xcheck/$label"
    step "scan-shift-$label"      make scan-shift SCAN_ODB="$final" SCAN_DIR="build/scan/$label"
    step "floorplan-check-$label" make check-floorplan CHECK_ODB="$final" CHECK_UTILIZATION=report
    exit "$failed"
  ) > "$log_dir/own-checks-$label.log" 2>&1 &
  local own_checks=$!

  step "signoff-$label" bash -c "signoff run $config -D variant=$(basename "$results") --out $out $args \
    | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'"

  step "sram-slew-$label" make sram-slew SRAM_ODB="$final" SRAM_SPEF="$parasitics/ss_100C_1v60.spef"

  step "clock-check-$label" make clock-check CLOCK_ODB="$final" CLOCK_DIR="build/clock/$label" \
    CLOCK_SPEF_SS="$parasitics/ss_100C_1v60.spef" CLOCK_SPEF_FF="$parasitics/ff_n40C_1v95.spef" \
    CLOCK_SPEF_TT="$parasitics/tt_025C_1v80.spef"

  wait "$own_checks"
  local own_failed=$?
  failed=$((failed + own_failed))
  passed=$((passed + 3 - own_failed))
  [ "$own_failed" -eq 0 ] || failures+=("own checks of $label ($own_failed, see $log_dir/own-checks-$label.log)")
  cat "$log_dir/own-checks-$label.log"
}

# The starting utilization is held on the released placement, which the ECO
# leaves as it is
step utilization-check make check-floorplan CHECK_ODB="$flow_root/$variant/3_place.odb" CHECK_UTILIZATION=hold
make -s utilization-report UTILIZATION_RESULTS="$flow_root/$variant" | tee "$log_dir/utilization.log"

# Each database is signed off with its own jobs and its own counts, which
# the summary adds up. The two runs go one after the other: side by side,
# at six jobs each, they outgrew the 47 GB of the build machine and the
# kernel stopped one of them
sign_off_counted() {
  local label=$1
  shift
  (
    passed=0
    failed=0
    failures=()
    sign_off "$label" "$@"
    echo "$passed $failed ${failures[*]}" > "$log_dir/$label.count"
  ) > "$log_dir/$label.log" 2>&1
}

sign_off_counted release-1.3 signoff/hsdsch_harq.toml "$flow_root/$variant" design.json \
  "${SIGNOFF_ARGS:--j 8}"
cat "$log_dir/release-1.3.log"
sign_off_counted release-1.4 signoff/hsdsch_harq_clock_eco.toml "$flow_root/$eco_variant" design.json \
  "${SIGNOFF_ECO_ARGS:-${SIGNOFF_ARGS:--j 8}}"
cat "$log_dir/release-1.4.log"

for label in release-1.3 release-1.4; do
  if [ -s "$log_dir/$label.count" ]; then
    read -r add_passed add_failed add_failures < "$log_dir/$label.count"
    passed=$((passed + add_passed))
    failed=$((failed + add_failed))
    [ -z "$add_failures" ] || failures+=("$add_failures")
  else
    failed=$((failed + 1))
    failures+=("$label gave no count")
  fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo "=== summary"
for name in utilization-check \
            xcheck-release-1.3 scan-shift-release-1.3 floorplan-check-release-1.3 signoff-release-1.3 \
            sram-slew-release-1.3 clock-check-release-1.3 \
            xcheck-release-1.4 scan-shift-release-1.4 floorplan-check-release-1.4 signoff-release-1.4 \
            sram-slew-release-1.4 clock-check-release-1.4; do
  line=$(grep -E '^(XCHECK|SCAN SHIFT|CLOCK CHECK|SRAM SLEW CHECK|FLOORPLAN CHECK|SIGNOFF) ' "$log_dir/$name.log" 2>/dev/null | tail -1)
  printf '%-30s %s\n' "$name" "${line:-no verdict line, see $log_dir/$name.log}"
done

echo "signoff-all: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
