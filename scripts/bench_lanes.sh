#!/usr/bin/env bash
# ============================================================================
# bench_lanes.sh
# Top-level testbench runs at another lane count
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

lanes=${LANES:?lane count not given}
out=${LANES_DIR:-build/lanes/$lanes}
cases=${LANES_CASES:-tests/cases}
threads=${LANES_THREADS:-2}
kit=$PDK_ROOT/sky130A/libs.ref
liberty=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

fail() {
  echo "BENCH LANES FAIL: $*"
  exit 1
}

[[ $lanes =~ ^[3-6]$ ]] || fail "LANES must be 3 to 6, not '$lanes'"
rm -rf "$out"
mkdir -p "$out/rtl" "$out/runs"

# ----------------------------------------------------------------------------
# Sources and runs from design.json
# ----------------------------------------------------------------------------

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
seconds=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
for name in ${LANES_TESTS:-}; do
  runs+=("+test=$name")
done

# RTL copy with harq_pkg's LANES changed and nothing else
copies=()
for file in "${sources[@]}"; do
  cp "$file" "$out/rtl/"
  copies+=("$out/rtl/$(basename "$file")")
done
package=$out/rtl/harq_pkg.sv
sed -i "s/^\(  localparam int LANES *= *\)[0-9]*;/\1$lanes;/" "$package"
grep -q "^  localparam int LANES *= *$lanes;" "$package" || fail "LANES not set in $package"
original=$(printf '%s\n' "${sources[@]}" | grep '/harq_pkg.sv$')
changed=$( (diff "$original" "$package" || true) | grep -c '^[<>]' || true)
[ "$changed" -le 2 ] || fail "harq_pkg copy differs in more than LANES"
echo "bench-lanes: harq_pkg with LANES = $lanes"

# ----------------------------------------------------------------------------
# Cell and SRAM models
# ----------------------------------------------------------------------------

# Kit cells of the RTL come from their Liberty functions, except those with
# a model in tests/models (the clock gate has no function there).
mapfile -t cells < <(grep -ho 'sky130_fd_sc_hd__[a-z0-9_]*' "${copies[@]}" | sort -u)
selected=()
for cell in "${cells[@]}"; do
  grep -q "^module $cell\b" tests/models/*.v || selected+=("$cell")
done
models=("$out/cells.v" tests/models/sky130_fd_sc_hd__*.v "$out/sram_model.v")
yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; select ${selected[*]}; write_verilog -noattr -selected $out/cells.v" \
  || fail "cell models failed, see $out/cells.log"

# The kit's SRAM model prints every access unless VERBOSE is 0
sed 's/^\(  parameter VERBOSE = \)1/\10/' "$sram" >"$out/sram_model.v"
grep -q '^  parameter VERBOSE = 0' "$out/sram_model.v" || fail "SRAM model not prepared"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module hsdsch_harq_tb -Mdir "$out/obj" -o bench \
  "${models[@]}" "${copies[@]}" "${bench_files[@]}" \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when its last verdict line is BENCH PASS, with no BENCH FAIL,
# error or failed assertion, and the simulator ends by itself within the
# bench's time budget.
failed=0
for run in "${runs[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<<"$run")
  log=$out/runs/$name.log
  read -r -a arguments <<<"$run"
  status=0
  timeout "$seconds" "$out/obj/bench" +verilator+seed+1 "${arguments[@]}" "+cases=$cases" \
    "+period_ns=$period" >"$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  errors=$(grep -cE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" || true)
  drain=$(sed -n 's/^FIGURE drain_cycles //p' "$log" | sort -n | tail -1)
  triple=$(sed -n 's/^FIGURE first_triple_cycles //p' "$log" | tail -1)
  figures="drain_cycles ${drain:--} first_triple_cycles ${triple:--}"
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
    printf 'bench-lanes: %-36s PASS  %s\n' "$name" "$figures"
  else
    failed=$((failed + 1))
    reason=${verdict:-no verdict}
    [ "$status" -eq 124 ] && reason="stopped after $seconds s"
    [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && reason="$reason, exit $status"
    printf 'bench-lanes: %-36s FAIL  %s (%s)\n' "$name" "$figures" "$reason"
    grep -m 3 -E 'BENCH FAIL at|%Error|%Fatal|Assertion failed' "$log" | sed 's/^/bench-lanes:     /' || true
  fi
done

[ "${#runs[@]}" -gt 0 ] || fail "no runs named"
if [ "$failed" -gt 0 ]; then
  fail "$failed of ${#runs[@]} runs failed at LANES = $lanes, logs in $out/runs"
fi
echo "BENCH LANES PASS: ${#runs[@]} runs at LANES = $lanes"
