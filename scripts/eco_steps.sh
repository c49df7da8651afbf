# Steps of the partition's functional ECO on release 1.1's rebuilt layouts,
# sourced by signoff.sh and release_eco.sh, which give step and sign_off

eco_steps() {
  # Hold the rebuilt layouts to release 1.1, then run the ECO and prove it
  step "routed DEFs against release 1.1" make check-base-eco
  step "patched bench" make test-bench-eco
  step "ECO of the partition and the merged top" make eco-merge-top PNR_THREADS="$layout_threads"
  step "equivalence of the ECO partition" make prove-eco-port

  # Sign off both ECO configurations, the partition first, since the top reads its run
  step "sign-off: dstt_port_eco" sign_off dstt_port_eco
  step "sign-off: dstt_top_eco" sign_off dstt_top_eco

  # Run the project's own checks on the ECO layouts and flat timing on the ECO partition
  step "own checks on the ECO layouts" make checks-eco
  step "IR drop of both ECO levels together" make check-ir-sum-eco
  step "flat timing on the ECO partition" make flat-timing-eco
  step "budget shares of the top on the ECO partition" make budget-shares-eco
}
