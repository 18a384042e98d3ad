#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/tb_regs}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

# BUILD
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_regs -Mdir "$out/obj" -o tb_regs \
  "$rtl/darter_pkg.sv" "$rtl/cdc_sync.sv" "$rtl/reset_sync.sv" "$rtl/cdc_handshake.sv" \
  "$rtl/host_spi.sv" "$rtl/regs.sv" "$rtl/cfg_bus.sv" "$rtl/capture_seq.sv" "$rtl/reset_ctrl.sv" \
  sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v tb/regs/tb_regs.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL: tb_regs does not build"; exit 1; }

# RUN
status=0
timeout 600 "$out/obj/tb_regs" > "$out/run.log" 2>&1 || status=$?
grep -E "^(FAIL|PASS)" "$out/run.log" || tail -20 "$out/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ] || ! grep -q "^PASS tb_regs" "$out/run.log"; then
  echo "${summary:-no summary line}"
  echo "FAIL: tb_regs (simulator exit $status)"
  exit 1
fi
echo "$summary"
echo "PASS register file bench"
