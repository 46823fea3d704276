#!/usr/bin/env bash
# Place and route one image with one seed.
#
# A seed that has not finished within its image's limit is ended, and its folder says so in
# timed_out, so a release run finishes unattended. The limit covers both placements and the
# routing. Each is two and a half times the slowest seed of its image, rounded up to the hour, so
# that a machine twice as slow still finishes every seed: on the netlists of release run 22,
# with six runs on the machine, shipping seeds took 1,710 to 2,153 s and upgrade seeds 3,530 to
# 5,227 s (runs/52-routing-time). Both images run side by side in a release, so the upgrade's
# limit bounds the run. With the flip-flop mapping of flow/synth.tcl the whole seeds took 1,843 to
# 2,274 s (shipping) and 4,028 to 5,998 s (upgrade) in the release runs of bd1b4f0 and ca87c5c,
# the latter on a machine with 12 to 16 processes on 15 cores (runs/61-release-1.1-bd1b4f0,
# runs/62-release-1.1-ca87c5c). Both are within half of these limits, which are therefore kept;
# the seed summary prints each seed's router iterations beside its seconds, so that a slower
# machine is told apart from a harder netlist.
set -euo pipefail

PNR_LIMIT_ship=${PNR_LIMIT_ship:-2h}
PNR_LIMIT_upgrade=${PNR_LIMIT_upgrade:-4h}

image=$1
seed=$2
mode=${3:-release}
synth=build/synth/$image
out=build/pnr/$image/seed$seed
limit_var=PNR_LIMIT_$image
limit=${!limit_var:?no time limit for image $image}
case $limit in
  *h) limit_seconds=$(( ${limit%h} * 3600 )) ;;
  *m) limit_seconds=$(( ${limit%m} * 60 )) ;;
  *) limit_seconds=${limit%s} ;;
esac
rm -rf "$out"
mkdir -p "$out"

nextpnr-ecp5 --version > "$out/version" 2>&1

extra=()
if [ "$mode" = explore ]; then
  extra+=(--timing-allow-fail)
fi

ended() {
  echo "$limit" > "$out/timed_out"
  echo "pnr: $image seed $seed ended by the flow after $limit, not routed"
}

# FIRST PLACEMENT
# Only its multiplier and block RAM sites are used: flow/floorplan.py reads them from first.json
# and fixes every such block near its logic before the second placement. Its timing is no result,
# hence the allow-fail option here.
started=$(date +%s)
set +e
FLOORPLAN_IMAGE=$image timeout --signal=TERM --kill-after=60 "$limit_seconds" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$synth/cambric.json" \
  --lpf constraints/cambric.lpf \
  --placer static --seed "$seed" --threads 1 \
  --pre-place flow/floorplan.py --no-route --timing-allow-fail \
  --write "$out/first.json" > "$out/first.log" 2>&1
status=$?
set -e
first_seconds=$(( $(date +%s) - started ))
if [ "$status" != 0 ]; then
  echo "$status" > "$out/exit_status"
  if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    ended
  fi
  echo "pnr: $image seed $seed first placement failed (exit $status), see $out/first.log"
  exit "$status"
fi

# PLACE AND ROUTE
set +e
FLOORPLAN_IMAGE=$image FLOORPLAN_FIRST_PLACEMENT=$out/first.json \
  timeout --signal=TERM --kill-after=60 "$(( limit_seconds - first_seconds ))" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$synth/cambric.json" \
  --lpf constraints/cambric.lpf \
  --placer static --seed "$seed" --threads 1 \
  --pre-place flow/floorplan.py \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/cambric.config" --write "$out/routed.json" \
  "${extra[@]}" > "$out/nextpnr.log" 2>&1
status=$?
set -e
echo "$status" > "$out/exit_status"
echo "first placement $first_seconds s, seed $(( $(date +%s) - started )) s of $limit_seconds s" > "$out/seconds"
rm -f "$out/first.json"
if [ "$status" = 124 ] || [ "$status" = 137 ]; then
  ended
fi
grep -E "Max frequency for clock|Max delay|ERROR|Critical path" "$out/nextpnr.log" | tail -40 || true
exit "$status"
