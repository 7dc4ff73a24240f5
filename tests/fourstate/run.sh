#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/fourstate"
build="$root/build/fourstate"
mode=rtl
netlist=""

case "${1:-}" in
  "") ;;
  --fault) mode=fault ;;
  --netlist)
    mode=netlist
    netlist="$(realpath "${2:?--netlist needs a file}")"
    ;;
  *) echo "usage: run.sh [--fault | --netlist FILE]" >&2; exit 2 ;;
esac

models="$root/tb/macros/fakeram7_64x256.v $root/tb/macros/fakeram7_64x28.v $root/tb/macros/fakeregfile_64x64.v"
rtl="$root/rtl"

# Apply the deliberate fault to a copy of the RTL
if [ "$mode" = fault ]; then
  build="$build/bad"
  rm -rf "$build"
  mkdir -p "$build"
  cp -r "$root/rtl" "$build/rtl"
  echo "fourstate: apply bad_reset.patch to a copy in $build/rtl"
  patch -s -p1 -d "$build" < "$here/bad_reset.patch"
  rtl="$build/rtl"
fi
mkdir -p "$build"

if [ "$mode" = netlist ]; then
  design="$netlist"
  build="$build/netlist"
  mkdir -p "$build"
  stdcell="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
  echo "fourstate: write the cell wrappers for $netlist"
  python3 "$here/cell_library.py" "$netlist" "$stdcell" "$build/cells.v"
  sources="$build/cells.v $(ls "$stdcell"/asap7sc7p5t_*_RVT_*.v | tr '\n' ' ') $root/tb/cells/ICGx2_ASAP7_75t_L.v"
else
  # Icarus 13 cannot elaborate parts of the RTL (member selects on arrays of packed structs, and two variable
  # indices into a packed 2-D array in a continuous assignment), so the RTL is first elaborated by the
  # synthesis front end and written out as plain Verilog. Only optimizations that keep X behaviour are run,
  # and no undef removal, so every register keeps its X start.
  design="$build/mee_rtl.v"
  echo "fourstate: elaborate $rtl with read_slang"
  script="read_verilog -lib $models $root/tb/cells/ICGx2_ASAP7_75t_L.v"
  script="$script; read_slang --top mee $(ls "$rtl"/*.sv | tr '\n' ' ')"
  script="$script; hierarchy -top mee; proc; bwmuxmap; opt_expr -keepdc; opt_merge; opt_clean"
  script="$script; write_verilog -noattr $design"
  yosys -q -l "$build/yosys.log" -p "$script" > /dev/null || { tail -20 "$build/yosys.log"; exit 1; }
  sources="$root/tb/cells/ICGx2_ASAP7_75t_L.v"
fi

echo "fourstate: build with Icarus"
# shellcheck disable=SC2086
iverilog -g2012 -s fourstate_tb -o "$build/fourstate.vvp" "$here/fourstate_tb.sv" "$design" $models $sources \
  > "$build/icarus.log" 2>&1 || { tail -20 "$build/icarus.log"; exit 1; }

echo "fourstate: run"
vvp -n "$build/fourstate.vvp" | tee "$build/sim.log"

# Pass only on a summary line with no failure
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$build/sim.log" | tail -1 || true)"
if [ -z "$summary" ]; then
  echo "fourstate: FAIL, the testbench printed no summary"
  exit 1
fi
if ! echo "$summary" | grep -qE '^[0-9]+ passed, 0 failed'; then
  echo "fourstate: FAIL ($mode)"
  exit 1
fi
echo "fourstate: PASS ($mode)"
