#!/usr/bin/env bash
# Both levels from the sources to GDS, sign-off at both and the project's own checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
threads=${THREADS:-8}
step_dir=build/release
step_prefix=signoff
source scripts/steps.sh

# verdict line of a sign-off run, which passes as OPEN only with every miss pending
verdict() {
  grep -E "^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)" "$1" | tail -n 1
}

# partition: layout, views, sign-off and the shift workload's drop
step partition_layout make final-partition abstract-partition THREADS=$threads
step partition_signoff signoff run signoff/zfe_partition.toml -j $threads
step partition_shift_ir signoff run signoff/zfe_partition.toml -j $threads -D workload=test=shift -D power_mode=shift \
  --only power,ir --out build/signoff/zfe_partition_shift

# top: layout, bump feed points, sign-off and the shift workload's drop
step top_layout make final-top THREADS=$threads
step top_bumps make check-bumps
step top_signoff signoff run signoff/zfe.toml -j $threads
step top_shift_ir signoff run signoff/zfe.toml -j $threads -D workload=test=shift -D power_mode=shift \
  --only power,ir --out build/signoff/zfe_shift

# the project's own checks of what the sign-off does not measure
step chain_maps make chain-maps
step scan_shift make scan-shift-partition scan-shift-top
step flat_timing make flat-timing
step targets make targets
step fourstate bash scripts/fourstate.sh

for log in build/release/partition_signoff.log build/release/top_signoff.log; do
  echo "signoff: $(basename "$log" .log): $(verdict "$log")"
done
echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
