#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }

threads="${THREADS:-4}"
out=build/unit_io
mkdir -p "$out"

rtl=rtl
here=tests/unit/io
common=("$rtl/ksp_pkg.sv" "$rtl/ksp_sync.sv" "$rtl/ksp_clock_gate.sv" "$here/../cells/ICGx2_ASAP7_75t_R.sv")

declare -A sources
sources[ingress]="$rtl/ksp_ingress.sv"
sources[egress]="$rtl/ksp_egress.sv"
sources[feedthrough]="$rtl/ksp_feedthrough.sv"
sources[ring_node]="$rtl/ksp_ring_registers.sv $rtl/ksp_ring_node.sv"

failed=0
for unit in ingress egress feedthrough ring_node; do
    bench="tb_ksp_$unit"
    rm -rf "$out/$unit"
    if ! verilator --binary --timing --assert --timescale 1ns/1ps --build-jobs "$threads" \
        --top-module "$bench" -Mdir "$out/$unit" -o sim \
        "${common[@]}" ${sources[$unit]} "$here/$bench.sv" > "$out/$unit.build.log" 2>&1; then
        echo "FAIL $unit (build, see $out/$unit.build.log)"
        failed=1
        continue
    fi
    if "$out/$unit/sim" > "$out/$unit.log" 2>&1 && grep -q '\$finish' "$out/$unit.log" && ! grep -q '%Error' "$out/$unit.log"; then
        echo "PASS $unit"
        grep -v '^- ' "$out/$unit.log" | sed 's/^/     /'
    else
        echo "FAIL $unit (see $out/$unit.log)"
        failed=1
    fi
done

exit "$failed"
