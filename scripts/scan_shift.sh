#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

stage=6_final
inject=""
levels=()
while [ $# -gt 0 ]; do
  case "$1" in
    --stage) stage="${2:?--stage needs a stage name}"; shift 2 ;;
    --inject) inject="${2:?--inject needs a case name}"; shift 2 ;;
    corsica_bank|corsica_alloc|corsica_pb) levels+=("$1"); shift ;;
    *) echo "usage: $0 [--stage STAGE] [--inject NAME] [corsica_bank] [corsica_alloc] [corsica_pb]" >&2; exit 2 ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(corsica_bank corsica_alloc corsica_pb)

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ "$stage" = 6_final ] || command -v openroad >/dev/null || fail "openroad not found"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
build=build/scan_shift
mkdir -p "$build"
start=$(date +%s)

# chains per block, as the package gives them
package=rtl/corsica_pkg.sv
constant() {
  local value
  value=$(sed -n "s/^ *localparam int $1 = \([0-9]*\);.*/\1/p" "$package")
  [ -n "$value" ] || fail "no $1 in $package"
  echo "$value"
}
banks=$(constant BANKS)
bank_chains=$(constant BANK_SCAN_CHAINS)
alloc_chains=$(constant ALLOC_SCAN_CHAINS)
top_chains=$(constant TOP_SCAN_CHAINS)

# cell models
# Standard cells come from the kit's Liberty functions at the flow's corner,
# the macros as empty views, since no chain passes through a macro.
libraries=()
for vt in LVT RVT SLVT; do
  for family in INVBUF SIMPLE AO OA SEQ; do
    file=$(ls "$lib_dir"/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib* 2>/dev/null | head -n 1)
    [ -n "$file" ] || fail "no $family $vt Liberty in $lib_dir"
    libraries+=("$file")
  done
done
read_cells=""
for file in "${libraries[@]}"; do
  read_cells="$read_cells read_liberty -ignore_miss_func $file;"
done
TMPDIR=/tmp yosys -q -l "$build/cells.log" -p "$read_cells write_verilog -noattr $build/cells.v" >/dev/null \
  || fail "yosys could not read the cell Liberty, see $build/cells.log"
read_macros=""
for macro in fakeram_256x128 fakeregfile_128x64; do
  [ -f "$lib_dir/$macro.lib" ] || fail "missing $lib_dir/$macro.lib"
  read_macros="$read_macros read_liberty -lib $lib_dir/$macro.lib;"
done
TMPDIR=/tmp yosys -q -l "$build/macros.log" -p "$read_macros write_verilog -noattr -blackboxes $build/macros.v" >/dev/null \
  || fail "yosys could not read the macro Liberty, see $build/macros.log"
grep -q "^module DLLx1_ASAP7_75t_R" "$build/cells.v" || fail "the lockup latch has no model in $build/cells.v"

# netlists
# The final netlist is the one the flow writes. An earlier stage's is
# written here from its database.
netlist() {
  local level=$1
  local file=build/$level/$stage.v
  if [ "$stage" != 6_final ]; then
    local database=build/$level/$stage.odb
    [ -f "$database" ] || { echo "missing $database"; return 1; }
    file=$build/$level/$stage.v
    mkdir -p "$build/$level"
    DATABASE=$database NETLIST=$file openroad -no_init -no_splash -threads 2 -exit scripts/scan_netlist.tcl \
      > "$build/$level/netlist.log" 2>&1 || { echo "write_verilog failed, see $build/$level/netlist.log"; return 1; }
  fi
  [ -f "$file" ] || { echo "missing $file"; return 1; }
  echo "$file"
}

case_level=""
if [ -n "$inject" ]; then
  case_file=tests/cases/scan_shift_$inject.sed
  [ -f "$case_file" ] || fail "no case $case_file"
  case_level=$(sed -n '1s/^# //p' "$case_file")
  [ -n "$case_level" ] || fail "case $inject names no level on its first line"
fi

level_fail() {
  echo "SCAN_SHIFT FAIL $level: $*"
  status=1
}

