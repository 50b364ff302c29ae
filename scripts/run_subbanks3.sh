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
  echo "SUBBANKS3 FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$ram" ] || fail "missing $ram"

build=build/subbanks3
rm -rf "$build/rtl" "$build/obj" "$build"/*.log "$build/fakeram_256x128.v"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"

# bad input
if [ -n "$inject" ]; then
  case_file=tests/cases/subbanks3_$inject.sed
  [ -f "$case_file" ] || fail "no case $case_file"
  target=$build/$(sed -n '1s/^# //p' "$case_file")
  [ -f "$target" ] || fail "case $inject names no file in the build copy"
  cp "$target" "$target.orig"
  sed -i -f "$case_file" "$target"
  cmp -s "$target" "$target.orig" && fail "case $inject changed nothing in $target"
  rm "$target.orig"
  echo "injected $case_file into $target"
fi

# three sub-banks per bank
package=$build/rtl/corsica_pkg.sv
sed -i 's/^\( *localparam int SUBBANKS = \)4;$/\13;/' "$package"
grep -q '^ *localparam int SUBBANKS = 3;$' "$package" || fail "SUBBANKS was not set to 3 in $package"
grep -q 'SUBBANKS = 4' "$package" && fail "SUBBANKS = 4 is still in $package"

# The kit's RAM model ORs a write into the old word. A copy that overwrites is
# built here, so a reused address reads back what was last written.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$ram" > "$build/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v" || fail "RAM write correction did not apply"

sources=("$package")
for file in "$build"/rtl/*.sv; do
  [ "$file" = "$package" ] || sources+=("$file")
done

start=$(date +%s)
verilator --binary --timing --assert -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module subbanks3_tb --Mdir "$build/obj" -o subbanks3 \
  tests/subbanks3_tb.sv tests/ICGx1_ASAP7_75t_R.sv "${sources[@]}" \
  sim/fakeregfile_128x64.sv "$build/fakeram_256x128.v" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "verilator failed, see $build/compile.log"; }
built=$(date +%s)

status=0
timeout 120 "$build/obj/subbanks3" +verilator+quiet > "$build/sim.log" 2>&1 || status=$?
end=$(date +%s)
grep -vE '^FREE_COUNT|^BAD_FREE' "$build/sim.log" | head -40 || true
echo "build took $((built - start)) s, simulation $((end - built)) s, exit status $status, log $build/sim.log"

[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -qE '%Error|ERROR|Assertion' "$build/sim.log" && fail "errors in $build/sim.log"
# lines that start with "- " are Verilator's own
[ "$(grep -v '^- ' "$build/sim.log" | tail -n 1)" = "SUBBANKS3 PASS" ] || fail "last line of $build/sim.log is not SUBBANKS3 PASS"
echo "SUBBANKS3 PASS"
