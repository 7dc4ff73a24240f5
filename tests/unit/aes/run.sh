#!/usr/bin/env bash
# AES core unit test
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="$root/build/h_aes"
mkdir -p "$build"
sources=(
  "$root/rtl/mee_aes_core.sv"
  "$root/rtl/mee_aes_round.sv"
  "$root/rtl/mee_aes_key_expand.sv"
  "$root/rtl/mee_aes_sbox.sv"
  "$root/rtl/mee_sram_64x256.sv"
  "$root/tb/macros/fakeram7_64x256.v"
)

status=0
for units in "${@:-3}"; do
  echo "aes: building the Verilator bench for $units round units in $build"
  if ! verilator --cc --exe --build -j 4 -Wall --top-module mee_aes_core -GROUND_UNITS="$units" \
      -Mdir "$build/obj_$units" -CFLAGS "-O1 -std=c++17 -DROUND_UNITS=$units" "${sources[@]}" \
      "$root/tests/unit/aes/tb_aes_core.cpp" -o tb_aes_core > "$build/verilator_$units.log" 2>&1; then
    tail -40 "$build/verilator_$units.log"
    echo "aes: Verilator build failed"
    exit 1
  fi

  echo "aes: running the Verilator bench for $units round units"
  "$build/obj_$units/tb_aes_core" || status=1
done

for bench in tb_aes_sbox tb_aes_datapath tb_aes_core_x; do
  echo "aes: building $bench with Icarus"
  if ! iverilog -g2012 -o "$build/$bench.vvp" "$root/tests/unit/aes/$bench.sv" "${sources[@]}" \
      > "$build/$bench.iverilog.log" 2>&1; then
    grep -v "sorry: constant selects" "$build/$bench.iverilog.log" | tail -20
    echo "aes: Icarus build failed"
    exit 1
  fi

  echo "aes: running $bench"
  vvp -n "$build/$bench.vvp" | tee "$build/$bench.log"
  grep -q "^1 passed, 0 failed" "$build/$bench.log" || status=1
done

if [ "$status" -ne 0 ]; then
  echo "aes: FAILED"
else
  echo "aes: all checks passed"
fi
exit "$status"
