#!/usr/bin/env bash
# Both levels from the sources to GDS, sign-off at both and the project's own checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
threads=${THREADS:-8}
# cores of the sign-off runs beside a layout or the flat sessions
side_threads=${SIDE_THREADS:-6}
step_dir=build/release
step_prefix=signoff
source scripts/steps.sh

# verdict line of a sign-off run, which passes as OPEN only with every miss pending
verdict() {
  grep -E "^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)" "$1" | tail -n 1
}

# partition: layout and views; its sign-off and the shift workload's drop run
# beside the top's layout, which needs only the partition's views
step partition_layout make final-partition abstract-partition THREADS=$threads
partition_signoffs() {
  step partition_signoff signoff run signoff/zfe_partition.toml -j $side_threads
  step partition_shift_ir signoff run signoff/zfe_partition.toml -j $side_threads -D workload=test=shift -D power_mode=shift \
    --only power,ir --out build/signoff/zfe_partition_shift
}
in_background partition_signoffs

# top: layout and bump feed points
step top_layout make final-top THREADS=$threads
step top_bumps make check-bumps
join_background

# the top's sign-off and the shift workload's drop, and beside them the
# project's own checks of what the sign-off does not measure
top_checks() {
  step chain_maps make chain-maps
  step scan_shift make scan-shift-partition scan-shift-top
  step flat_timing make flat-timing
}
in_background top_checks
step top_signoff signoff run signoff/zfe.toml -j $threads
step top_shift_ir signoff run signoff/zfe.toml -j $threads -D workload=test=shift -D power_mode=shift \
  --only power,ir --out build/signoff/zfe_shift
join_background

# the targets read both levels' drop
step targets make targets
step fourstate bash scripts/fourstate.sh

for log in build/release/partition_signoff.log build/release/top_signoff.log; do
  echo "signoff: $(basename "$log" .log): $(verdict "$log")"
done
echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
