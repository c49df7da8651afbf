#!/usr/bin/env bash
# Release 1.2: release 1.1's layouts rebuilt, then the partition's ECO
# Both ECO configurations are signed off under the release bars, and the
# release 1.2 hand-off is built from their layouts and checked at the end.

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
layout_threads=${PNR_THREADS:-8}
signoff_args=(--release)
source scripts/steps.sh
source scripts/eco_steps.sh

# Rebuild release 1.1's routed layouts with the unchanged scripts
step "synthesis of both levels" make synth
step "layout of the partition to GDS" make final-port PNR_THREADS="$layout_threads"
step "layout of the top to GDS" make final-top PNR_THREADS="$layout_threads"

# Run the ECO on them, sign it off and check it
eco_steps

# Build the release 1.2 hand-off and time it alone
step "release 1.2 hand-off" make handoff-eco
step "release 1.2 hand-off timed alone" make check-handoff-eco

finish_steps
