#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/tb/bfm}")
mkdir -p "$out"
flags="--binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style"

# LINK DECODER
# One decoder build per cell format, each on streams of its format.
for format in 0 1; do
  verilator $flags --top-module tb_decoder -GFORMAT=$format -Mdir "$out/decoder_obj$format" -o tb_decoder \
    "$root/tb/top/link_decoder.sv" "$root/tb/top/tb_decoder.sv" > "$out/decoder_build$format.log" 2>&1 \
    || { tail -20 "$out/decoder_build$format.log"; echo "FAIL: decoder build, format $format"; exit 1; }
  python3 "$root/tb/top/decoder_case.py" "$out/good$format" --format $format > /dev/null
  timeout 300 "$out/decoder_obj$format/tb_decoder" $(cat "$out/good$format/decoder.args") > "$out/good$format.log"
  grep -q "^1 passed, 0 failed" "$out/good$format.log" \
    || { cat "$out/good$format.log"; echo "FAIL: decoder on a clean stream of format $format"; exit 1; }
done
grep -q "^noise words compared 2016$" "$out/good1.log" \
  || { cat "$out/good1.log"; echo "FAIL: decoder did not compare every noise word of format 1"; exit 1; }
decoder=$out/decoder_obj0/tb_decoder

# one inverted bit inside a cell must fail its CRC
python3 "$root/tb/top/decoder_case.py" "$out/flip" --flip 40000 > /dev/null
timeout 300 "$decoder" +expect_bad=1 $(cat "$out/flip/decoder.args") > "$out/flip.log"
grep -q "1 bad" "$out/flip.log" || { cat "$out/flip.log"; echo "FAIL: decoder missed an inverted bit"; exit 1; }
timeout 300 "$decoder" $(cat "$out/flip/decoder.args") > "$out/flip_strict.log"
grep -qE "^0 passed, [1-9][0-9]* failed" "$out/flip_strict.log" || { cat "$out/flip_strict.log"; echo "FAIL: decoder passed a bad stream"; exit 1; }

# a cell left out is one missing cell where gaps are allowed, and a failed symbol where not
python3 "$root/tb/top/decoder_case.py" "$out/drop" --drop 50 > /dev/null
timeout 300 "$decoder" +allow_gaps +expect_missing=1 $(cat "$out/drop/decoder.args") > "$out/drop.log"
grep -q "^1 passed, 0 failed" "$out/drop.log" || { cat "$out/drop.log"; echo "FAIL: decoder on a missing cell"; exit 1; }
timeout 300 "$decoder" $(cat "$out/drop/decoder.args") > "$out/drop_strict.log"
grep -qE "^0 passed, [1-9][0-9]* failed" "$out/drop_strict.log" \
  || { cat "$out/drop_strict.log"; echo "FAIL: decoder passed a missing cell"; exit 1; }

# a noise word that differs from the expected one fails its symbol
python3 "$root/tb/top/decoder_case.py" "$out/noise" --format 1 --wrong-noise 345 > /dev/null
timeout 300 "$out/decoder_obj1/tb_decoder" $(cat "$out/noise/decoder.args") > "$out/noise.log"
grep -q "noise word 9: " "$out/noise.log" && grep -qE "^0 passed, [1-9][0-9]* failed" "$out/noise.log" \
  || { cat "$out/noise.log"; echo "FAIL: decoder passed a wrong noise word"; exit 1; }

# cells of the format the image does not send fail the run
timeout 300 "$decoder" $(cat "$out/good1/decoder.args") > "$out/other_format.log"
grep -q "cell of format 1 where the image sends format 0" "$out/other_format.log" \
  && grep -qE "^0 passed, [1-9][0-9]* failed" "$out/other_format.log" \
  || { cat "$out/other_format.log"; echo "FAIL: decoder passed cells of the other format"; exit 1; }
echo "PASS: link decoder against format 0 cells of model/link.py and format 1 cells of tb/link/cells.py, an inverted bit, a missing cell, a wrong noise word and a cell of the other format caught"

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

