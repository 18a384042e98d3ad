#!/usr/bin/env bash
set -uo pipefail
json=$1
lpf=$2
out=$3
seed=$4
speed=$5
placer=$6
router=$7
shift 7

# HeAP gives up on a cell after a fixed number of attempts, which the last
# cells of a full device exceed, so the limit is lifted.
case $placer in
  static) placer_options="--placer static" ;;
  heap)   placer_options="--placer heap --placer-heap-cell-placement-timeout 0" ;;
  *)      echo "pnr.sh: unknown placer $placer" >&2; exit 2 ;;
esac
case $router in
  router1|router2) ;;
  *) echo "pnr.sh: unknown router $router" >&2; exit 2 ;;
esac

# Without --timing-allow-fail nextpnr 0.11.1 still writes the report, the
# routed netlist and the configuration when a clock or hold check fails, and
# exits 1, so neither that option nor an unconstrained pin is ever needed.
for option in "$@"; do
  case $option in
    --timing-allow-fail|--lpf-allow-unconstrained)
      echo "pnr.sh: $option is not taken" >&2; exit 2 ;;
  esac
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" \
  --json "$json" --lpf "$lpf" --seed "$seed" \
  $placer_options --router "$router" \
  --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" \
  --textcfg "$out/darter.config" --placed-svg "$out/placed.svg" --write "$out/routed.json" \
  -l "$out/pnr.log" -q "$@"
echo $? > "$out/nextpnr.status"
echo $(( $(date +%s) - start )) > "$out/seconds"

if [ -s "$out/darter.config" ]; then
  ecppack --compress "$out/darter.config" "$out/darter.bit"
  echo $? > "$out/ecppack.status"
fi
exit 0
