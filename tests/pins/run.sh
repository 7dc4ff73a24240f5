#!/usr/bin/env bash
# Pin comparison tests
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$root/build/pins"
base="$(realpath "${1:-$root/build/mee/results/asap7/mee/base/3_place.odb}")"
openroad="${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}"
compare="$root/scripts/compare_pins.tcl"
mkdir -p "$build"
cd "$root"

if [ ! -f "$base" ]; then
  echo "pins: $base does not exist" >&2
  exit 1
fi

# Run one comparison that must pass
expect_pass() {
  local label="$1" second="$2" log="$build/$1.log"
  shift 2
  echo "pins: $label, must pass"
  if ! env MEE_BASE_DB="$base" MEE_SHORT_DB="$second" "$@" $openroad "$compare" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "pins: $label failed, see $log" >&2
    exit 1
  fi
  if ! grep -q "compare: PINS PASS" "$log"; then
    echo "pins: $label ended without its verdict, see $log" >&2
    exit 1
  fi
}

# Run one comparison that must fail on a pin difference, not on a crash
expect_fail() {
  local label="$1" second="$2" log="$build/$1.log"
  shift 2
  echo "pins: $label, must fail"
  if env MEE_BASE_DB="$base" MEE_SHORT_DB="$second" "$@" $openroad "$compare" > "$log" 2>&1; then
    echo "pins: $label passed a moved pin, see $log" >&2
    exit 1
  fi
  if ! grep -q "compare: DIFF" "$log" || ! grep -q "PINS FAIL" "$log"; then
    tail -n 20 "$log"
    echo "pins: $label failed without a pin difference, see $log" >&2
    exit 1
  fi
  grep "compare: DIFF" "$log"
}

# Compare the base with itself
expect_pass self "$base"
expect_fail self_west_moved "$base" MEE_MOVE_PIN='noc_araddr[7]'

# Make the shortened test input and compare it
echo "pins: making the shortened test input"
MEE_BASE_DB="$base" MEE_FIXTURE_DB="$build/short_test.odb" $openroad "$root/tests/pins/make_short.tcl" \
  > "$build/fixture.log" 2>&1 || { tail -n 20 "$build/fixture.log"; exit 1; }
expect_pass short "$build/short_test.odb"
expect_fail short_north_moved "$build/short_test.odb" MEE_MOVE_PIN='cfg_araddr[5]'

# Check that a missing database fails
echo "pins: missing database, must fail"
if MEE_BASE_DB="$base" MEE_SHORT_DB="$build/absent.odb" $openroad "$compare" > "$build/absent.log" 2>&1; then
  echo "pins: a missing database passed" >&2
  exit 1
fi

echo "pins: PASS"
