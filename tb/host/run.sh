#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/tb_host}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_host -Mdir "$out/obj" -o tb_host \
  $rtl/darter_pkg.sv $rtl/cdc_sync.sv $rtl/reset_sync.sv $rtl/cdc_handshake.sv \
  $rtl/host_spi.sv $rtl/regs.sv $rtl/cfg_bus.sv $rtl/host_training.sv $rtl/reset_ctrl.sv \
  tb/host/tb_host.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/tb_host" | tee "$out/run.log"
grep -q "^PASS tb_host" "$out/run.log"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_clocks -Mdir "$out/obj_clocks" -o tb_clocks \
  $rtl/darter_pkg.sv $rtl/cdc_sync.sv $rtl/reset_sync.sv $rtl/reset_ctrl.sv $rtl/clocks.sv \
  sim/prims/EHXPLLL.v sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v \
  tb/host/tb_clocks.sv > "$out/build_clocks.log" 2>&1 || { tail -30 "$out/build_clocks.log"; exit 1; }

"$out/obj_clocks/tb_clocks" | tee "$out/run_clocks.log"
grep -q "^PASS tb_clocks" "$out/run_clocks.log"

# four-state run of the same bench
iverilog -g2012 -o "$out/tb_host.vvp" \
  $rtl/darter_pkg.sv $rtl/cdc_sync.sv $rtl/reset_sync.sv $rtl/cdc_handshake.sv \
  $rtl/host_spi.sv $rtl/regs.sv $rtl/cfg_bus.sv $rtl/host_training.sv $rtl/reset_ctrl.sv \
  tb/host/tb_host.sv > "$out/build_icarus.log" 2>&1 || { tail -30 "$out/build_icarus.log"; exit 1; }

vvp -n "$out/tb_host.vvp" > "$out/run_icarus.log" 2>&1 || true
grep -E "^(FAIL|PASS)" "$out/run_icarus.log"
grep -q "^PASS tb_host" "$out/run_icarus.log"
