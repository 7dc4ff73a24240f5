#!/usr/bin/env bash
# Dispatch and counter cache unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/h_cache
mkdir -p "$build"

sources=(
  "$root/rtl/mee_dispatch.sv"
  "$root/rtl/mee_counter_cache.sv"
  "$root/rtl/mee_sram_64x256.sv"
  "$root/rtl/mee_sram_64x28.sv"
)
models=(
  "$root/tb/macros/fakeram7_64x256.v"
  "$root/tb/macros/fakeram7_64x28.v"
)

echo "lint: mee_dispatch, mee_counter_cache"
verilator --lint-only -Wall --top-module mee_dispatch "$root/rtl/mee_dispatch.sv"
verilator --lint-only -Wall --top-module mee_counter_cache "${sources[@]:1}" "${models[@]}"

echo "build: cache_tb"
verilator --binary --timing -j 4 -CFLAGS -O1 --unroll-count 8 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module cache_tb --Mdir "$build/obj" -o cache_tb \
  "${sources[@]}" "${models[@]}" "$root/tests/unit/cache/cache_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

echo "run: cache_tb"
"$build/obj/cache_tb" | tee "$build/run.log"
grep -q '^1 passed, 0 failed$' "$build/run.log"
