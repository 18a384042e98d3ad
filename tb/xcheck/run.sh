#!/usr/bin/env bash
# Usage: [GRADE=7|8] tb/xcheck/run.sh [OUT_DIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/gatelevel/xcheck}")
models=${GATE_MODELS:-$root/sim/gate}
mkdir -p "$out"

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# NETLIST
# Icarus does not read every construct of the RTL, so the run is on the
# synthesized netlist, with the handshake nets kept by name.
# The gate-level smoke run uses the same netlist.
netlist_dir=$(dirname "$out")/top
bash "$root/flow/gate_sim.sh" top "$netlist_dir" synth
netlist=$netlist_dir/darter_top_gate.v

python3 "$root/tb/xcheck/signals.py" "$netlist" "$root/tb/xcheck/nets.txt" "$out/signals.vh"

# BUILD
# Every flip-flop, RAM and multiplier register of the models starts unknown.
# The primitive models carry no timescale, and under the Icarus default of
# one second the PLL's periods round to zero and time stops at lock, so a
# timescale is set ahead of them.
echo '`timescale 1ns / 1ps' > "$out/timescale.v"
start=$SECONDS
iverilog -g2012 -DGATE_X_INIT -DXCHECK_COUNT="$(cat "$out/signals.count")" -I "$out" \
  -s tb_top_smoke -s xcheck_monitor -o "$out/xcheck.vvp" \
  "$root/rtl/darter_pkg.sv" "$netlist" "$models"/*.v "$out/timescale.v" "$root"/sim/prims/*.v \
  "$root/tb/gate/tb_top_smoke.sv" "$root/tb/xcheck/xcheck_monitor.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL: build"; exit 1; }
echo "build took $((SECONDS - start)) s"

# RUN
start=$SECONDS
stop_us=${STOP_US:-150}
vvp -n "$out/xcheck.vvp" +settle_us="${SETTLE_US:-20}" +stop_us="$stop_us" +limit_us="$stop_us" +hold \
  > "$out/sim.log" 2>&1 || true
echo "run took $((SECONDS - start)) s"
grep -E "^(CHECK|XCHECK)" "$out/sim.log" | grep -v "^XCHECK at " | head -120 || true
grep -qx "XCHECK PASS" "$out/sim.log" || { echo "FAIL: four-state run"; exit 1; }
# the smoke checks must all have passed before the stop
grep -qx "PASS" "$out/sim.log" || { echo "FAIL: smoke checks of the four-state run"; exit 1; }
echo "PASS: four-state run"
