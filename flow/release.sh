#!/usr/bin/env bash
# Release run after lint, tests and packing (make release): every seed of both images, then every
# check of the routed results, each run even when one before it failed, so that a release run
# always leaves its whole record. The exit status is that of the first check that failed.
#
#   flow/release.sh <make> <python> <committed seed>
set -uo pipefail

make_cmd=${1:?make}
python=${2:?python}
seed=${3:?committed seed}
out=build/release
mkdir -p "$out"
failed=()

step() {
  local name=$1
  shift
  echo "release: $name"
  if "$@"; then
    echo "release: $name passed"
  else
    echo "release: $name FAILED (exit $?)"
    failed+=("$name")
  fi
}

# A seed that misses a clock ends nextpnr with an error, so make goes on (-k) and its status is
# only shown. The release rule allows missed seeds, and the seed summary below judges every seed,
# one that crashed or left no report as not reported.
echo "release: place and route"
"$make_cmd" -k pnr
echo "release: place and route ended with status $?, seeds judged by the seed summary"
step "seed summary" "$python" scripts/pnr_summary.py --committed-seed "$seed" --seeds 4 build/pnr
step "routed crossings" "$python" scripts/crossings.py build/pnr
step "frame strobe delays" "$python" scripts/strobe_delay.py build/pnr
for image in ship upgrade; do
  run=build/pnr/$image/seed$seed
  step "pack $image seed $seed" ecppack --compress "$run/cambric.config" "$out/cambric_$image.bit"
  step "placement picture $image seed $seed" "$python" scripts/placement_png.py "$run/routed.json" \
    "$out/placement_$image.png"
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "release: FAIL, ${#failed[@]} step(s) failed:"
  printf '  %s\n' "${failed[@]}"
  exit 1
fi
echo "release: all steps passed"
