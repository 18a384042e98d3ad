#!/usr/bin/env bash
# Bit-exact benches of the transform core and engine against model/fft.py.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/transform/tb}
TB=$ROOT/tb/transform
RTL=$ROOT/rtl
mkdir -p "$OUT"
cd "$OUT"
. "$ROOT/tb/hazards.sh"

for tool in verilator python3; do
  command -v $tool > /dev/null || { echo "run.sh: $tool not found"; exit 1; }
done

VFLAGS="--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2"
CORE="$RTL/fft_core.sv $RTL/fft_stage.sv $RTL/fft_twiddle.sv $RTL/dsp_mult.sv $RTL/rw_check.sv"

# corrupt one value of a response and expect the checker to refuse it
refuses() {
  awk 'NR == 3000 { $NF = $NF + 1 } { print }' "$2" > bad_response.txt
  if "${@:3}" bad_response.txt > /dev/null; then
    echo "run.sh: $1 checker accepted a corrupted response"
    exit 1
  fi
}

# TWIDDLE BLOCKS
# engine width 16, estimator width 18
for width in 16 18; do
  for size in 8 32 128 512 2048; do
    register=$([ $size -ge 32 ] && [ $size -le 512 ] && echo 1 || echo 0)
    name=twiddle_${width}_$size
    verilator $VFLAGS --top tb_twiddle -GSIZE=$size -GWIDTH=$width -GREGISTER=$register -Mdir obj_$name -o tb_twiddle \
      $TB/tb_twiddle.sv $RTL/fft_twiddle.sv $RTL/dsp_mult.sv > $name.build.log 2>&1
    python3 $TB/check_twiddle.py $width $size $name.stim -
    ./obj_$name/tb_twiddle +stim=$name.stim +resp=$name.resp > /dev/null
    python3 $TB/check_twiddle.py $width $size $name.stim $name.resp
  done
  refuses twiddle twiddle_${width}_2048.resp python3 $TB/check_twiddle.py $width 2048 twiddle_${width}_2048.stim
done

# CORE
verilator $VFLAGS --top tb_core -Mdir obj_core -o tb_core $TB/tb_core.sv $CORE > core.build.log 2>&1
python3 $TB/check_core.py engine core.stim -
./obj_core/tb_core +stim=core.stim +resp=core.resp | grep '^tb_core'
python3 $TB/check_core.py engine - core.resp
refuses core core.resp python3 $TB/check_core.py engine -

verilator $VFLAGS --top tb_core -GIN_WIDTH=16 -GWIDTH=18 -GOUT_WIDTH=16 "-GSHIFTS=11'b101_0101_0101" -GOUT_SHIFT=1 \
  "-GLATE_WRITES=11'b000_0000_1111" \
  -Mdir obj_core_wide -o tb_core $TB/tb_core.sv $CORE > core_wide.build.log 2>&1
python3 $TB/check_core.py wide core_wide.stim -
./obj_core_wide/tb_core +stim=core_wide.stim +resp=core_wide.resp | grep '^tb_core'
python3 $TB/check_core.py wide - core_wide.resp

verilator $VFLAGS --top tb_core -GIN_WIDTH=18 -GWIDTH=18 -GOUT_WIDTH=18 "-GSHIFTS=11'b110_1010_1010" -GOUT_SHIFT=0 \
  "-GLATE_WRITES=11'b000_0000_0000" \
  -Mdir obj_core_estimator -o tb_core $TB/tb_core.sv $CORE > core_estimator.build.log 2>&1
python3 $TB/check_core.py estimator core_estimator.stim -
./obj_core_estimator/tb_core +stim=core_estimator.stim +resp=core_estimator.resp | grep '^tb_core'
python3 $TB/check_core.py estimator - core_estimator.resp
refuses core core_estimator.resp python3 $TB/check_core.py estimator -

# ENGINE
verilator $VFLAGS --top tb_engine -Mdir obj_engine -o tb_engine $RTL/darter_pkg.sv $TB/tb_engine.sv \
  $RTL/fft_engine.sv $RTL/fft_buffer.sv $CORE > engine.build.log 2>&1
python3 $TB/check_engine.py engine.stim -
./obj_engine/tb_engine +stim=engine.stim +resp=engine.resp > /dev/null
python3 $TB/check_engine.py engine.stim engine.resp
refuses engine engine.resp python3 $TB/check_engine.py engine.stim

# RAM HAZARDS
# Each planted hazard must stop its run with its own assertion.
verilator $VFLAGS --top tb_fft_hazards -Mdir obj_hazards -o tb_fft_hazards $RTL/darter_pkg.sv $TB/tb_fft_hazards.sv \
  $RTL/fft_buffer.sv $RTL/fft_stage.sv $RTL/rw_check.sv > hazards.build.log 2>&1
planted_hazards hazard accepted ./obj_hazards/tb_fft_hazards <<'EOF'
buffer|fft_buffer: symbol buffer word .* read and written on one cycle
stage|fft_stage: span 64 line word .* read and written on one cycle
EOF

echo "run.sh: all transform benches match the model"
