#!/usr/bin/env bash
# Build and run the line engine unit testbench.
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="$root/build/h_line"
mkdir -p "$build"

echo "line: lint"
for module in mee_noc_slave mee_pending_buffer mee_d2d_master mee_gf_hash; do
  verilator --lint-only -Wall --top-module "$module" \
    "$root/rtl/$module.sv" "$root/rtl/mee_regfile_64x64.sv" "$root/tb/macros/fakeregfile_64x64.v"
done

echo "line: build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module line_tb \
  --Mdir "$build/obj" -o line_tb \
  "$root/tests/unit/line/line_tb.sv" \
  "$root/rtl/mee_noc_slave.sv" "$root/rtl/mee_pending_buffer.sv" "$root/rtl/mee_d2d_master.sv" \
  "$root/rtl/mee_gf_hash.sv" "$root/rtl/mee_regfile_64x64.sv" "$root/tb/macros/fakeregfile_64x64.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "line: run"
"$build/obj/line_tb" | tee "$build/run.log"
grep -q '^LINE PASS$' "$build/run.log"

# check that the testbench catches a line tampered behind the model's back
echo "line: run with a tampered line, which must fail"
"$build/obj/line_tb" +corrupt > "$build/corrupt.log" || true
if grep -q '^LINE PASS$' "$build/corrupt.log"; then
  echo "line: the tampered run passed"
  exit 1
fi
grep -m 1 '^ERROR' "$build/corrupt.log"
echo "line: the tampered run failed as it should"
