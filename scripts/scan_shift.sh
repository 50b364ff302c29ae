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
build=build/scan_shift${inject:+/$inject}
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
# written here from its database, once for every level that reads it.
declare -A netlist_of netlist_error
mkdir -p "$build/netlists"
needed=("${levels[@]}")
[[ " ${levels[*]} " == *" corsica_pb "* ]] && needed+=(corsica_bank corsica_alloc)
for block in $(printf "%s\n" "${needed[@]}" | sort -u); do
  file=build/$block/$stage.v
  if [ "$stage" != 6_final ]; then
    database=build/$block/$stage.odb
    file=$build/netlists/$block.$stage.v
    if [ ! -f "$database" ]; then
      netlist_error[$block]="missing $database"
      continue
    fi
    if ! DATABASE=$database NETLIST=$file openroad -no_init -no_splash -threads 2 -exit scripts/scan_netlist.tcl \
      > "$build/netlists/$block.log" 2>&1; then
      netlist_error[$block]="write_verilog failed, see $build/netlists/$block.log"
      continue
    fi
  fi
  if [ -f "$file" ]; then
    netlist_of[$block]=$file
  else
    netlist_error[$block]="missing $file"
  fi
done

case_level=""
if [ -n "$inject" ]; then
  case_file=tests/cases/scan_shift_$inject.sed
  [ -f "$case_file" ] || fail "no case $case_file"
  case_level=$(sed -n '1s/^# //p' "$case_file")
  [ -n "$case_level" ] || fail "case $inject names no level on its first line"
  [ -n "${netlist_of[$case_level]:-}" ] || fail "case $inject: ${netlist_error[$case_level]:-no netlist of $case_level}"
  copy=$build/netlists/$case_level.$inject.v
  sed -f "$case_file" "${netlist_of[$case_level]}" > "$copy"
  cmp -s "${netlist_of[$case_level]}" "$copy" && fail "case $inject changed nothing in ${netlist_of[$case_level]}"
  echo "injected $case_file into $copy"
  netlist_of[$case_level]=$copy
fi

status=0
level_fail() {
  echo "SCAN_SHIFT FAIL $level: $*"
  status=1
}

# Each level is compiled in turn, and the simulations then run side by side.
declare -A level_owners level_cycles level_pid
for level in "${levels[@]}"; do
  level_build=$build/$level
  mkdir -p "$level_build"
  case $level in
    corsica_pb) blocks=(corsica_pb corsica_bank corsica_alloc) ;;
    *) blocks=("$level") ;;
  esac
  netlists=()
  for block in "${blocks[@]}"; do
    [ -n "${netlist_of[$block]:-}" ] || { level_fail "${netlist_error[$block]}"; continue 2; }
    netlists+=("${netlist_of[$block]}")
  done

  # late axi_clk
  # In zero-delay simulation both clocks would rise together. The divider's
  # gate is given a model with a delay, so the chain that changes clock is
  # shifted as the lockup latch must serve it.
  if [ "$level" = corsica_pb ]; then
    late=$level_build/corsica_pb.late.v
    sed 's/^ \(ICG[A-Za-z0-9_]*\) \(\\u_clock_divider\.[^ ]*\) / scan_shift_late_\1 \2 /' "${netlists[0]}" > "$late"
    gates=$(grep -c "^ scan_shift_late_ICG" "$late" || true)
    [ "$gates" = 1 ] || { level_fail "$gates clock gates found in the divider"; continue; }
    netlists[0]=$late
    netlist_of[corsica_pb]=$late
  fi

  owners=()
  case $level in
    corsica_pb)
      bank=${netlist_of[corsica_bank]}
      for ((index = 0; index < banks; index++)); do
        owners+=(--owner "u_bank$index:$bank:corsica_bank:$((index * bank_chains)):$bank_chains")
      done
      owners+=(--owner "u_alloc:${netlist_of[corsica_alloc]}:corsica_alloc:$((banks * bank_chains)):$alloc_chains")
      owners+=(--owner "corsica_pb:${netlist_of[corsica_pb]}:corsica_pb:$((banks * bank_chains + alloc_chains)):$top_chains")
      ;;
    corsica_bank) owners+=(--owner "corsica_bank:${netlist_of[corsica_bank]}:corsica_bank:0:$bank_chains") ;;
    corsica_alloc) owners+=(--owner "corsica_alloc:${netlist_of[corsica_alloc]}:corsica_alloc:0:$alloc_chains") ;;
  esac

  python3 scripts/scan_shift.py models --library "$build/cells.v" --library "$build/macros.v" \
    $(printf -- "--netlist %s " "${netlists[@]}") --output "$level_build/models.v" > "$level_build/models.log" \
    || { level_fail "$(cat "$level_build/models.log")"; continue; }
  cycles=$(python3 scripts/scan_shift.py cycles "${owners[@]}" 2>&1) || { level_fail "$cycles"; continue; }
  chains=$(python3 scripts/scan_shift.py chains "${owners[@]}" 2>&1) || { level_fail "$chains"; continue; }
  iverilog -g2012 -o "$level_build/scan_shift.vvp" -s scan_shift_tb -DSCAN_DUT="$level" \
    -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.CYCLES="$cycles" \
    tests/scan_shift_tb.sv "${netlists[@]}" "$build/cells.v" "$build/macros.v" "$level_build/models.v" \
    > "$level_build/compile.log" 2>&1 || { level_fail "iverilog failed, see $level_build/compile.log"; continue; }

  rm -f "$level_build/trace.txt"
  (
    level_start=$(date +%s)
    timeout 3600 vvp -n "$level_build/scan_shift.vvp" +trace="$level_build/trace.txt" > "$level_build/sim.log" 2>&1 \
      && result=0 || result=$?
    echo "$(($(date +%s) - level_start))" > "$level_build/seconds"
    exit $result
  ) &
  level_pid[$level]=$!
  level_owners[$level]="${owners[*]}"
  level_cycles[$level]=$cycles
done

for level in "${levels[@]}"; do
  [ -n "${level_pid[$level]:-}" ] || continue
  level_build=$build/$level
  wait "${level_pid[$level]}" || { level_fail "vvp failed, see $level_build/sim.log"; continue; }
  grep -q "^SCAN_TB DONE" "$level_build/sim.log" || { level_fail "the bench did not finish, see $level_build/sim.log"; continue; }
  read -r -a owners <<< "${level_owners[$level]}"
  python3 scripts/scan_shift.py check --level "$level" --trace "$level_build/trace.txt" \
    --cycles "${level_cycles[$level]}" "${owners[@]}" > "$level_build/check.log" 2>&1 && checked=0 || checked=$?
  cat "$level_build/check.log"
  if [ "$checked" -ne 0 ]; then
    status=1
    grep -q "^SCAN_SHIFT FAIL" "$level_build/check.log" || echo "SCAN_SHIFT FAIL $level: the check stopped"
  fi
  echo "$level: simulated in $(cat "$level_build/seconds") s"
done

echo "scan shift took $(($(date +%s) - start)) s"
exit $status
