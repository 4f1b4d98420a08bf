#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset simulation of the RTL in Icarus
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

out=${XCHECK_DIR:-build/xcheck}
fault=${XCHECK_FAULT:-0}
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design=${XCHECK_DESIGN:-design.json}
read -r -a sources < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Planted fault: hreadyout loses its reset value in a scratch copy
if [ "$fault" = 1 ]; then
  mkdir -p "$out/fault"
  sed '/^      hreadyout    <= 1.b1;$/d' rtl/harq_ahb.sv >"$out/fault/harq_ahb.sv"
  cmp -s rtl/harq_ahb.sv "$out/fault/harq_ahb.sv" && fail "fault not planted"
  sources=("${sources[@]/rtl\/harq_ahb.sv/$out/fault/harq_ahb.sv}")
  echo "xcheck: fault planted, hreadyout has no reset value"
fi

# Icarus 13 cannot elaborate variable selects of multi-dimensional packed
# arrays and struct members (harq_ctrl, harq_dematch2, harq_param), so Yosys
# elaborates the RTL and writes it as plain Verilog. Its processes become
# multiplexers, which pass an unknown select on where an RTL if would take
# the else branch, so this check is the more pessimistic one.
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  read_liberty -lib build/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_slang ${sources[*]} --top hsdsch_harq
  hierarchy -top hsdsch_harq
  proc
  bwmuxmap
  bmuxmap
  demuxmap
  opt_clean
  write_verilog -noattr $out/hsdsch_harq_rtl.v" || fail "elaboration failed, see $out/elaborate.log"

# The SRAM model reads its memory array before declaring it, which Icarus
# refuses, so a run-time copy declares it first.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\(  reg \[DATA_WIDTH-1:0\]  dout0;\)$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
    "$sram" >"$out/sram_model.v"
grep -q '^  reg \[DATA_WIDTH-1:0\] mem' "$out/sram_model.v" || fail "SRAM model not prepared"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o "$out/xcheck.vvp" \
  tests/xcheck_tb.sv "$out/hsdsch_harq_rtl.v" \
  "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$out/sram_model.v" \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compile failed"; }
if grep -q 'sorry' "$out/compile.log"; then
  grep 'sorry' "$out/compile.log" | sort -u
fi

vvp -n "$out/xcheck.vvp" >"$out/sim.log" 2>&1 || true
grep '^xcheck:' "$out/sim.log" || true
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict, see $out/sim.log"
echo "$verdict"
[[ $verdict == "XCHECK PASS"* ]]
