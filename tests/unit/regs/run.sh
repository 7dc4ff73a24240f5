#!/bin/sh
# Control register unit test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/h_regs}"
rtl="$root/rtl/mee_regs.sv $root/rtl/mee_reset_pipe.sv"
bench="$root/tests/unit/regs/mee_regs_tb.sv"
mkdir -p "$build"

echo "regs: lint"
verilator --lint-only -Wall --top-module mee_regs $rtl

echo "regs: build the Verilator testbench"
# Keep each function whole: Verilator 5.046 splits the long initial block and loses a fork's join variable.
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 \
  --top-module mee_regs_tb --Mdir "$build/obj" -o mee_regs_tb $rtl "$bench" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

echo "regs: run the Verilator testbench"
"$build/obj/mee_regs_tb" +verilator+seed+${SEED:-1} | tee "$build/sim.log"
grep -q "^regs: PASS" "$build/sim.log"

echo "regs: build the four-state testbench (Icarus)"
iverilog -g2012 -s mee_regs_tb -o "$build/mee_regs_tb.vvp" $rtl "$bench" > "$build/icarus.log" 2>&1 \
  || { cat "$build/icarus.log"; exit 1; }

echo "regs: run the four-state testbench"
vvp -n "$build/mee_regs_tb.vvp" | tee "$build/sim_icarus.log"
grep -q "^regs: PASS" "$build/sim_icarus.log"
