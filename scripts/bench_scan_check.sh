#!/usr/bin/env bash
# Bench chain check against stand-ins
set -uo pipefail

usage="usage: scripts/bench_scan_check.sh [--out DIR]"

cd "$(dirname "$0")/.."
out=build/bench_scan_check
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage" >&2; echo "bench_scan_check: FAIL, unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

# check the tools
if ! command -v verilator > /dev/null; then
  echo "bench_scan_check: FAIL, verilator not found"
  exit 1
fi

# build the bench on one stand-in and run the shift case from a random start
run_stub() {
  local name=$1 fault=$2
  local dir=$out/$name
  echo "bench_scan_check: building the bench on the $name stand-in"
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      --top-module zfe_tb -DSCAN_STUB_FAULT=$fault -Mdir "$dir" -o sim \
      rtl/zfe_pkg.sv tests/scan_stub/zfe_scan_stub.sv tb/zfe_tb.sv > "$dir.build.log" 2>&1; then
    tail -n 20 "$dir.build.log"
    echo "bench_scan_check: FAIL, the bench did not build on the $name stand-in"
    exit 1
  fi
  echo "bench_scan_check: running +test=shift on the $name stand-in"
  timeout 300 "$dir/sim" +verilator+rand+reset+2 +verilator+seed+7 +test=shift +period_ns=0.833 > "$dir.log" 2>&1
  grep -E "follows no chain|scan_out bits|BENCH" "$dir.log" | sed "s/^/bench_scan_check: $name: /"
}

# judge a run that must pass
expect_pass() {
  local name=$1
  if grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    echo "bench_scan_check: $name stand-in passed, as it must"
  else
    echo "bench_scan_check: $name stand-in did not pass"
    status=1
  fi
}

# judge a run that must fail on the chain check of one port
expect_fail() {
  local name=$1 port=$2
  if grep -q "BENCH FAIL: scan_out\[$port\] toggles" "$out/$name.log" && ! grep -q '^BENCH PASS' "$out/$name.log"; then
    echo "bench_scan_check: $name stand-in failed on scan_out[$port], as it must"
  else
    echo "bench_scan_check: $name stand-in was not caught on scan_out[$port]"
    status=1
  fi
}

status=0

# pass good chains, chains across groups and ports held at 0
run_stub good 0
expect_pass good

# catch a chain that loses its last flop within the compare window
run_stub lost_flop 1
expect_fail lost_flop 56

# catch a chain fed from the next port's scan_in
run_stub crossed_input 2
expect_fail crossed_input 63

if [ $status -eq 0 ]; then
  echo "bench_scan_check: PASS, the good stand-in passes and both faults are caught"
else
  echo "bench_scan_check: FAIL, see the logs in $out"
fi
exit $status
