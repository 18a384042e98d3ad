#!/bin/sh
# usage: place.sh [seed ...]
set -e
cd "$(dirname "$0")/../.."
out=build/frontend/placed
mkdir -p $out
seeds=${*:-1 2 3}
prims="sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v sim/prims/IDDRX2F.v sim/prims/ECLKBRIDGECS.v"
blackbox="--blackboxed-module ECLKSYNCB --blackboxed-module CLKDIVF --blackboxed-module IDDRX2F --blackboxed-module ECLKBRIDGECS"
rtl="rtl/darter_pkg.sv rtl/reset_sync.sv rtl/cdc_sync.sv rtl/cdc_fifo.sv rtl/capture_lane.sv rtl/capture_monitor.sv rtl/capture.sv"

# PINS AND CLOCKS
# Bank 7 pairs from the Trellis iodb: DCO and FCO on the two PCLK pairs, lanes on true legs.
cat >$out/place.lpf <<LPF
LOCATE COMP "dco" SITE "G3";
LOCATE COMP "fco" SITE "F2";
LOCATE COMP "lane[0]" SITE "A2";
LOCATE COMP "lane[1]" SITE "C1";
LOCATE COMP "lane[2]" SITE "D2";
LOCATE COMP "lane[3]" SITE "F4";
IOBUF PORT "dco" IO_TYPE=LVDS;
IOBUF PORT "fco" IO_TYPE=LVDS;
IOBUF PORT "lane[0]" IO_TYPE=LVDS;
IOBUF PORT "lane[1]" IO_TYPE=LVDS;
IOBUF PORT "lane[2]" IO_TYPE=LVDS;
IOBUF PORT "lane[3]" IO_TYPE=LVDS;
LOCATE COMP "eclk_stop" SITE "A10";
LOCATE COMP "div_rst" SITE "A11";
LOCATE COMP "rst_n" SITE "A12";
LOCATE COMP "aligned" SITE "A13";
LOCATE COMP "train_req" SITE "A14";
LOCATE COMP "check[0]" SITE "A15";
LOCATE COMP "check[1]" SITE "A16";
FREQUENCY PORT "dco" 268.8 MHZ;
FREQUENCY NET "u_capture.gear_clk" 180 MHZ;
FREQUENCY PORT "fco" 120 MHZ;
LPF

# SYNTHESIS
yosys -q -l $out/synth.log -p "read_slang $prims $rtl rtl/dsp_mult.sv rtl/ddc.sv tb/frontend/place_top.sv --top place_top $blackbox;
  synth_ecp5 -top place_top -json $out/place_top.json; tee -o $out/stat.txt stat"
yosys -q -l $out/synth_capture.log -p "read_slang $prims $rtl --top capture $blackbox;
  synth_ecp5 -top capture -json $out/capture.json; tee -o $out/stat_capture.txt stat"
yosys -q -l $out/synth_ddc.log -p "read_slang rtl/dsp_mult.sv rtl/ddc.sv --top ddc;
  synth_ecp5 -top ddc -json $out/ddc.json; tee -o $out/stat_ddc.txt stat"
for unit in stat stat_capture stat_ddc; do
  echo "$unit: $(grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|MULT18X18D|DP16KD|PDPW16KD)$' $out/$unit.txt | tr -s ' ' | tr '\n' ',')"
done

# PLACE AND ROUTE
# Every seed is reported. The script fails if the first seed misses a clock.
first=""
for seed in $seeds; do
  if nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/place_top.json --lpf $out/place.lpf \
      --seed $seed --report $out/report_$seed.json >$out/pnr_$seed.log 2>&1; then
    result=met
  else
    result=failed
  fi
  first=${first:-$result}
  echo "seed $seed: $result"
  grep "Max frequency" $out/pnr_$seed.log | tail -2
  grep -E "Max delay .*glbnet.*-> .*glbnet" $out/pnr_$seed.log | tail -2
done
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $out/ddc.json --freq 150 \
  >$out/pnr_ddc.log 2>&1 || true
echo "ddc alone: $(grep 'Max frequency' $out/pnr_ddc.log | tail -1)"
grep -q "Max frequency for clock 'clk'" $out/pnr_ddc.log

# FRAME CLOCK ON BOTH IDDRX2F AND THE PRIMARY NETWORK
# The word boundary is trained because this is refused. The check fails if the
# packer starts to accept it, so that the choice is looked at again.
sed 's/assign word_clk = fco;/assign word_clk = fco;\n  logic [5:0] fco_word;\n  capture_lane u_fco_lane (.pad(fco), .eclk(eclk), .gear_clk(gear_clk), .ddr_rst(div_rst), .shift(4'"'"'d0), .word(fco_word));/' \
  rtl/capture.sv >$out/capture_fco.sv
sed 's/^  always_ff @(posedge gear_clk) check\[1\] <= ^{realign_count_gray, lane_offsets};/  always_ff @(posedge gear_clk) check[1] <= ^{realign_count_gray, lane_offsets, u_capture.fco_word};/' \
  tb/frontend/place_top.sv >$out/place_fco.sv
yosys -q -l $out/synth_fco.log -p "read_slang $prims rtl/darter_pkg.sv rtl/reset_sync.sv rtl/cdc_sync.sv rtl/cdc_fifo.sv rtl/capture_lane.sv rtl/capture_monitor.sv $out/capture_fco.sv rtl/dsp_mult.sv rtl/ddc.sv $out/place_fco.sv --top place_top $blackbox;
  synth_ecp5 -top place_top -json $out/place_fco.json"
grep -q IDDRX2F $out/place_fco.json
if nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/place_fco.json --lpf $out/place.lpf --pack-only \
    >$out/pnr_fco.log 2>&1; then
  echo "FAIL: the FCO pad now packs onto both an IDDRX2F and the primary network; revisit the word boundary"
  exit 1
fi
grep "D input must be connected only to a top level input" $out/pnr_fco.log

if [ "$first" != met ]; then
  echo "FAIL: first seed missed a clock"
  exit 1
fi
echo "PASS place.sh"
