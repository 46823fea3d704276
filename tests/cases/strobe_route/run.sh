#!/usr/bin/env bash
# Usage: tests/cases/strobe_route/run.sh OUT SEED, run from the repository root.
set -euo pipefail

out=$1/seed${2:-1}
seed=${2:-1}
cases=tests/cases/strobe_route
mkdir -p "$out"

primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/yosys.log" -p "read_slang -v $primitives -v flow/ecp5_io_bb.v --top strobe_route_top \
  rtl/reset_sync.sv rtl/sync_bit.sv rtl/clock_gen.sv rtl/link_clocking.sv rtl/link_phase.sv rtl/strobe_input.sv \
  $cases/strobe_route_top.sv; synth_ecp5 -top strobe_route_top -json $out/strobe_route.json"

set +e
FLOORPLAN_IMAGE=ship nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$out/strobe_route.json" --lpf $cases/strobe_route.lpf \
  --placer static --seed "$seed" --threads 1 \
  --pre-place flow/floorplan.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" > "$out/nextpnr.log" 2>&1
status=$?
set -e
echo "$status" > "$out/exit_status"
grep -E "Max frequency for clock|Max delay|ERROR|IOLOGIC component" "$out/nextpnr.log" || true
[ "$status" = 0 ] || exit "$status"
python3 $cases/hops.py "$out/report.json"
