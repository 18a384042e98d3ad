#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/tracker/tb}
mkdir -p "$out"
. tb/hazards.sh

bash tb/tracker/stimulus.sh "$out"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_tracker -Mdir "$out/obj" -o tb_tracker \
  rtl/darter_pkg.sv rtl/trk_tables.sv rtl/trk_math.sv rtl/dsp_mult.sv rtl/trk_mult.sv rtl/trk_cmul.sv rtl/trk_cordic.sv \
  rtl/trk_delay.sv rtl/trk_inverse_lane.sv rtl/trk_noise.sv rtl/trk_datapath.sv rtl/tracker.sv \
  tb/tracker/tb_tracker.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_tracker -GNOISE=1 -Mdir "$out/obj_noise" -o tb_tracker \
  rtl/darter_pkg.sv rtl/trk_tables.sv rtl/trk_math.sv rtl/dsp_mult.sv rtl/trk_mult.sv rtl/trk_cmul.sv rtl/trk_cordic.sv \
  rtl/trk_delay.sv rtl/trk_inverse_lane.sv rtl/trk_noise.sv rtl/trk_datapath.sv rtl/tracker.sv \
  tb/tracker/tb_tracker.sv > "$out/build_noise.log" 2>&1 || { cat "$out/build_noise.log"; exit 1; }

# cycles from est_done to the last W write of an inversion pass
w_bound=3240

run() {  # stimulus set, then bench options
  local set=$1
  shift
  "$out/obj/tb_tracker" +stimulus="$out/stimulus$set.txt" +expected="$out/expected$set.txt" \
    +w_expected="$out/inverse$set.txt" +w_bound=$w_bound "$@"
}

# comparison runs: random back-pressure, antenna 1 late
run "" +ready=50 +lag=0 | tee "$out/run_ready50.log"
run "" +ready=20 +lag=700 | tee "$out/run_ready20.log"
run "" +ready=100 +lag=3 | tee "$out/run_ready100.log"

# sector reset in mid-symbol, bins on the first cycle after it, then a store overrun
run _reset +ready=50 +overruns=1 | tee "$out/run_reset.log"

# W-clamped header bit: one clamped bin, odd or even, in turn, then none
run _clamp +ready=50 | tee "$out/run_clamp.log"

# Clipped bit after saturated data symbols, the last of a frame included, then
# clear after a symbol at the training level. Frames 1 and 2 each begin with
# a new estimate whose first header must still report the symbol before it.
run _clip +ready=50 | tee "$out/run_clip.log"
if ! grep -qE "clipped bit judged in 7 headers, expected set in 4 \(2 of them first after an estimate\) and clear in 3, errors 0" \
     "$out/run_clip.log"; then
  echo "FAIL: clipped bit not judged as planned (set 4 times, twice after an estimate, clear 3 times)"
  exit 1
fi

# NOISE = 1: quads of a noise word and four bin words, every noise word
# against tb/tracker/noise.py (and the model, when it has the fold rule)
run_noise() {  # stimulus set, expected stream, then bench options
  local set=$1 expected=$2
  shift 2
  "$out/obj_noise/tb_tracker" +stimulus="$out/stimulus$set.txt" +expected="$expected" \
    +w_expected="$out/inverse$set.txt" +w_bound=$w_bound "$@"
}

noise_checked() {  # log: noise words compared, none wrong
  if ! grep -qE "noise words compared [1-9][0-9]*, errors 0 \(NOISE 1\)" "$1"; then
    echo "FAIL: no noise words compared, or some wrong ($1)"
    exit 1
  fi
}

run_noise "" "$out/expected_noise.txt" +ready=50 +lag=0 | tee "$out/run_noise_ready50.log"
noise_checked "$out/run_noise_ready50.log"
run_noise _reset "$out/expected_noise_reset.txt" +ready=50 +overruns=1 | tee "$out/run_noise_reset.log"
noise_checked "$out/run_noise_reset.log"
run_noise _noise "$out/expected_noise_noise.txt" +ready=50 | tee "$out/run_noise_field.log"
noise_checked "$out/run_noise_field.log"
run_noise _noise "$out/expected_noise_noise.txt" +ready=20 +lag=700 | tee "$out/run_noise_field_ready20.log"
noise_checked "$out/run_noise_field_ready20.log"

