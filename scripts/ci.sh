#!/usr/bin/env bash
# Continuous integration run

set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
source scripts/steps.sh

# Start the mutant checks of both levels beside the rest. The top's draws over both levels'
# RTL and runs longest, so it keeps 6 threads and the partition's takes 4.
declare -A mutant_pid mutant_start

start_mutants() {
  local level=$1 threads=$2
  local log=build/ci_mutants_$level.log
  rm -f "build/ci_mutants_$level.status"
  echo "== step: sign-off mutants: $level (in the background, log $log)"
  mutant_start[$level]=$SECONDS
  (signoff run "signoff/$level.toml" --only mutants -j "$threads" --out "build/signoff/ci_mutants_$level" \
     > "$log" 2>&1
   echo $? > "build/ci_mutants_$level.status") &
  mutant_pid[$level]=$!
}

mkdir -p build
start_mutants dstt_top "${CI_TOP_MUTANT_THREADS:-6}"
start_mutants dstt_port "${CI_PORT_MUTANT_THREADS:-4}"

# Run the bench and the heap unit test in the simulator
step "simulation: bench runs and heap unit test" make test

# Check the front end and the coverage with the sign-off command at both levels
step "sign-off lock, design, bench and coverage: dstt_port" \
  signoff run signoff/dstt_port.toml --only lock,design,bench,coverage -j "$jobs" --out build/signoff/ci_dstt_port
step "sign-off lock, design, bench and coverage: dstt_top" \
  signoff run signoff/dstt_top.toml --only lock,design,bench,coverage -j "$jobs" --out build/signoff/ci_dstt_top

# Build both levels at full size through detailed routing and GDS, the partition
# first, since the top is built on its routed abstract and views
layout_threads=${CI_PNR_THREADS:-8}
step "synthesis of both levels" make synth
step "layout of the partition to GDS" make final-port PNR_THREADS="$layout_threads"
step "layout of the top to GDS" make final-top PNR_THREADS="$layout_threads"

# Hold the placed layouts to the floorplan and scan rules
step "floorplan check: dstt_port" make check-floorplan-port
step "floorplan check: dstt_top" make check-floorplan-top

# Judge the placed constraints and taps with the sign-off command
step "sign-off early: dstt_port" \
  signoff run signoff/dstt_port.toml --early build/pnr/port/results/asap7/dstt_port/base/3_place.def -j "$jobs"
step "sign-off early: dstt_top" \
  signoff run signoff/dstt_top.toml --early build/pnr/top/results/asap7/dstt_top/base/3_place.def -j "$jobs"

# Prove the synthesized and the routed netlists equal to the RTL
step "equivalence of both synthesized netlists" make equivalence
step "equivalence of the routed partition" make prove-final-port
step "equivalence of the routed top" make prove-final-top

# Run the project's own checks, the flow checks of both routed levels among them
step "own checks" make checks

# Collect the mutant checks
for level in dstt_top dstt_port; do
  wait "${mutant_pid[$level]}"
  cat "build/ci_mutants_$level.log"
  if [ "$(cat "build/ci_mutants_$level.status" 2> /dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "== pass: sign-off mutants: $level ($((SECONDS - mutant_start[$level])) s)"
  else
    failed=$((failed + 1))
    failures+=("sign-off mutants: $level")
    echo "== FAIL: sign-off mutants: $level ($((SECONDS - mutant_start[$level])) s)"
  fi
done

finish_steps
