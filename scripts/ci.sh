#!/usr/bin/env bash
# Continuous integration run

set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== step: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== pass: $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== FAIL: $name ($((SECONDS - start)) s)"
  fi
}

# Run the bench and the heap unit test in the simulator
step "simulation: bench runs and heap unit test" make test

# Check the front end with the sign-off command at both levels
step "sign-off lock, design and bench: dstt_port" \
  signoff run signoff/dstt_port.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_dstt_port
step "sign-off lock, design and bench: dstt_top" \
  signoff run signoff/dstt_top.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_dstt_top

# Build both levels at full size as far as the flow goes
step "synthesis of both levels" make synth
step "layout of the partition" make place-port
step "partition views for the top" make views-port
step "layout of the top" make place-top

# Hold the layouts to the floorplan, scan and flow rules
step "floorplan check: dstt_port" make check-floorplan-port
step "floorplan check: dstt_top" make check-floorplan-top
step "flow check: dstt_port" make check-flow-port
step "flow check: dstt_top" make check-flow-top

# Judge the placed constraints and taps with the sign-off command
step "sign-off early: dstt_port" \
  signoff run signoff/dstt_port.toml --early build/pnr/port/results/asap7/dstt_port/base/3_place.def -j "$jobs"
step "sign-off early: dstt_top" \
  signoff run signoff/dstt_top.toml --early build/pnr/top/results/asap7/dstt_top/base/3_place.def -j "$jobs"

# Prove the last netlists equal to the RTL
step "equivalence of both levels" make eqcheck

# Run the project's own checks that need no sign-off report
step "own checks" make checks

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
