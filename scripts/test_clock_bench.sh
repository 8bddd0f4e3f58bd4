#!/usr/bin/env bash
# Test clock controller bench
set -eu
cd "$(dirname "$0")/.."
out=build/bench/test_clock
mkdir -p "$out"

# build the controller's bench
echo "test_clock: building in $out"
verilator --binary --timing --timescale 1ns/1ps --x-initial unique --top-module zfe_test_clock_tb \
  -Mdir "$out" -o sim rtl/zfe_test_clock.sv rtl/zfe_clock_gate.sv \
  tb/cells/ICGx1_ASAP7_75t_R.sv tb/zfe_test_clock_tb.sv >"$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "test_clock: FAIL, the bench did not build"
  exit 1
}

# run three seeds
for seed in 1 2 3; do
  "$out/sim" +verilator+rand+reset+2 +seed=$seed >"$out/seed_$seed.log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$out/seed_$seed.log"; then
    tail -n 5 "$out/seed_$seed.log"
    echo "test_clock: FAIL at seed $seed"
    exit 1
  fi
  echo "test_clock: seed $seed passed"
done
echo "test_clock: PASS, 3 seeds"
