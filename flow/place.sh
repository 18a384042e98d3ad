#!/usr/bin/env bash
set -uo pipefail
json=$1
lpf=$2
out=$3
seed=$4
speed=$5
placer=$6
shift 6

# HeAP gives up on a cell after a fixed number of attempts, which the last
# cells of a full device exceed, so the limit is lifted.
case $placer in
  static) placer_options="--placer static" ;;
  heap)   placer_options="--placer heap --placer-heap-cell-placement-timeout 0" ;;
  *)      echo "place.sh: unknown placer $placer" >&2; exit 2 ;;
esac
for option in "$@"; do
  case $option in
    --timing-allow-fail|--lpf-allow-unconstrained)
      echo "place.sh: $option is not taken" >&2; exit 2 ;;
  esac
done

# The folder appears only when placement has ended, so a run cut short is
# placed again from the start.
rm -rf "$out" "$out.partial"
mkdir -p "$out.partial"
start=$(date +%s)
nextpnr-ecp5 ${NEXTPNR_DEVICE:---85k --package CABGA381} --speed "$speed" \
  --json "$json" --lpf "$lpf" --seed "$seed" $placer_options --no-route \
  --write "$out.partial/placed.json" --placed-svg "$out.partial/placed.svg" \
  -l "$out.partial/place.log" -q "$@"
echo $? > "$out.partial/place.status"
echo $(( $(date +%s) - start )) > "$out.partial/seconds"
mv "$out.partial" "$out"
exit 0
