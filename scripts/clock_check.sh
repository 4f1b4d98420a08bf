#!/usr/bin/env bash
# ============================================================================
# clock_check.sh
# clk_core clock checks at ss and ff, clock-pin slew at tt
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

odb=${CLOCK_ODB:-}
out=${CLOCK_DIR:-build/clock}

if [ -z "$odb" ] || [ ! -f "$odb" ]; then
  echo "CLOCK CHECK FAIL: no database '$odb'"
  exit 1
fi
mkdir -p "$out"

# Five checks each at ss and ff, and the clock-pin slew at tt
expected=11
corners="ss ff tt"

status=0
logs=()
for corner in $corners; do
  CLOCK_ODB=$odb CLOCK_CORNER=$corner \
    openroad -no_init -no_splash -exit -threads 1 scripts/clock_check.tcl >"$out/$corner.log" 2>&1 || status=1
  grep -E '^(clock|CLOCK)' "$out/$corner.log"
  logs+=("$out/$corner.log")
done

passed=$(grep -h -c '^CLOCK .* PASS:' "${logs[@]}" | paste -sd+ | bc)
missed=$(grep -h '^CLOCK .* FAIL:' "${logs[@]}" | awk '{print $2 "/" $3}' | paste -sd' ')
if [ "$status" -eq 0 ] && [ "$passed" -eq "$expected" ]; then
  echo "CLOCK CHECK PASS: $expected of $expected checks at ss, ff and tt on $odb"
else
  echo "CLOCK CHECK FAIL: $passed of $expected checks passed on $odb; missed: ${missed:-script error, see $out}"
  exit 1
fi
