#!/usr/bin/env bash
# Checks of every landing
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
step_dir=build/ci
step_prefix=ci
source scripts/steps.sh

# start the function checks of the top beside the flow, four cores
(
  signoff run signoff/zfe.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function_zfe \
    >build/ci/function_zfe.run.log 2>&1
  echo $? >build/ci/function_zfe.status
) &
function_job=$!

# partition through global placement with its checks, then the top's netlist
step flow_partition make ci-flow THREADS=8
step synth_top make synth-top

# scan chains of the placed partition, shifted through, and both checks seen to fail on a cut chain
step scan_partition make scan-shift-partition SCAN_STAGE=place
step scan_selftest make scan-selftest SCAN_STAGE=place

# constraints and taps before routing, at both levels
step early_partition signoff run signoff/zfe_partition.toml -j 4 --early build/zfe_partition/place/zfe_partition.odb --out build/ci/early_partition
step early_zfe signoff run signoff/zfe.toml -j 4 --early build/zfe/synth/zfe.synth.v --out build/ci/early_zfe

# the partition tested where it stands, the four-state reset simulation and the test clock controller's bench
step function_partition signoff run signoff/zfe_partition.toml -j 2 --only lock,design,bench --out build/ci/function_partition
step fourstate bash scripts/fourstate.sh
step test_clock bash scripts/test_clock_bench.sh

# the bench's scan exit run, functional traffic into a scan test and back with the assertions on
step scan_exit bash scripts/scan_exit_bench.sh

# the bench's chain check, seen to pass good chains and fail two broken ones
step bench_scan bash scripts/bench_scan_check.sh --out build/ci/bench_scan

# collect the function checks of the top
wait $function_job
echo "ci: function_zfe started with the flow"
step function_zfe bash -c 'cat build/ci/function_zfe.run.log; exit "$(cat build/ci/function_zfe.status 2>/dev/null || echo 1)"'

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
