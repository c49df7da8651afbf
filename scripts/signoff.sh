#!/usr/bin/env bash
# Full build and sign-off of both levels
# With RELEASE=1 (make release) both sign-off runs take the release bars
# (--release: nothing may be open), and the hand-off views are built from the
# signed-off layouts and checked at the end. With RECORD=1 both sign-off runs
# also write their figures to runs/signoff.csv (--record), after a change that
# moves them.

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
layout_threads=${PNR_THREADS:-8}
release=${RELEASE:-0}
signoff_args=()
if [ "$release" = 1 ]; then
  signoff_args+=(--release)
fi
if [ "${RECORD:-0}" = 1 ]; then
  signoff_args+=(--record)
fi
source scripts/steps.sh

# Build the partition to GDS with its views, and sign it off before the top reads it
step "synthesis of both levels" make synth
step "layout of the partition to GDS" make final-port PNR_THREADS="$layout_threads"
step "sign-off: dstt_port" sign_off dstt_port

# Build the top on the routed partition, and sign it off
step "layout of the top to GDS" make final-top PNR_THREADS="$layout_threads"
step "sign-off: dstt_top" sign_off dstt_top

# Prove the routed netlists equal to the RTL
step "equivalence of the routed netlists" make equivalence-final

# Run the project's own checks, then those that read both sign-off reports or both layouts
step "own checks" make checks
step "IR drop of both levels together" make check-ir-sum
step "flat timing across both levels" make flat-timing

# At a release, build the hand-off views from these layouts and time them alone
if [ "$release" = 1 ]; then
  step "hand-off views" make handoff
  step "hand-off views timed alone" make check-handoff
fi

finish_steps
