# Step counting for the build scripts, sourced by ci.sh and signoff.sh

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

# List the failed steps and give the verdict as the exit status
finish_steps() {
  echo
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
}
