#!/usr/bin/env bash
# Place and route one image with one seed.
set -euo pipefail

image=$1
seed=$2
mode=${3:-release}
synth=build/synth/$image
out=build/pnr/$image/seed$seed
mkdir -p "$out"

nextpnr-ecp5 --version > "$out/version" 2>&1

extra=()
if [ "$mode" = explore ]; then
  extra+=(--timing-allow-fail)
fi
if [ -f "flow/floorplan_$image.py" ]; then
  extra+=(--pre-place "flow/floorplan_$image.py")
fi

set +e
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$synth/cambric.json" \
  --lpf constraints/cambric.lpf \
  --placer static --seed "$seed" --threads 1 \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/cambric.config" --write "$out/routed.json" \
  "${extra[@]}" > "$out/nextpnr.log" 2>&1
status=$?
set -e
echo "$status" > "$out/exit_status"
grep -E "Max frequency for clock|Max delay|ERROR|Critical path" "$out/nextpnr.log" | tail -40 || true
exit "$status"
