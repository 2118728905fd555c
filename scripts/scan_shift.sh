#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of the routed netlist
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/final.v}")
build=$(realpath -m "${2:-$root/build/scan_shift}")
report=$root/build/flow/reports/5_scan_chains.rpt
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "scan_shift: $*" >&2
  echo "BENCH FAIL"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

sources=(
  "$root/sim/fakeram_256x128.sv"
  "$root/tests/scan_shift/scan_kit_cells.sv"
  "$root/tests/scan_shift/scan_shift_tb.sv"
)
for file in "$netlist" "$report" "${sources[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done
for tool in yosys verilator; do
  command -v "$tool" > /dev/null || fail "missing $tool"
done

mkdir -p "$build/lib"

# ============================================================================
# Cell models from Liberty
# ============================================================================

# read_liberty gives no clock gate model, so scan_kit_cells.sv holds it.
: > "$build/cells.ys"
for threshold in LVT RVT SLVT; do
  for group in SIMPLE AO OA INVBUF SEQ; do
    source_lib=$(ls "$library"/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib* 2> /dev/null | head -n 1 || true)
    [[ -n $source_lib ]] || fail "missing ${group} ${threshold} Liberty"
    lib=$build/lib/$(basename "$source_lib" .gz)
    if [[ $source_lib == *.gz ]]; then
      gunzip -c "$source_lib" > "$lib"
    else
      cp "$source_lib" "$lib"
    fi
    echo "read_liberty -ignore_miss_func $lib" >> "$build/cells.ys"
  done
done
echo "write_verilog -noattr $build/cells.v" >> "$build/cells.ys"

yosys -q -l "$build/cells.log" -s "$build/cells.ys" > /dev/null || fail "cell models failed, see $build/cells.log"

# ============================================================================
# Chain lengths
# ============================================================================

mapfile -t lengths < <(awk '$1 ~ /^[0-9]+$/ { print "+chain" $1 "_length=" $3 }' "$report")
(( ${#lengths[@]} == 16 )) || fail "expected 16 chains in $report, found ${#lengths[@]}"

# ============================================================================
# Build
# ============================================================================

rm -rf "$build/obj"
verilator --binary --timing -Wno-fatal \
  --timescale 1ns/1ps \
  --top-module scan_shift_tb \
  --build-jobs 4 --verilate-jobs 4 \
  -CFLAGS -O0 \
  -Mdir "$build/obj" \
  "$build/cells.v" \
  "${sources[0]}" "${sources[1]}" \
  "$netlist" \
  "${sources[2]}" \
  > "$build/verilator.log" 2>&1 || fail "build failed, see $build/verilator.log"
[[ -x $build/obj/Vscan_shift_tb ]] || fail "no simulation binary in $build/obj"

# ============================================================================
# Run
# ============================================================================

set +e
"$build/obj/Vscan_shift_tb" +verilator+quiet "${lengths[@]}" 2>&1 | tee "$build/sim.log"
set -e

last=$(tail -n 1 "$build/sim.log")
[[ $last == "BENCH PASS" ]] || fail "simulation did not pass, see $build/sim.log"
