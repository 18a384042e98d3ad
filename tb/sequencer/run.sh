#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/sequencer}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

sources=(rtl/darter_pkg.sv rtl/cdc_sync.sv rtl/reset_sync.sv rtl/cfg_bus.sv
         "$rtl/capture_seq.sv" sim/models/converter_cfg.sv tb/sequencer/tb_sequencer.sv)

# build and run one bench, $1 names the run, the rest are the sources
bench() {
  local name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sequencer -Mdir "$out/$name" -o tb_sequencer \
    "$@" > "$out/$name.build.log" 2>&1 || { tail -30 "$out/$name.build.log"; return 2; }
  timeout 600 "$out/$name/tb_sequencer" > "$out/$name.log" 2>&1 || true
  grep -q "^PASS tb_sequencer" "$out/$name.log"
}

# BENCH
if bench main "${sources[@]}"; then
  grep -E "^(ok|note|FAIL|PASS)" "$out/main.log"
else
  grep -E "^(FAIL|PASS)" "$out/main.log" || tail -20 "$out/main.log"
  echo "tb_sequencer failed"
  exit 1
fi

# FOUR-STATE RUN
iverilog -g2012 -o "$out/icarus.vvp" "${sources[@]}" > "$out/icarus.build.log" 2>&1 \
  || { tail -30 "$out/icarus.build.log"; exit 1; }
timeout 900 vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1 || true
grep -E "^(FAIL|PASS)" "$out/icarus.log" || tail -5 "$out/icarus.log"
grep -q "^PASS tb_sequencer" "$out/icarus.log"

# PLANTED FAULTS
# Each run takes a copy of one source with one fault, and the bench must fail.
faults=(
  "$rtl/capture_seq.sv|s/if (bus_rst) begin/if (1'b0) begin/"
  "$rtl/capture_seq.sv|s/candidate = 2'((int'(last_served) + offset) % NSECTOR);/candidate = 2'(offset - 1);/"
  "$rtl/capture_seq.sv|s/count == COUNT_BITS'(SETTLE_CYCLES - 1)/count == COUNT_BITS'(1)/"
  "rtl/cfg_bus.sv|s/{command\[29\], 2'b00,/{command[29], 2'b01,/"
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
  bench "fault$i" "${sources[@]/$source/$copy}"
  status=$?
  set -e
  if [ "$status" -eq 0 ]; then
    echo "fault $i ($edit) was not detected"
    exit 1
  elif [ "$status" -eq 2 ]; then
    echo "fault $i does not build"
    exit 1
  fi
  echo "fault $i detected: $(grep -m1 '^FAIL' "$out/fault$i.log")"
done

echo "PASS sequencer bench"