# a noise word one bit off in the expected stream must fail the run
python3 - "$out/expected_noise_noise.txt" "$out/expected_noise_bad.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
noise = [n for n, line in enumerate(lines) if line.startswith("2 0 ")]
first, last, word = lines[noise[2000]].split()
lines[noise[2000]] = f"{first} {last} {int(word, 16) ^ 1:012x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
if run_noise _noise "$out/expected_noise_bad.txt" +ready=50 > "$out/run_noise_bad.log" 2>&1; then
  echo "FAIL: a wrong noise word was not caught"
  exit 1
fi
if ! grep -q "ERROR: noise word" "$out/run_noise_bad.log"; then
  echo "FAIL: wrong-noise-word run failed for another reason"
  tail -5 "$out/run_noise_bad.log"
  exit 1
fi
echo "noise word check caught a wrong noise word"

# a clamp that the channel adds to the planned ones must stop the generator
if PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus_bad_plan.txt" --expected "$out/expected_bad_plan.txt" \
     --inverse "$out/inverse_bad_plan.txt" --seed 4 --frames 3 --data 1 > "$out/gen_bad_plan.log" 2>&1; then
  echo "FAIL: an unplanned clamped bin was not refused"
  exit 1
fi
if ! grep -q "bins \[201, 202, 203\] clamp, planned \[202, 203\]" "$out/gen_bad_plan.log"; then
  echo "FAIL: generator run failed for another reason"
  tail -5 "$out/gen_bad_plan.log"
  exit 1
fi
echo "generator refused an unplanned clamped bin"

# Resets in an inversion pass, each followed by a frame with a complete pass.
# A pattern names the place of one cut pass and is given once for each pass
# cut there, and no other pass may be cut.
cut_run() {  # stimulus set, reset kind (sector or unit), patterns of the cut passes
  local set=$1 kind=$2 log=$out/run$1.log where listed found resets=0
  shift 2
  run "$set" +ready=50 | tee "$log"
  for where in "$@"; do
    listed=$(printf "%s\n" "$@" | grep -cxF -- "$where")
    found=$(grep -c "cut by a $kind reset .* in $where" "$log" || true)
    if [ "$found" != "$listed" ]; then
      echo "FAIL: $found inversion passes cut by the $kind reset in $where, expected $listed"
      exit 1
    fi
  done
  [ "$kind" = sector ] || resets=$#
  if ! grep -q "unit resets $resets\b" "$log" || ! grep -q "$# of them cut by a reset, $(($# + 1)) reset ends checked" "$log"; then
    echo "FAIL: expected $# inversion passes cut by the $kind reset and $resets unit resets"
    exit 1
  fi
}

cut_run _inversion_reset sector "INV_ISSUE at slot [0-9]*: 0 W writes" "INV_ISSUE at slot [0-9]*: [1-9][0-9]* W writes" \
  "INV_DRAIN" "INV_DRAIN"
cut_run _unit_reset unit "INV_ISSUE at slot [0-9]*: 0 W writes" "INV_ISSUE at slot [0-9]*: [1-9][0-9]* W writes" \
  "INV_DRAIN at slot [0-9]*: 1504 W writes" "INV_DRAIN at slot [0-9]*: 1535 W writes"

# a bound below the pass length must fail the W check
if "$out/obj/tb_tracker" +stimulus="$out/stimulus.txt" +expected="$out/expected.txt" \
     +w_expected="$out/inverse.txt" +w_bound=1000 +ready=50 > "$out/run_w_bound.log" 2>&1; then
  echo "FAIL: W writes past the bound were not caught"
  exit 1
fi
if ! grep -q "later than the bound of 1000" "$out/run_w_bound.log"; then
  echo "FAIL: W bound run failed for another reason"
  tail -5 "$out/run_w_bound.log"
  exit 1
fi
echo "W check caught the writes past the bound"

# the estimator writing without a grant must trip the R10 assertion
if run "" +ready=50 +bad_grant=1 > "$out/run_bad_grant.log" 2>&1; then
  echo "FAIL: write without grant was not caught"
  exit 1
