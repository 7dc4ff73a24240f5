#!/bin/sh
# Build and run the tree walker unit testbench.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/h_walk}"
mkdir -p "$build"

echo "walk: lint"
verilator --lint-only -Wall "$root/rtl/mee_tree_walker.sv"

echo "walk: yosys read"
yosys -q -p "read_slang $root/rtl/mee_tree_walker.sv; hierarchy -top mee_tree_walker" > "$build/yosys.log"

echo "walk: build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
  --top-module walk_tb -Mdir "$build/obj" \
  "$root/rtl/mee_tree_walker.sv" "$root/tests/unit/walk/walk_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}

echo "walk: run"
"$build/obj/Vwalk_tb" | tee "$build/run.log"

# Verilator prints its own report after the verdict, so look for the verdict line.
if grep -q "^walk: PASS$" "$build/run.log" && ! grep -q "FAIL" "$build/run.log"; then
  exit 0
fi
echo "walk: unit test failed"
exit 1
