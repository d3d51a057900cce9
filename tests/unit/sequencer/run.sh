#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sequencer
build=${BUILD:-$root/build/unit_seqct}
rtl=${RTL:-$root/rtl}
sram=${SRAM_WRAPPER:-$rtl/ksp_sram_sp.sv}
macros=${MACROS:-$root/tb/macros}
seed=${SEED:-1}
depth=${INGRESS_DEPTH:-32}
scenarios=${*:-sustained pauses single drain random}

sources="$rtl/ksp_pkg.sv $sram $rtl/ksp_clock_gate.sv \
  $rtl/ksp_row_exponent_store.sv $rtl/ksp_corner_turn.sv $rtl/ksp_sequencer.sv \
  $macros/fakeram_256x64.sv $here/../cells/ICGx2_ASAP7_75t_R.sv \
  $here/tb_sequencer_pkg.sv $here/tb_engine.sv $here/tb_ingress.sv $here/tb_egress.sv $here/tb_sequencer.sv"

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

mkdir -p "$build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sequencer --Mdir "$build/obj" -o tb_sequencer $sources > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log"
  echo "FAIL: build"
  exit 1
}

status=0
for scenario in $scenarios; do
  log=$build/$scenario.log
  if "$build/obj/tb_sequencer" +scenario="$scenario" +seed="$seed" +ingress_depth="$depth" > "$log" 2>&1 && grep -q "^PASS $scenario" "$log"; then
    grep -v "^- " "$log"
  else
    cat "$log"
    echo "FAIL: $scenario"
    status=1
  fi
done
exit $status
