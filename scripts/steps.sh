# Step counting for the build scripts, sourced by ci.sh, signoff.sh and release_eco.sh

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

# Run the sign-off command on a level with the caller's jobs and arguments, and pass
# only on its full verdict. OPEN (every fault on the pending list) and PARTIAL exit 0
# but are not signed off.
sign_off() {
  local design=$1
  local log=build/signoff/$design.log
  mkdir -p build/signoff
  echo "signoff run signoff/$design.toml -j $jobs ${signoff_args[*]}"
  signoff run "signoff/$design.toml" -j "$jobs" "${signoff_args[@]}" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF PASS"
}

# List the failed steps and give the verdict as the exit status
finish_steps() {
  echo
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
}
