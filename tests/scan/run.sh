#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/scan"
build="$root/build/scan"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
usage="usage: run.sh NETLIST [--fault] [--full]"
netlist=""
fault=0
full=0

while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    --full) full=1 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *)
      if [ -n "$netlist" ]; then
        echo "$usage" >&2
        exit 2
      fi
      netlist="$1"
      ;;
  esac
  shift
done
if [ -z "$netlist" ]; then
  echo "$usage" >&2
  exit 2
fi
if [ ! -s "$netlist" ]; then
  echo "scan: FAIL, no netlist at $netlist"
  exit 1
fi
netlist="$(realpath "$netlist")"

# Check the tools
for tool in python3 yosys iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan: FAIL, $tool is not installed"
    exit 1
  fi
done
if [ "$fault" = 1 ]; then
  build="$build/fault"
fi
mkdir -p "$build"
macros="$root/tb/macros/fakeram7_64x256.v $root/tb/macros/fakeram7_64x28.v $root/tb/macros/fakeregfile_64x64.v"
gate="$root/tb/cells/ICGx2_ASAP7_75t_L.v"

# Write the cell models from Liberty
# The functions are the same at every corner, so the typical files serve. opt_merge folds the inverters that each
# function repeats, which shortens the simulation without changing the logic.
echo "scan: write the cell models from Liberty"
read_libs=""
for flavour in LVT SLVT RVT; do
  for group in SEQ SIMPLE AO OA INVBUF; do
    lib="$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -1 || true)"
    if [ -z "$lib" ]; then
      echo "scan: FAIL, no $group $flavour Liberty file under $flow_home/platforms/asap7/lib/NLDM"
      exit 1
    fi
    read_libs="$read_libs read_liberty -ignore_miss_func -ignore_miss_dir $lib;"
  done
done
yosys -q -l "$build/cells.log" -p "$read_libs opt_merge; opt_clean -purge; write_verilog -noattr $build/cells.v" \
  > /dev/null || { tail -20 "$build/cells.log"; echo "scan: FAIL, Yosys could not write the cell models"; exit 1; }

# Trace the chains and cut out the logic that shift can reach
# shellcheck disable=SC2086
trace() {
  local design="$1" out="$2"
  python3 "$here/trace_chains.py" "$design" --models "$build/cells.v" $macros "$gate" \
    --table "$out/chains.txt" --order "$out/chain_order.txt" --cone "$out/cone.v" | tee "$out/trace.log"
  return "${PIPESTATUS[0]}"
}
echo "scan: trace the chains in $netlist"
if ! trace "$netlist" "$build"; then
  echo "scan: FAIL, the chains in $netlist are broken"
  exit 1
fi
table="$build/chains.txt"
design="$netlist"
work="$build"
trace_result=PASS

# Break one chain in a copy
if [ "$fault" = 1 ]; then
  work="$build/broken"
  rm -rf "$work"
  mkdir -p "$work"
  python3 "$here/break_chain.py" "$netlist" "$build/chain_order.txt" "$work/netlist.v" 5 \
    || { echo "scan: FAIL, could not break a chain"; exit 1; }
  design="$work/netlist.v"
  echo "scan: trace the chains in the broken copy"
  if trace "$design" "$work"; then
    echo "scan: the trace passed the broken copy"
  else
    trace_result=FAIL
  fi
fi

# Build with Icarus
# The shift cone is the default. It holds every scan flop, clock gate and the buffers on the clock, scan enable and
# chain paths. Flop data inputs are unknown in it and gate enables low, so a scan_out can only match if its chain
# shifts by scan_en alone. --full simulates the whole netlist with the macro models.
if [ "$full" = 1 ]; then
  sources="$design $macros"
  empty="$work/empty_cells.v"
  { grep -oE '^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*;' "$design" || true; } | awk '{print $1}' | sort -u \
    | awk '{print "module " $1 ";\nendmodule"}' > "$empty"
  sources="$sources $empty"
  limit="${SCAN_TIMEOUT:-3600}"
else
  sources="$work/cone.v"
  limit="${SCAN_TIMEOUT:-900}"
fi
echo "scan: build with Icarus"
# shellcheck disable=SC2086
iverilog -g2012 -s scan_tb -o "$work/scan.vvp" "$here/scan_tb.sv" $sources "$build/cells.v" "$gate" \
  > "$work/icarus.log" 2>&1 || { tail -20 "$work/icarus.log"; echo "scan: FAIL, Icarus could not build"; exit 1; }

# Shift the pattern through every chain
echo "scan: simulate, time limit $limit s"
set +e
timeout "$limit" vvp -n "$work/scan.vvp" +chains="$table" +seed="${SCAN_SEED:-1}" | tee "$work/sim.log"
status="${PIPESTATUS[0]}"
set -e
sim_result=PASS
if [ "$status" = 124 ]; then
  echo "scan: FAIL, the simulation ran past $limit s"
  sim_result=FAIL
elif [ "$status" != 0 ]; then
  echo "scan: FAIL, vvp exited with status $status"
  sim_result=FAIL
fi

# Pass only on 16 passing chains and a clean summary
chains="$(grep -cE '^scan: chain [0-9]+ length .* PASS$' "$work/sim.log" || true)"
if ! grep -qE '^scan: 16 chains passed, 0 failed$' "$work/sim.log" || [ "$chains" != 16 ]; then
  sim_result=FAIL
fi
echo "scan: trace $trace_result, simulation $sim_result, $SECONDS s"
if [ "$trace_result" != PASS ] || [ "$sim_result" != PASS ]; then
  echo "scan: FAIL"
  exit 1
fi
echo "scan: PASS"
