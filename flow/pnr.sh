#!/usr/bin/env bash
set -uo pipefail
place=$1
out=$2
seed=$3
speed=$4
router=$5
shift 5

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
cp "$place/place.log" "$place/placed.svg" "$out/" 2>/dev/null
place_seconds=$(cat "$place/seconds" 2>/dev/null || echo 0)

# A failed placement is reported as the run's own outcome.
place_status=$(cat "$place/place.status" 2>/dev/null || echo 1)
if [ "$place_status" != 0 ] || [ ! -s "$place/placed.json" ]; then
  cp "$place/place.log" "$out/pnr.log" 2>/dev/null || echo "no placement in $place" > "$out/pnr.log"
  [ "$place_status" != 0 ] || place_status=1
  echo "$place_status" > "$out/nextpnr.status"
  echo "$place_seconds" > "$out/seconds"
  exit 0
fi

# The placed netlist no longer has the LPF's clock nets or the derived PLL
# and edge clock constraints, so they are set again from the placement log.
if ! python3 "$(dirname "$0")/route_clocks.py" "$place/place.log" > "$out/clocks.py"; then
  echo "pnr.sh: no clock constraints from $place/place.log" > "$out/pnr.log"
  echo 3 > "$out/nextpnr.status"
  echo "$place_seconds" > "$out/seconds"
  exit 0
fi

start=$(date +%s)
nextpnr-ecp5 ${NEXTPNR_DEVICE:---85k --package CABGA381} --speed "$speed" \
  --json "$place/placed.json" --no-pack --no-place --seed "$seed" --router "$router" \
  --pre-route "$out/clocks.py" \
  --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" \
  --textcfg "$out/darter.config" --write "$out/routed.json" \
  -l "$out/pnr.log" -q "$@"
echo $? > "$out/nextpnr.status"
echo $(( place_seconds + $(date +%s) - start )) > "$out/seconds"

if [ -s "$out/darter.config" ]; then
  ecppack --compress "$out/darter.config" "$out/darter.bit"
  echo $? > "$out/ecppack.status"
fi
exit 0
