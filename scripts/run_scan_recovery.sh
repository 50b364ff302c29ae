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
  echo "SCAN_RECOVERY FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
[ -f tests/scan_recovery_tb.sv ] || fail "missing tests/scan_recovery_tb.sv"
[ -f tests/ICGx1_ASAP7_75t_R.sv ] || fail "missing tests/ICGx1_ASAP7_75t_R.sv"
[ -f sim/fakeregfile_128x64.sv ] || fail "missing sim/fakeregfile_128x64.sv"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$ram" ] || fail "missing $ram"

# Only this script's outputs are cleared, because make scan-recovery-fails
# keeps its logs in the same folder.
build=build/scan_recovery
rm -rf "$build/rtl" "$build/subbanks4" "$build/subbanks3" "$build/fakeram_256x128.v"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"

# bad input
if [ -n "$inject" ]; then
  case_file=tests/cases/scan_recovery_$inject.sed
  [ -f "$case_file" ] || fail "no case $case_file"
  target=$build/$(sed -n '1s/^# //p' "$case_file")
  [ -f "$target" ] || fail "case $inject names no file in the build copy"
  cp "$target" "$target.orig"
  sed -i -f "$case_file" "$target"
  cmp -s "$target" "$target.orig" && fail "case $inject changed nothing in $target"
  rm "$target.orig"
  echo "injected $case_file into $target"
fi

# The kit's RAM model ORs a write into the old word. A copy that overwrites is
# built here, so a reused address reads back what was last written.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$ram" > "$build/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v" || fail "RAM write correction did not apply"

# Icarus 13 rejects the allocator's concurrent assertions (or drops them with
# -gsupported-assertions), so the case runs in Verilator with --assert.
simulate() {
  local name=$1 rtl=$2 run=$build/$1
  local package=$rtl/corsica_pkg.sv
  local sources=("$package")
  for file in "$rtl"/*.sv; do
    [ "$file" = "$package" ] || sources+=("$file")
  done
  grep -q 'assert property' "$rtl/corsica_alloc_subbank.sv" || fail "no concurrent assertion in $rtl/corsica_alloc_subbank.sv"

  mkdir -p "$run"
  local start built end status=0
  start=$(date +%s)
  # The simulation is short, so the C++ is compiled without optimization,
  # which halves the build.
  verilator --binary --timing --assert -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module scan_recovery_tb --Mdir "$run/obj" -o scan_recovery \
    "${sources[@]}" tests/scan_recovery_tb.sv tests/ICGx1_ASAP7_75t_R.sv \
    sim/fakeregfile_128x64.sv "$build/fakeram_256x128.v" \
    > "$run/compile.log" 2>&1 || { tail -20 "$run/compile.log"; fail "$name: verilator failed, see $run/compile.log"; }
  built=$(date +%s)

  timeout 300 "$run/obj/scan_recovery" +verilator+quiet > "$run/sim.log" 2>&1 || status=$?
  end=$(date +%s)
  grep -E '^SCAN_RECOVERY|%Error|%Warning' "$run/sim.log" | head -40 || true
  echo "$name: build took $((built - start)) s, simulation $((end - built)) s, exit status $status, log $run/sim.log"

  # An RTL assertion stops the simulation with its time in ps, which is
  # turned into core cycles after the rise of scan_en.
  local first_error shift_time error_time verdict
  first_error=$(grep -m 1 -E '%Error|%Fatal|SCAN_RECOVERY (ERROR|FAIL)' "$run/sim.log" || true)
  if [ -n "$first_error" ]; then
    shift_time=$(sed -n 's/^SCAN_RECOVERY cycle [0-9]*: scan_en high at \([0-9]*\)$/\1/p' "$run/sim.log")
    error_time=$(sed -n 's/^\[\([0-9]*\)\] %Error.*/\1/p' <<< "$first_error")
    if [ -n "$shift_time" ] && [ -n "$error_time" ] && [ "$error_time" -ge "$shift_time" ]; then
      first_error="$first_error ($(( (error_time - shift_time) / 889 )) cycles after scan_en rose)"
    fi
    verdict=$(grep -m 1 '^SCAN_RECOVERY FAIL' "$run/sim.log" || true)
    fail "$name: $first_error${verdict:+; $verdict}"
  fi
  [ "$status" -eq 0 ] || fail "$name: simulation exit status $status"
  # lines that start with "- " are Verilator's own
  [ "$(grep -v '^- ' "$run/sim.log" | tail -n 1)" = "SCAN_RECOVERY PASS" ] || fail "$name: last line of $run/sim.log is not SCAN_RECOVERY PASS"
}

simulate subbanks4 "$build/rtl"

# three sub-banks per bank
mkdir -p "$build/subbanks3/rtl"
cp "$build"/rtl/*.sv "$build/subbanks3/rtl/"
package=$build/subbanks3/rtl/corsica_pkg.sv
sed -i 's/^\( *localparam int SUBBANKS = \)4;$/\13;/' "$package"
grep -q '^ *localparam int SUBBANKS = 3;$' "$package" || fail "SUBBANKS was not set to 3 in $package"
simulate subbanks3 "$build/subbanks3/rtl"

echo "SCAN_RECOVERY PASS"
