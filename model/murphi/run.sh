#!/bin/bash
# Murphi model checks
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$repo/build/model}
threads=4
limit=300
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool is not installed (apt package rumur, and a C compiler)"
    exit 1
  fi
done

# Generate, compile and run one verifier. Extra arguments set constants (NAME=VALUE).
check() {
  local name=$1 model=$2
  shift 2
  local source="$build/$name.m"
  cp "$here/$model" "$source"
  for setting in "$@"; do
    sed -i "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/" "$source"
  done
  if ! rumur --threads $threads --deadlock-detection off --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1; then
    echo "  $name: rumur failed, see $build/$name.rumur.log"
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1; then
    echo "  $name: cc failed, see $build/$name.cc.log"
    return 2
  fi
  local start=$SECONDS
  timeout $limit "$build/$name" </dev/null >"$build/$name.log" 2>&1
  local status=$?
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "  $name: timed out after $limit s"
    return 2
  fi
  if grep -q "No error found" "$build/$name.log" && [ $status -eq 0 ]; then
    echo "  $name: no error, $states, $((SECONDS - start)) s"
    return 0
  fi
  if grep -q "error(s) found" "$build/$name.log"; then
    echo "  $name: error found, $(grep -m1 -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
    return 1
  fi
  echo "  $name: verifier ended without a result (exit $status), see $build/$name.log"
  return 2
}

failed=0

# Run the models, which must pass
echo "Checking the models"
check protocol protocol.m || failed=1
check counter_pipeline counter_pipeline.m || failed=1
check counter_pipeline_store1 counter_pipeline.m STORE_COUNT=1 || failed=1

# Run the broken variants, which must each report an error
echo "Checking that each rule is needed"
while read -r name model settings; do
  check "$name" "$model" $settings
  status=$?
  if [ $status -eq 0 ]; then
    echo "  $name: FAIL, the broken variant passed"
    failed=1
  elif [ $status -eq 2 ]; then
    failed=1
  fi
done <<'EOF'
retire_on_last_w protocol.m RETIRE_ON_B=false
walker_skips_b protocol.m WALKER_WAITS_B=false
no_hazard protocol.m HAZARD_CHECK=false
node_minor_wraps protocol.m NODE_REMAC=false
writeback_keeps_parent protocol.m WRITEBACK_BUMPS_PARENT=false
reencrypt_ignores_page protocol.m REENCRYPT_WAITS_PAGE=false REQUEST_COUNT=5
store_full_stall counter_pipeline.m STALL_ON_WRITES_IN_FLIGHT=false STORE_COUNT=1
minor_check_unmerged counter_pipeline.m CHECK_MERGED_MINOR=false
drain_under_cycle_1 counter_pipeline.m DRAIN_AFTER_CYCLE_1=false
no_forwarding counter_pipeline.m STORE_FORWARDING=false
write_keeps_clean counter_pipeline.m WRITE_SETS_DIRTY=false
walker_ignores_store counter_pipeline.m WALKER_WAITS_EMPTY_STORE=false
squash_failed_only counter_pipeline.m SQUASH_YOUNGER=false
EOF

if [ $failed -ne 0 ]; then
  echo "FAIL: model checks"
  exit 1
fi
echo "PASS: model checks"
