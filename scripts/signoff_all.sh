#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Full rebuild, sign-off run and own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

variant=${FLOW_VARIANT:-base}
final_variant=$variant
results=build/flow/results/sky130hd/hsdsch_harq/$final_variant
final=$results/6_final.odb
out=build/signoff/hsdsch_harq
parasitics=$out/parasitics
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
# Layout
# ----------------------------------------------------------------------------

step flow make final FLOW_VARIANT="$variant"

# Hand-off views of the signed-off database, which the sign-off run
# compares with the committed timing models ([[rebuilt]]). make handoff
# stamps its views with the flow's last stamp and the hand-off scripts, and
# an unchanged rebuild is skipped.
handoff_dir=build/handoff/$final_variant
handoff_stamp=$(cat "$results/.stamp_finish" scripts/handoff.sh scripts/handoff_views.tcl 2>/dev/null | sha256sum | cut -d' ' -f1)
if [ -s "$handoff_dir/.stamp_handoff" ] && [ "$(cat "$handoff_dir/.stamp_handoff")" = "$handoff_stamp" ] \
   && [ -s "$results/6_final.odb" ]; then
  echo "=== handoff: views of $final_variant are current (stamp $handoff_stamp)"
else
  step handoff make handoff FLOW_VARIANT="$final_variant"
fi

# Supply feed points from the database under sign-off. The file is written
# in place, and the difference from the committed copy is shown for commit.
if step power-sources make power-sources FLOW_VARIANT="$final_variant" POWER_ODB="$final"; then
  echo "power sources regenerated from $final"
  git diff --stat -- signoff/hsdsch_harq.power.toml
  git diff --quiet -- signoff/hsdsch_harq.power.toml && echo "power sources equal the committed copy"
fi

# ----------------------------------------------------------------------------
# Own checks that need no sign-off output, beside the sign-off run
# ----------------------------------------------------------------------------

(
  passed=0
  failed=0
  step xcheck          make xcheck
  step scan-shift      make scan-shift FLOW_VARIANT="$final_variant" SCAN_ODB="$final"
  step floorplan-check make check-floorplan FLOW_VARIANT="$final_variant" CHECK_ODB="$final"
  exit "$failed"
) > "$log_dir/own-checks.log" 2>&1 &
own_checks=$!

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Only SIGNOFF PASS counts, so an open item fails the step. SIGNOFF_ARGS
# can give more jobs or --record.
step signoff bash -c "signoff run signoff/hsdsch_harq.toml -D variant=$final_variant --out $out ${SIGNOFF_ARGS:--j 4} \
  | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'"

# ----------------------------------------------------------------------------
# Own checks after sign-off
# ----------------------------------------------------------------------------

# Clock figures use the parasitics that the sign-off run extracted
step clock-check     make clock-check FLOW_VARIANT="$final_variant" CLOCK_ODB="$final" \
  CLOCK_SPEF_SS="$parasitics/ss_100C_1v60.spef" CLOCK_SPEF_FF="$parasitics/ff_n40C_1v95.spef" \
  CLOCK_SPEF_TT="$parasitics/tt_025C_1v80.spef"

if wait "$own_checks"; then
  passed=$((passed + 3))
else
  own_failed=$?
  failed=$((failed + own_failed))
  passed=$((passed + 3 - own_failed))
  failures+=("own checks beside sign-off ($own_failed, see $log_dir/own-checks.log)")
fi
cat "$log_dir/own-checks.log"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo "=== summary"
for name in xcheck scan-shift clock-check floorplan-check signoff; do
  line=$(grep -E '^(XCHECK|SCAN SHIFT|CLOCK CHECK|FLOORPLAN CHECK|SIGNOFF) ' "$log_dir/$name.log" 2>/dev/null | tail -1)
  printf '%-16s %s\n' "$name" "${line:-no verdict line, see $log_dir/$name.log}"
done

echo "signoff-all: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
