#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/tb_host}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

sources=("$rtl/darter_pkg.sv" "$rtl/cdc_sync.sv" "$rtl/reset_sync.sv" "$rtl/cdc_handshake.sv"
         "$rtl/host_spi.sv" "$rtl/regs.sv" "$rtl/cfg_bus.sv" "$rtl/capture_seq.sv" "$rtl/reset_ctrl.sv"
         sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v tb/host/tb_host.sv)

# build and run the host bench, $1 names the run, the rest are the sources
host_bench() {
  local name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_host -Mdir "$out/$name" -o tb_host \
    "$@" > "$out/$name.build.log" 2>&1 || { tail -30 "$out/$name.build.log"; return 2; }
  timeout 300 "$out/$name/tb_host" > "$out/$name.log" 2>&1 || true
  grep -q "^PASS tb_host" "$out/$name.log"
}

# HOST BENCH
if host_bench obj "${sources[@]}"; then
  grep -E "^(ok|FAIL|PASS)" "$out/obj.log"
else
  grep -E "^(FAIL|PASS)" "$out/obj.log" || tail -20 "$out/obj.log"
  echo "tb_host failed"
  exit 1
fi

# CLOCK BENCH
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_clocks -Mdir "$out/obj_clocks" -o tb_clocks \
  "$rtl/darter_pkg.sv" "$rtl/cdc_sync.sv" "$rtl/reset_sync.sv" "$rtl/reset_ctrl.sv" "$rtl/clocks.sv" \
  sim/prims/EHXPLLL.v sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v \
  tb/host/tb_clocks.sv > "$out/build_clocks.log" 2>&1 || { tail -30 "$out/build_clocks.log"; exit 1; }

"$out/obj_clocks/tb_clocks" | tee "$out/run_clocks.log"
grep -q "^PASS tb_clocks" "$out/run_clocks.log"

# FOUR-STATE RUN
iverilog -g2012 -o "$out/tb_host.vvp" "${sources[@]}" > "$out/build_icarus.log" 2>&1 \
  || { tail -30 "$out/build_icarus.log"; exit 1; }

timeout 300 vvp -n "$out/tb_host.vvp" > "$out/run_icarus.log" 2>&1 || true
grep -E "^(FAIL|PASS)" "$out/run_icarus.log" || tail -5 "$out/run_icarus.log"
grep -q "^PASS tb_host" "$out/run_icarus.log"

# PLANTED FAULTS
# Each run takes a copy of one source with one fault, and the bench must fail.
faults=(
  "$rtl/cfg_bus.sv|s/assign accepting       = !rst \&\& state == IDLE;/assign accepting       = state == IDLE;/"
  "$rtl/regs.sv|s/counters_fresh    <= {NSECTOR{!proc_in_reset}} \& (counters_fresh | counters_landed);/counters_fresh    <= {NSECTOR{!proc_in_reset}};/"
  "$rtl/regs.sv|s/read_busy  = !link_cuts_fresh;/read_busy  = 1'b0;/"
)
for i in "${!faults[@]}"; do
  source=${faults[$i]%%|*}
  edit=${faults[$i]#*|}
  copy="$out/fault$i/$(basename "$source")"
  mkdir -p "$out/fault$i"
  sed "$edit" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "fault $i: pattern not found in $source"
    exit 1
  fi
  set +e
  host_bench "fault$i.obj" "${sources[@]/$source/$copy}"
  status=$?
  set -e
  if [ "$status" -eq 0 ]; then
    echo "fault $i ($edit) was not detected"
    exit 1
  elif [ "$status" -eq 2 ]; then
    echo "fault $i does not build"
    exit 1
  fi
  echo "fault $i detected: $(grep -m1 '^FAIL' "$out/fault$i.obj.log")"
done

echo "PASS host benches"
