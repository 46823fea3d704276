#!/usr/bin/env bash
# Usage: tests/cases/pnr_hold_demo/run.sh OUT SEED, run from the repository root.
set -euo pipefail

out=$1
seed=${2:-1}
cases=tests/cases/pnr_hold_demo

for top in skew_top clean_top; do
  run=$out/$top/seed$seed
  mkdir -p "$run"

  TMPDIR=/tmp yosys -q -p "read_slang -v $cases/lut4_stub.sv $cases/$top.sv; synth_ecp5 -top $top -json $run/$top.json" \
    > "$run/yosys.log" 2>&1

  set +e
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$run/$top.json" --lpf $cases/demo.lpf \
    --placer static --seed "$seed" --threads 1 \
    --report "$run/report.json" --detailed-timing-report \
    > "$run/nextpnr.log" 2>&1
  echo $? > "$run/exit_status"
  set -e
done
