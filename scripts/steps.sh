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
