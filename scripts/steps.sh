# Steps of a check script, sourced with step_dir and step_prefix set
passed=0
failed=0
failures=""

# run one step with its log and count its verdict
step() {
  local name=$1
  shift
  echo "$step_prefix: $name started $(date +%T)"
  "$@" >"$step_dir/$name.log" 2>&1
  local status=$?
  tail -n 4 "$step_dir/$name.log" | sed "s/^/$step_prefix: $name: /"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "$step_prefix: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "$step_prefix: $name FAILED (exit $status, log $step_dir/$name.log)"
  fi
}

# run a function of steps in the background; its steps are counted when the
# lanes are joined
lanes=""
in_background() {
  local name=$1
  rm -f "$step_dir/$name.counts"
  (
    passed=0
    failed=0
    failures=""
    "$name"
    echo "$passed $failed$failures" >"$step_dir/$name.counts"
  ) &
  lanes="$lanes $name"
}

# wait for the background lanes and add their counts; a lane that wrote none
# counts as a failed step
join_background() {
  wait
  local name lane_passed lane_failed lane_failures
  for name in $lanes; do
    if [ -f "$step_dir/$name.counts" ]; then
      read -r lane_passed lane_failed lane_failures <"$step_dir/$name.counts"
      passed=$((passed + lane_passed))
      failed=$((failed + lane_failed))
      failures="$failures${lane_failures:+ $lane_failures}"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      echo "$step_prefix: $name wrote no counts"
    fi
  done
  lanes=""
}
