#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/tb/bfm}")
mkdir -p "$out"
flags="--binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style"

# LINK DECODER
verilator $flags --top-module tb_decoder -Mdir "$out/decoder_obj" -o tb_decoder \
  "$root/tb/top/link_decoder.sv" "$root/tb/top/tb_decoder.sv" > "$out/decoder_build.log" 2>&1 \
  || { tail -20 "$out/decoder_build.log"; echo "FAIL: decoder build"; exit 1; }
python3 "$root/tb/top/decoder_case.py" "$out/good" > /dev/null
timeout 300 "$out/decoder_obj/tb_decoder" $(cat "$out/good/decoder.args") > "$out/good.log"
grep -q "^1 passed, 0 failed" "$out/good.log" || { cat "$out/good.log"; echo "FAIL: decoder on a clean stream"; exit 1; }

# one inverted bit inside a cell must fail its CRC
python3 "$root/tb/top/decoder_case.py" "$out/flip" --flip 40000 > /dev/null
timeout 300 "$out/decoder_obj/tb_decoder" +expect_bad=1 $(cat "$out/flip/decoder.args") > "$out/flip.log"
grep -q "1 bad" "$out/flip.log" || { cat "$out/flip.log"; echo "FAIL: decoder missed an inverted bit"; exit 1; }
timeout 300 "$out/decoder_obj/tb_decoder" $(cat "$out/flip/decoder.args") > "$out/flip_strict.log"
grep -qE "^0 passed, [1-9][0-9]* failed" "$out/flip_strict.log" || { cat "$out/flip_strict.log"; echo "FAIL: decoder passed a bad stream"; exit 1; }

# a cell left out is one missing cell where gaps are allowed, and a failed symbol where not
python3 "$root/tb/top/decoder_case.py" "$out/drop" --drop 50 > /dev/null
timeout 300 "$out/decoder_obj/tb_decoder" +allow_gaps +expect_missing=1 $(cat "$out/drop/decoder.args") > "$out/drop.log"
grep -q "^1 passed, 0 failed" "$out/drop.log" || { cat "$out/drop.log"; echo "FAIL: decoder on a missing cell"; exit 1; }
timeout 300 "$out/decoder_obj/tb_decoder" $(cat "$out/drop/decoder.args") > "$out/drop_strict.log"
grep -qE "^0 passed, [1-9][0-9]* failed" "$out/drop_strict.log" \
  || { cat "$out/drop_strict.log"; echo "FAIL: decoder passed a missing cell"; exit 1; }
echo "PASS: link decoder against model/link.py, an inverted bit and a missing cell caught"

# CONVERTER MODEL
verilator $flags --top-module tb_converter -Mdir "$out/converter_obj" -o tb_converter \
  "$root/tb/top/adc_bfm.sv" "$root/tb/top/tb_converter.sv" > "$out/converter_build.log" 2>&1 \
  || { tail -20 "$out/converter_build.log"; echo "FAIL: converter build"; exit 1; }
python3 - "$out" <<'PY'
import sys
import numpy as np
rng = np.random.default_rng(7)
pairs = rng.integers(-2048, 2048, size=(3000, 2))
open(sys.argv[1] + "/conv.hex", "w").write("".join(f"{(a & 0xFFF) << 12 | (b & 0xFFF):06x}\n" for a, b in pairs))
PY
timeout 300 "$out/converter_obj/tb_converter" +train_probe +conv0="$out/conv.hex" +nconv0=3000 +rows="$out/rows.txt" > "$out/converter.log"
python3 "$root/tb/top/check_converter.py" "$out/rows.txt" "$out/conv.hex" "$out/converter.log" > "$out/converter_check.log" \
  || { cat "$out/converter_check.log"; echo "FAIL: converter model"; exit 1; }

# the same with the test mode set over the configuration port
timeout 300 "$out/converter_obj/tb_converter" +conv0="$out/conv.hex" +nconv0=3000 +rows="$out/rows_cfg.txt" > "$out/converter_cfg.log"
python3 "$root/tb/top/check_converter.py" "$out/rows_cfg.txt" "$out/conv.hex" "$out/converter_cfg.log" \
  > "$out/converter_cfg_check.log" || { cat "$out/converter_cfg_check.log"; echo "FAIL: converter configuration port"; exit 1; }

# a file that differs in one sample must be refused
python3 - "$out" <<'PY'
import sys
lines = open(sys.argv[1] + "/conv.hex").read().split()
lines[1500] = f"{int(lines[1500], 16) ^ 0x40:06x}"
open(sys.argv[1] + "/conv_bad.hex", "w").write("\n".join(lines) + "\n")
PY
if python3 "$root/tb/top/check_converter.py" "$out/rows.txt" "$out/conv_bad.hex" "$out/converter.log" > "$out/converter_bad.log"; then
  echo "FAIL: converter check accepted a changed sample"
  exit 1
fi
echo "PASS: converter model against model/converter.py, and a changed sample caught"
