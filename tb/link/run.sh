#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/link/tb}")
seed=${2:-1}
mkdir -p "$out"
. "$root/tb/hazards.sh"

# format 0 in $out, format 1 (NOISE = 1) in $out/format1
for format in 0 1; do
  dir=$out
  [ $format = 0 ] || dir=$out/format1
  mkdir -p "$dir"
  verilator --binary --timing --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module tb_link -GNOISE=$format -Mdir "$dir/obj" -o tb_link \
    "$root/rtl/darter_pkg.sv" "$root/rtl/cdc_sync.sv" "$root/rtl/reset_sync.sv" \
    "$root/rtl/cdc_fifo.sv" "$root/rtl/link_crc.sv" "$root/rtl/link_front.sv" \
    "$root/rtl/link_back.sv" "$root/rtl/link_core.sv" "$root/rtl/link.sv" "$root/rtl/rw_check.sv" \
    "$root/sim/prims/ODDRX2F.v" "$root/tb/link/tb_link.sv" > "$dir/build.log" 2>&1 \
    || { tail -30 "$dir/build.log"; echo "FAIL: build of format $format"; exit 1; }

  "$dir/obj/tb_link" +out="$dir" +seed="$seed" > "$dir/sim.log" 2>&1 \
    || { tail -20 "$dir/sim.log"; echo "FAIL: simulation of format $format"; exit 1; }
done

# a planted cell RAM collision, cell FIFO overrun and word taken in a sector
# reset must each trip the framer's assertion, after the clean part of the
# same run
verilator --binary --timing --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_link_hazards -Mdir "$out/obj_hazards" -o tb_link_hazards \
  "$root/rtl/darter_pkg.sv" "$root/rtl/link_crc.sv" "$root/rtl/link_front.sv" "$root/rtl/rw_check.sv" \
  "$root/tb/link/tb_link_hazards.sv" \
  > "$out/build_hazards.log" 2>&1 || { tail -30 "$out/build_hazards.log"; echo "FAIL: hazard bench build"; exit 1; }
planted_hazards "$out/hazard" "cells written while read accepted" "$out/obj_hazards/tb_link_hazards" <<'EOF'
collision|cell RAM word .* read and written on one cycle
EOF
planted_hazards "$out/hazard" "cell FIFO held at its limit accepted" "$out/obj_hazards/tb_link_hazards" <<'EOF'
overrun|sector 0 word taken with 127 words in its cell FIFO
EOF
planted_hazards "$out/hazard" "sector reset with the source held off accepted" "$out/obj_hazards/tb_link_hazards" <<'EOF'
reset|sector 0 word taken on a cycle of its sector reset
EOF

cd "$root"
echo "format 0"
python3 tb/link/check.py "$out" 0
echo "format 1"
python3 tb/link/check.py "$out/format1" 1
