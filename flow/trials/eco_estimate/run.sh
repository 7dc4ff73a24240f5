#!/bin/bash
# ECO steps on a global-routed database with placement estimates
#
# Usage: run.sh GRT_DB WORK_HOME [NUM_CORES]. Runs flow/eco.tcl's extract session with MEE_ECO_TRIAL_ESTIMATE and
# then every step of MEE_ECO_STEPS (flow/eco.mk), each in its own session at its own corner, on a copy of GRT_DB
# under WORK_HOME. The apply session and the ECO route are not run, since the database holds no detailed routes.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
grt_db=$1
work_home=$2
cores=${3:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
variant=eco_trial
results=$work_home/results/asap7/mee/$variant

# Copy the database in as the route stage's last result
mkdir -p "$results"
cp "$grt_db" "$results/5_3_fillcell.odb"
# Take the ECO's settings from flow/eco.mk, as the Makefile's eco stage exports them
eco_setting() {
  make --no-print-directory -s -C "$root" -f - print <<MAKE
include flow/eco.mk
print: ; @echo \$($1)
MAKE
}
for name in $(sed -n 's/^export \([A-Z_]*\) .*/\1/p' "$root/flow/eco.mk"); do
  export "$name=$(eco_setting $name)"
done
steps=$MEE_ECO_STEPS
orfs() {
  make --no-print-directory -j1 -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work_home" \
    FLOW_VARIANT=$variant NUM_CORES="$cores" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" "$@"
}

# Estimate the parasitics once, then run each step
echo "eco_estimate: extract"
MEE_ECO_TRIAL_ESTIMATE=1 MEE_ECO_STEP=extract orfs run RUN_SCRIPT="$root/flow/eco.tcl" CORNERS=slow \
  RUN_LOG_NAME_STEM=5_4_extract
for step in $steps; do
  set -- $(echo "$step" | tr : ' ')
  echo "eco_estimate: step $1 at $2"
  MEE_ECO_STEP=$1 orfs run RUN_SCRIPT="$root/flow/eco.tcl" CORNERS=$2 RUN_LOG_NAME_STEM=5_4_$1
done
echo "eco_estimate: every step ran; figures in $work_home/logs/asap7/mee/$variant"
grep -h "^eco: .*: setup" "$work_home/logs/asap7/mee/$variant"/5_4_*.log
