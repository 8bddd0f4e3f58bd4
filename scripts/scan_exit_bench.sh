#!/usr/bin/env bash
# Scan exit run of the top-level bench
set -uo pipefail

usage="usage: scripts/scan_exit_bench.sh [--rtl DIR] [--out DIR] [--time-limit SECONDS]
  DIR replaces rtl/ in the file list of designs/zfe.json (default \$ZFE_RTL, else rtl)."

cd "$(dirname "$0")/.."
rtl=${ZFE_RTL:-rtl}
out=build/bench/scan_exit
time_limit=120
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=${2%/}; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage" >&2; echo "scan_exit: FAIL, unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "scan_exit: FAIL, $*"
  exit 1
}

# check the tools
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# list the design from the design file, with the chosen RTL folder
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/zfe.json"))["files"]))')
[ ${#design[@]} -gt 0 ] || fail "no files in designs/zfe.json"
for i in "${!design[@]}"; do
  design[$i]=$rtl/${design[$i]#rtl/}
  [ -f "${design[$i]}" ] || fail "${design[$i]} not found"
done
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("designs/zfe.json"))["bench"]["files"]))')
[ -f tests/cases/scan_exit/program.hex ] || fail "tests/cases/scan_exit/program.hex not found"
echo "scan_exit: design from $rtl, ${#design[@]} files"

# Take the kit's SRAM model with its write corrected, as the sign-off bench does,
# because the kit's file ORs a written word into the old one.
sram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$sram" ] || fail "$sram not found"
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$sram" > "$out/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= (wd_in);' "$out/fakeram_256x64.v" || fail "the write of $sram was not corrected"

# build the bench with the assertions on
echo "scan_exit: building zfe_tb in $out"
build_start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module zfe_tb -Mdir "$out/obj" -o sim \
    "${design[@]}" tb/cells/ICGx1_ASAP7_75t_R.sv "$out/fakeram_256x64.v" "${bench[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "the bench did not build, log $out/build.log"
fi
echo "scan_exit: build took $(( $(date +%s) - build_start )) s"

# run the case
log=$out/run.log
rm -f "$log"
echo "scan_exit: running +test=scan_exit, time limit $time_limit s"
run_start=$(date +%s.%N)
timeout "$time_limit" "$out/obj/sim" +verilator+seed+1 +verilator+rand+reset+2 +test=scan_exit +period_ns=0.833 2>&1 \
  | tee "$log"
status=${PIPESTATUS[0]}
wall=$(awk -v start="$run_start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
echo "scan_exit: run took $wall s, exit code $status"

# judge the log
[ "$status" -ne 124 ] || fail "time-out after $time_limit s, log $log"
[ -s "$log" ] || fail "no log in $log"
if grep -qE 'Assertion failed|\$error|%Error|%Fatal' "$log"; then
  grep -E 'Assertion failed|\$error|%Error|%Fatal' "$log" | head -n 5 | sed 's/^/scan_exit: /'
  fail "an assertion or error stopped the run, log $log"
fi
if grep -q 'BENCH FAIL' "$log"; then
  grep 'BENCH FAIL' "$log" | sed 's/^/scan_exit: /'
  fail "the bench failed, log $log"
fi
[ "$status" -eq 0 ] || fail "the simulation exited with code $status, log $log"
last=$(grep -vE '^- |^FIGURE |^[[:space:]]*$' "$log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "the last line is '$last', not BENCH PASS, log $log"
cycles=$(grep -oE 'detections in [0-9]+ cycles' "$log" | tail -n 1 | grep -oE '[0-9]+ cycles')
echo "scan_exit: PASS, $cycles, $wall s"