status=0
for level in "${levels[@]}"; do
  level_build=$build/$level
  mkdir -p "$level_build"

  owners=()
  netlists=()
  case $level in
    corsica_pb)
      bank=$(netlist corsica_bank) || { level_fail "$bank"; continue; }
      alloc=$(netlist corsica_alloc) || { level_fail "$alloc"; continue; }
      top=$(netlist corsica_pb) || { level_fail "$top"; continue; }
      netlists=("$top" "$bank" "$alloc")
      for ((index = 0; index < banks; index++)); do
        owners+=(--owner "u_bank$index:$bank:corsica_bank:$((index * bank_chains)):$bank_chains")
      done
      owners+=(--owner "u_alloc:$alloc:corsica_alloc:$((banks * bank_chains)):$alloc_chains")
      owners+=(--owner "corsica_pb:$top:corsica_pb:$((banks * bank_chains + alloc_chains)):$top_chains")
      ;;
    corsica_bank)
      bank=$(netlist corsica_bank) || { level_fail "$bank"; continue; }
      netlists=("$bank")
      owners+=(--owner "corsica_bank:$bank:corsica_bank:0:$bank_chains")
      ;;
    corsica_alloc)
      alloc=$(netlist corsica_alloc) || { level_fail "$alloc"; continue; }
      netlists=("$alloc")
      owners+=(--owner "corsica_alloc:$alloc:corsica_alloc:0:$alloc_chains")
      ;;
  esac

  # bad input
  # The case edits a copy of its level's own netlist, which the top then
  # reads too.
  if [ -n "$case_level" ]; then
    for index in "${!netlists[@]}"; do
      file=${netlists[$index]}
      if [ "$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$file" | head -n 1)" = "$case_level" ]; then
        copy=$level_build/$case_level.injected.v
        sed -f "$case_file" "$file" > "$copy"
        cmp -s "$file" "$copy" && { level_fail "case $inject changed nothing in $file"; continue 2; }
        echo "injected $case_file into $copy"
        netlists[$index]=$copy
        for owner in "${!owners[@]}"; do
          owners[$owner]=${owners[$owner]//$file/$copy}
        done
      fi
    done
  fi

  python3 scripts/scan_shift.py models --library "$build/cells.v" --library "$build/macros.v" \
    $(printf -- "--netlist %s " "${netlists[@]}") --output "$level_build/models.v" > "$level_build/models.log" \
    || { level_fail "$(cat "$level_build/models.log")"; continue; }
  cycles=$(python3 scripts/scan_shift.py cycles "${owners[@]}") || { level_fail "$cycles"; continue; }
  chains=$(python3 scripts/scan_shift.py chains "${owners[@]}") || { level_fail "$chains"; continue; }

  level_start=$(date +%s)
  iverilog -g2012 -o "$level_build/scan_shift.vvp" -s scan_shift_tb -DSCAN_DUT="$level" \
    -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.CYCLES="$cycles" \
    tests/scan_shift_tb.sv "${netlists[@]}" "$build/cells.v" "$build/macros.v" "$level_build/models.v" \
    > "$level_build/compile.log" 2>&1 || { level_fail "iverilog failed, see $level_build/compile.log"; continue; }
  rm -f "$level_build/trace.txt"
  timeout 3600 vvp -n "$level_build/scan_shift.vvp" +trace="$level_build/trace.txt" > "$level_build/sim.log" 2>&1 \
    || { level_fail "vvp failed, see $level_build/sim.log"; continue; }
  grep -q "^SCAN_TB DONE" "$level_build/sim.log" || { level_fail "the bench did not finish, see $level_build/sim.log"; continue; }
  python3 scripts/scan_shift.py check --level "$level" --trace "$level_build/trace.txt" --cycles "$cycles" \
    "${owners[@]}" || status=1
  echo "$level: $chains chains over $cycles cycles, simulated in $(($(date +%s) - level_start)) s"
done

echo "scan shift took $(($(date +%s) - start)) s"
exit $status
