#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous-integration steps with a pass/fail count
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# A signoff run passes when its verdict is PASS, OPEN or PARTIAL
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# Model and generated cases
step model-selftest python3 model/harq_model.py --selftest
step cases-current  make -s cases-check

# Function on RTL
step function signoff_step build/ci/function.log signoff/hsdsch_harq.toml \
  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

# Flow through global placement, the floorplan check and the early check
placed=build/flow/results/sky130hd/hsdsch_harq/base/ci_place.odb
step place           make -s ci-place
step floorplan-check make -s check-floorplan CHECK_ODB="$placed" CHECK_UTILIZATION=report
step early           signoff_step build/ci/early.log signoff/hsdsch_harq.toml \
  --early "$placed" --out build/signoff/ci_early

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
