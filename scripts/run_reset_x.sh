#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

inject=""
while [ $# -gt 0 ]; do
  case "$1" in
    --inject) inject="${2:?--inject needs a case name}"; shift 2 ;;
    *) echo "usage: $0 [--inject NAME]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "RESET_X FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/verilog
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing $cells"
[ -f "$kit/fakeram_256x128.v" ] || fail "missing $kit/fakeram_256x128.v"

build=build/reset_x
rm -rf "$build"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"

# bad input
if [ -n "$inject" ]; then
  case_file=tests/cases/reset_x_$inject.sed
  [ -f "$case_file" ] || fail "no case $case_file"
  target=$build/$(sed -n '1s/^# //p' "$case_file")
  [ -f "$target" ] || fail "case $inject names no file in the build copy"
  cp "$target" "$target.orig"
  sed -i -f "$case_file" "$target"
  cmp -s "$target" "$target.orig" && fail "case $inject changed nothing in $target"
  rm "$target.orig"
  echo "injected $case_file into $target"
fi

# The kit's RAM model ORs a write into the old word, which leaves unknown bits
# in every cell written over the unknown start state, and Icarus cannot parse
# its specify block. Both are removed in a build copy.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' \
    "$kit/fakeram_256x128.v" > "$build/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v" || fail "RAM write correction did not apply"
grep -q 'specify' "$build/fakeram_256x128.v" && fail "RAM specify block not removed"

# The kit's own clock-gate cell is read as a library, so only the cells the
# RTL names are elaborated.
sources=("$build/rtl/corsica_pkg.sv")
for file in "$build"/rtl/*.sv; do
  [ "$file" = "$build/rtl/corsica_pkg.sv" ] || sources+=("$file")
done

# Icarus 13 counts the ones of a concatenation of unpacked-array bits wrongly,
# so the bank's immediate assertion fires on idle cycles. Assertions are
# therefore compiled out here and left to the Verilator benches.
start=$(date +%s)
iverilog -g2012 -gno-assertions -o "$build/reset_x.vvp" -s reset_x_tb \
  tests/reset_x_tb.sv "${sources[@]}" sim/fakeregfile_128x64.sv "$build/fakeram_256x128.v" \
  -l "$cells" > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "iverilog failed, see $build/compile.log"; }

status=0
timeout 300 vvp -n "$build/reset_x.vvp" > "$build/sim.log" 2>&1 || status=$?
end=$(date +%s)
grep -E 'RESET_X|ERROR|Error|error|warning: ce_in' "$build/sim.log" | head -40 || true
echo "simulation took $((end - start)) s, exit status $status, log $build/sim.log"

[ "$status" -eq 0 ] || fail "vvp exit status $status"
grep -qiE 'error|assert' "$build/sim.log" && fail "errors in $build/sim.log"
grep -q 'warning: ce_in' "$build/sim.log" && fail "a RAM was enabled with an unknown address or write enable"
[ "$(grep "^RESET_X" "$build/sim.log" | tail -n 1)" = "RESET_X PASS" ] || fail "the last RESET_X line of $build/sim.log is not RESET_X PASS"
echo "RESET_X PASS"
