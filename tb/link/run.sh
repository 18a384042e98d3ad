#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/link/tb}")
seed=${2:-1}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_link -Mdir "$out/obj" -o tb_link \
  "$root/rtl/darter_pkg.sv" "$root/rtl/cdc_sync.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/cdc_fifo.sv" "$root/rtl/link_crc.sv" "$root/rtl/link_front.sv" \
  "$root/rtl/link_back.sv" "$root/rtl/link_core.sv" "$root/rtl/link.sv" \
  "$root/sim/prims/ODDRX2F.v" "$root/tb/link/tb_link.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL: build"; exit 1; }

"$out/obj/tb_link" +out="$out" +seed="$seed" > "$out/sim.log" 2>&1 \
  || { tail -20 "$out/sim.log"; echo "FAIL: simulation"; exit 1; }

cd "$root"
python3 tb/link/check.py "$out"
