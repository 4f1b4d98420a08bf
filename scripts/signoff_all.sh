#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Full rebuild, sign-off run and own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

variant=${FLOW_VARIANT:-base}
results=build/flow/results/sky130hd/hsdsch_harq/$variant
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

# Supply feed points from the database under sign-off. The file is written
# in place, and the difference from the committed copy is shown for commit.
if step power-sources make power-sources FLOW_VARIANT="$variant" POWER_ODB="$final"; then
  echo "power sources regenerated from $final"
  git diff --stat -- signoff/hsdsch_harq.power.toml
  git diff --quiet -- signoff/hsdsch_harq.power.toml && echo "power sources equal the committed copy"
fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Only SIGNOFF PASS counts, so an open item fails the step. SIGNOFF_ARGS
# can give more jobs or --record.
step signoff bash -c "signoff run signoff/hsdsch_harq.toml -D variant=$variant --out $out ${SIGNOFF_ARGS:--j 4} \
  | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'"

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Clock figures use the parasitics that the sign-off run extracted
step xcheck          make xcheck
step scan-shift      make scan-shift FLOW_VARIANT="$variant" SCAN_ODB="$final"
step clock-check     make clock-check FLOW_VARIANT="$variant" CLOCK_ODB="$final" \
  CLOCK_SPEF_SS="$parasitics/ss_100C_1v60.spef" CLOCK_SPEF_FF="$parasitics/ff_n40C_1v95.spef" \
  CLOCK_SPEF_TT="$parasitics/tt_025C_1v80.spef"
step floorplan-check make check-floorplan FLOW_VARIANT="$variant" CHECK_ODB="$final"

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
