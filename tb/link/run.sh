#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/link/tb}")
seed=${2:-1}
mkdir -p "$out"

verilator --binary --timing --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_link -Mdir "$out/obj" -o tb_link \
  "$root/rtl/darter_pkg.sv" "$root/rtl/cdc_sync.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/cdc_fifo.sv" "$root/rtl/link_crc.sv" "$root/rtl/link_front.sv" \
  "$root/rtl/link_back.sv" "$root/rtl/link_core.sv" "$root/rtl/link.sv" \
  "$root/sim/prims/ODDRX2F.v" "$root/tb/link/tb_link.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL: build"; exit 1; }

"$out/obj/tb_link" +out="$out" +seed="$seed" > "$out/sim.log" 2>&1 \
  || { tail -20 "$out/sim.log"; echo "FAIL: simulation"; exit 1; }

# a planted cell RAM collision must trip the framer's assertion
verilator --binary --timing --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_link_hazards -Mdir "$out/obj_hazards" -o tb_link_hazards \
  "$root/rtl/darter_pkg.sv" "$root/rtl/link_crc.sv" "$root/rtl/link_front.sv" "$root/tb/link/tb_link_hazards.sv" \
  > "$out/build_hazards.log" 2>&1 || { tail -30 "$out/build_hazards.log"; echo "FAIL: hazard bench build"; exit 1; }
if timeout 300 "$out/obj_hazards/tb_link_hazards" > "$out/hazards.log" 2>&1; then
  echo "FAIL: planted cell RAM collision was not refused"; exit 1
fi
grep -q "cells written while read accepted" "$out/hazards.log" \
  && grep -q "cell RAM word .* read and written on one cycle" "$out/hazards.log" \
  || { tail "$out/hazards.log"; echo "FAIL: hazard bench ended without the assertion"; exit 1; }
echo "planted cell RAM collision refused by its assertion"

cd "$root"
python3 tb/link/check.py "$out"