# CONVERTER FAULTS
# Every fault run uses the configuration port and is compared pin by pin with
# a clean run of the same file. A plusarg for another converter index must
# change nothing.
fault_run() {
  local name=$1
  shift
  timeout 300 "$out/converter_obj/tb_converter" +conv0="$out/conv.hex" +nconv0=3000 +rows="$out/$name.rows" \
    +changes="$out/$name.changes" +sent="$out/$name.sent" "$@" > "$out/$name.log" 2>&1 \
    || { tail -5 "$out/$name.log"; echo "FAIL: converter run $name"; exit 1; }
}

fault_check() {
  local name=$1
  shift
  python3 "$root/tb/top/check_converter.py" fault "$out/clean" "$out/$name" "$@" > "$out/${name}_check.log" \
    || { cat "$out/${name}_check.log"; echo "FAIL: converter fault $name"; exit 1; }
}

fault_run clean
fault_run stop +clock_stop0=36:3
fault_run retrain +clock_stop0=36:3 +retrain_us=40
fault_run dco_stop +dco_stop0=36:2
fault_run skip +dco_skip0=37.3 +dco_skip1=37
fault_run errors +lane_errors0=2:38.1:17
fault_run slip +lane_slip0=1:39.7 +lane_errors1=2:38:5
fault_run lag +lane_lag0=3:-2:1 +lane_lag1=1:1:1
fault_check stop clock_stop0=36:3
fault_check retrain clock_stop0=36:3 --retrain
fault_check dco_stop dco_stop0=36:2
fault_check skip dco_skip0=37.3
fault_check errors lane_errors0=2:38.1:17
fault_check slip lane_slip0=1:39.7
fault_check lag lane_lag0=3:-2:1

# Each check must refuse its run when told of another fault, and when one
# lane 3 level late in the run has been changed.
refused() {
  python3 "$root/tb/top/check_converter.py" fault "$out/clean" "$out/$1" "${@:2}" > "$out/$1_wrong.log" || true
  grep -q "^0 passed, 1 failed$" "$out/$1_wrong.log" \
    || { cat "$out/$1_wrong.log"; echo "FAIL: converter fault check passed $*"; exit 1; }
}

while read -r name right wrong; do
  python3 - "$out/$name.changes" "$out/${name}_bad.changes" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
line = len(lines) * 9 // 10
fields = lines[line].split()
fields[6] = "1" if fields[6] == "0" else "0"
lines[line] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
  cp "$out/$name.sent" "$out/${name}_bad.sent"
  cp "$out/$name.log" "$out/${name}_bad.log"
  refused "$name" "$wrong"
  refused "${name}_bad" "$right"
done <<'LIST'
stop clock_stop0=36:3 clock_stop0=36:2
dco_stop dco_stop0=36:2 dco_stop0=36:3
skip dco_skip0=37.3 dco_skip0=37.2
errors lane_errors0=2:38.1:17 lane_errors0=2:38.1:16
slip lane_slip0=1:39.7 lane_slip0=2:39.7
lag lane_lag0=3:-2:1 lane_lag0=3:-1:1
LIST
refused retrain clock_stop0=36:3

# a fault plusarg that does not parse must stop the run
if timeout 300 "$out/converter_obj/tb_converter" +conv0="$out/conv.hex" +nconv0=3000 +rows="$out/bad_arg.rows" \
     +lane_slip0=4:39.7 > "$out/bad_arg.log" 2>&1 || ! grep -q "is not lane:us" "$out/bad_arg.log"; then
  cat "$out/bad_arg.log"
  echo "FAIL: converter model ran with lane 4"
  exit 1
fi
if timeout 300 "$out/converter_obj/tb_converter" +conv0="$out/conv.hex" +nconv0=3000 +rows="$out/bad_lag.rows" \
     +lane_lag0=3:-3:1 > "$out/bad_lag.log" 2>&1 || ! grep -q "is not three lags" "$out/bad_lag.log"; then
  cat "$out/bad_lag.log"
  echo "FAIL: converter model ran with a lane 3 bits early"
  exit 1
fi
echo "PASS: converter faults at the pins (clock stop with and without a retrain, DCO stop, DCO skip, lane errors, lane slip, lane lag), and each check refused a wrong run"