fi
if ! grep -q "H written by the estimator" "$out/run_bad_grant.log"; then
  echo "FAIL: bad-grant run failed for another reason"
  tail -5 "$out/run_bad_grant.log"
  exit 1
fi
echo "R10 assertion caught the write without grant"

# a modulation change with a main bin in flight must trip the slicer copy's assertion
verilator --binary --timing --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_slice_mod -Mdir "$out/obj_slice" -o tb_slice_mod \
  rtl/darter_pkg.sv rtl/trk_tables.sv rtl/trk_math.sv rtl/dsp_mult.sv rtl/trk_mult.sv rtl/trk_cmul.sv rtl/trk_delay.sv \
  rtl/trk_inverse_lane.sv rtl/trk_noise.sv rtl/trk_datapath.sv tb/tracker/tb_slice_mod.sv > "$out/build_slice.log" 2>&1 || { cat "$out/build_slice.log"; exit 1; }
if "$out/obj_slice/tb_slice_mod" > "$out/run_slice.log" 2>&1; then
  echo "FAIL: modulation change with a main bin in flight was not caught"
  exit 1
fi
if ! grep -q "change with an empty pipeline accepted" "$out/run_slice.log" \
   || ! grep -q "modulation changed with a main bin" "$out/run_slice.log"; then
  echo "FAIL: slicer copy run failed for another reason"
  tail -5 "$out/run_slice.log"
  exit 1
fi
echo "slicer copy assertion caught the modulation change"
# planted store collisions on words that a bin or the estimator takes, and an
# estimator read without the grant, each of which must trip its own assertion,
# then a wrong W word and a W address written twice for the W check, the clamp
# of one lane kept from the header bit, the clipped flag cleared by an
# inversion pass, and after a reset in an inversion pass
# W left valid, a W write and the X35 counter kept, after either reset, then
# rst left out of the unit's reset and the grant raised while rst is high
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_tracker_hazards -Mdir "$out/obj_hazards" -o tb_tracker_hazards \
  rtl/darter_pkg.sv rtl/trk_tables.sv rtl/trk_math.sv rtl/dsp_mult.sv rtl/trk_mult.sv rtl/trk_cmul.sv rtl/trk_cordic.sv \
  rtl/trk_delay.sv rtl/trk_inverse_lane.sv rtl/trk_noise.sv rtl/trk_datapath.sv rtl/tracker.sv \
  tb/tracker/tb_tracker.sv tb/tracker/tb_tracker_hazards.sv > "$out/build_hazards.log" 2>&1 || { cat "$out/build_hazards.log"; exit 1; }

hazards() {  # stimulus set, then the cases on standard input
  planted_hazards "$out/hazard$1" "plant at" "$out/obj_hazards/tb_tracker_hazards" +stimulus="$out/stimulus$1.txt" \
    +expected="$out/expected$1.txt" +w_expected="$out/inverse$1.txt" +w_bound=$w_bound +ready=50
}

hazards "" <<'EOF'
symbol|symbol store word of used .* read and written on one cycle
h|H store word read and written on one cycle and taken by a bin
w|W store word of used .* read and written on one cycle
estimator|H store word read by the estimator and written on one cycle
grant|H store read by the estimator without the grant
w_word|W of bin [0-9]* written [0-9a-f]*, expected
w_address|W of bin [0-9]* written again
EOF

hazards _clamp <<'EOF'
clamp_odd|header [0-9]* W-clamped bit 0, expected 1
clamp_even|header [0-9]* W-clamped bit 0, expected 1
EOF

hazards _clip <<'EOF'
clip_cleared|header [0-9]* clipped bit 0, expected 1
EOF

hazards _inversion_reset <<'EOF'
cut_w_valid|data symbol taken after the sector reset
cut_write|W of bin [0-9]* written after the sector reset
cut_counter|W of bin [0-9]* written [0-9a-f]*, expected
EOF

hazards _unit_reset <<'EOF'
cut_w_valid|data symbol taken after the unit reset
cut_write|W of bin [0-9]* written after the unit reset
cut_counter|W of bin [0-9]* written [0-9a-f]*, expected
rst_dropped|after the unit reset pair_pass 1, X26 counter
reset_grant|est_gnt 1, eq_valid [01] while the unit is in reset
EOF
echo "tracker bench PASS"
