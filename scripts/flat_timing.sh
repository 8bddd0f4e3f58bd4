#!/usr/bin/env bash
# Flat timing of the block

set -euo pipefail
cd "$(dirname "$0")/.."

# Inputs
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/zfe/final/zfe.v}
export FLAT_PARTITION_NETLIST=${FLAT_PARTITION_NETLIST:-build/zfe_partition/final/zfe_partition.v}
FLAT_TOP_SPEF_SLOW=${FLAT_TOP_SPEF_SLOW:-build/zfe/final/zfe_slow.spef}
FLAT_TOP_SPEF_FAST=${FLAT_TOP_SPEF_FAST:-build/zfe/final/zfe_fast.spef}
FLAT_PARTITION_SPEF_SLOW=${FLAT_PARTITION_SPEF_SLOW:-build/zfe_partition/final/zfe_partition_slow.spef}
FLAT_PARTITION_SPEF_FAST=${FLAT_PARTITION_SPEF_FAST:-build/zfe_partition/final/zfe_partition_fast.spef}
export FLAT_CLOCKS=${FLAT_CLOCKS:-propagated}
export FLAT_THREADS=${FLAT_THREADS:-4}
export FLAT_OUT=${FLAT_OUT:-build/flat}
FLAT_MODES=${FLAT_MODES:-func shift capture}
FLAT_CORNERS=${FLAT_CORNERS:-slow fast}
STA=${STA:-sta}

# Apply a bad-input case, which must make the check fail
case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=$2
  case_name=$(basename "$case_file" .sh)
  FLAT_OUT=$FLAT_OUT/cases/$case_name
  case_dir=$FLAT_OUT/inputs
  rm -rf "$FLAT_OUT"
  mkdir -p "$case_dir"
  expect=""
  # shellcheck source=/dev/null
  source "$case_file"
  echo "flat: case $case_name, expecting a failure that matches '$expect'"
fi

mkdir -p "$FLAT_OUT/logs"
summary=$FLAT_OUT/summary.tsv
printf 'scope\tmode\tcorner\tverdict\tsetup_ps\thold_ps\tcrossing_setup_ps\tcrossing_hold_ps\tinside_hold_ps\tpartition_hold_ps\tseconds\treasons\n' > "$summary"

# Run one session: scope, mode, corner
run_session() {
  local scope=$1 mode=$2 corner=$3 name start status
  name=${mode}_$corner
  [ "$scope" = partition ] && name=partition_$name
  rm -f "$FLAT_OUT/$name.result"
  echo "flat: $scope $mode $corner started $(date +%T)"
  start=$(date +%s)
  status=0
  FLAT_SCOPE=$scope FLAT_MODE=$mode FLAT_CORNER=$corner \
    "$STA" -no_init -exit scripts/flat_timing.tcl > "$FLAT_OUT/logs/$name.log" 2>&1 || status=$?
  if [ -s "$FLAT_OUT/$name.result" ]; then
    printf '%s\t%s\n' "$scope" "$(cat "$FLAT_OUT/$name.result")" >> "$summary"
  else
    found=$(grep -o 'FAIL: .*' "$FLAT_OUT/logs/$name.log" | sed 's/^FAIL: //' | paste -sd ';' | sed 's/;/; /g' || true)
    printf '%s\t%s\t%s\tFAIL\t\t\t\t\t\t\t%s\t%ssession ended without a verdict (exit %s), see %s\n' \
      "$scope" "$mode" "$corner" "$(( $(date +%s) - start ))" "${found:+$found; }" "$status" "$FLAT_OUT/logs/$name.log" >> "$summary"
    tail -n 20 "$FLAT_OUT/logs/$name.log"
  fi
  echo "flat: $scope $mode $corner $(tail -n 1 "$summary" | cut -f4) in $(( $(date +%s) - start )) s"
}

# Time each corner, one corner loaded a session
for corner in $FLAT_CORNERS; do
  upper=${corner^^}
  top_spef=FLAT_TOP_SPEF_$upper
  partition_spef=FLAT_PARTITION_SPEF_$upper
  export FLAT_TOP_SPEF=${!top_spef}
  export FLAT_PARTITION_SPEF=${!partition_spef}
  corner_start=$(date +%s)
  for mode in $FLAT_MODES; do
    export FLAT_PARTITION_FIGURE=$FLAT_OUT/partition_${mode}_$corner.hold
    run_session partition "$mode" "$corner"
    run_session block "$mode" "$corner"
  done
  echo "flat: $corner corner took $(( $(date +%s) - corner_start )) s"
done

echo "flat: summary in $summary"
column -t -s $'\t' "$summary" | cut -c1-220
failed=$(tail -n +2 "$summary" | awk -F'\t' '$4 != "PASS"' | wc -l)

# Judge a case by its expected failure
if [ -n "$case_file" ]; then
  if [ "$failed" -eq 0 ]; then
    echo "flat: case $case_name FAILED: the check passed on a bad input"
    exit 1
  fi
  reason=$(cut -f12 "$summary" | grep -E -o "$expect" || true)
  if [ -n "$reason" ]; then
    echo "flat: case $case_name fails as it must (${reason%%$'\n'*})"
    exit 0
  fi
  echo "flat: case $case_name FAILED: the check failed for another reason"
  exit 1
fi

if [ "$failed" -ne 0 ]; then
  echo "flat: FAIL, $failed of $(( $(wc -l < "$summary") - 1 )) sessions"
  exit 1
fi
echo "flat: PASS"
