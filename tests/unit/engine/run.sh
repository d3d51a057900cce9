#!/bin/sh
# engine unit test: build once, then run every case against its golden
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/engine
build=$root/build/unit_engine
mkdir -p "$build"
threads=${THREADS:-4}

verilator --binary --timing --assert --timescale 1ns/1ps -j "$threads" --Mdir "$build/obj" \
  --top-module ksp_fft_engine_tb -o ksp_fft_engine_tb \
  "$root/rtl/ksp_pkg.sv" "$root/rtl/ksp_clock_gate.sv" "$root/rtl/ksp_regfile_1r1w.sv" \
  "$root/rtl/ksp_sram_sp.sv" "$root/rtl/ksp_butterfly.sv" "$root/rtl/ksp_complex_multiplier.sv" \
  "$root/rtl/ksp_product_sum.sv" "$root/rtl/ksp_operator_lane.sv" "$root/rtl/ksp_block_scale.sv" "$root/rtl/ksp_fft_engine.sv" \
  "$root"/tb/macros/*.sv "$here/../cells/ICGx2_ASAP7_75t_R.sv" "$here/ksp_fft_engine_tb.sv" >"$build/verilator.log"

run_case() {
  name=$1
  shift
  python3 "$here/engine_golden.py" --out "$build/$name" "$@"
  "$build/obj/ksp_fft_engine_tb" +case="$build/$name" +pencils="$(cat "$build/$name/pencils")" +verilator+seed+7 +verilator+rand+reset+2
}

run_case standard --seed 1
run_case random_tables --seed 2 --random-tables

# the bench must reject a golden that truncates in the lanes
if run_case wrong --seed 1 --wrong >"$build/wrong.log" 2>&1; then
  echo "FAIL: the bench accepted a wrong golden"
  exit 1
fi
grep FAIL "$build/wrong.log"
