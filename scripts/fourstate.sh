#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

usage="usage: scripts/fourstate.sh [--out DIR] [--seed N] [--netlist FILE]... [--cells FILE]...
  Without --netlist the RTL listed in designs/zfe.json is simulated. With --netlist the
  netlist files replace the RTL, and --cells adds the ASAP7 cell models (for example
  \$FLOW_HOME/platforms/asap7/verilog/stdcell/*.v)."

cd "$(dirname "$0")/.."
out=build/fourstate
seed=1
netlist=()
cells=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --netlist) netlist+=("$2"); shift 2 ;;
    --cells) cells+=("$2"); shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage" >&2; echo "fourstate: FAIL, unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

# check the tools
for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "fourstate: FAIL, $tool not found"
    exit 1
  fi
done

# list the design, from the design file or the netlist
if [ ${#netlist[@]} -eq 0 ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/zfe.json"))["files"]))')
  design+=(tb/cells/ICGx1_ASAP7_75t_R.sv)
  source="RTL"
else
  design=(rtl/zfe_pkg.sv "${netlist[@]}" "${cells[@]}")
  source="netlist ${netlist[*]}"
fi
design+=(tb/cells/fakeram_256x64.sv tests/fourstate/zfe_fourstate_tb.sv)

# build the bench
echo "fourstate: building on $source"
if ! iverilog -g2012 -o "$out/zfe_fourstate.vvp" -s zfe_fourstate_tb "${design[@]}" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "fourstate: FAIL, build failed"
  exit 1
fi

# run in functional and in test mode
status=0
for mode in functional test_mode; do
  echo "fourstate: $mode run"
  plusargs="+seed=$seed"
  if [ $mode = test_mode ]; then
    plusargs="$plusargs +test_mode"
  fi
  start=$(date +%s)
  timeout 120 vvp -n "$out/zfe_fourstate.vvp" $plusargs 2>&1 | tee "$out/$mode.log"
  rc=${PIPESTATUS[0]}
  echo "fourstate: $mode run took $(( $(date +%s) - start )) s"
  if [ $rc -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$out/$mode.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "fourstate: PASS, no control output unknown after reset"
else
  echo "fourstate: FAIL, see $out/functional.log and $out/test_mode.log"
fi
exit $status
