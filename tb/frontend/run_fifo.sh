#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/frontend/tb_cdc_fifo
mkdir -p $out

bench() {
  verilator --binary --timing -Wno-fatal -Wno-WIDTH -Mdir $out/obj_$4 \
    -GWR_HALF=$1 -GRD_HALF=$2 -GSEED=$3 --top-module tb_cdc_fifo \
    rtl/cdc_sync.sv rtl/reset_sync.sv $5 tb/frontend/tb_cdc_fifo.sv >$out/build_$4.log 2>&1 \
    || { cat $out/build_$4.log; return 1; }
  $out/obj_$4/Vtb_cdc_fifo
}

bench 1860 2790 1 a rtl/cdc_fifo.sv
bench 2790 1860 2 b rtl/cdc_fifo.sv
bench 4464 1860 3 c rtl/cdc_fifo.sv

# four-state run: no unknown port value once reset has been applied
iverilog -g2012 -o $out/ivl rtl/cdc_sync.sv rtl/reset_sync.sv rtl/cdc_fifo.sv tb/frontend/tb_cdc_fifo.sv
vvp -n $out/ivl | tee $out/ivl.log | grep -E "PASS|ERROR"
grep -q "^PASS tb_cdc_fifo" $out/ivl.log

# FAULT 1: reader ignores a clear from the writer
sed 's/assign rd_flush = rd_state == R_RUN \&\& wr_clear_rd;/assign rd_flush = 1'"'"'b0;/; s/R_RUN:$/R_RUN: if (0)/' \
  rtl/cdc_fifo.sv >$out/fault1.sv
grep -q "1'b0;" $out/fault1.sv
# FAULT 2: reader reset alone clears its pointer and reopens at once
perl -0pe 's/rd_state <= R_RESET;/rd_state <= R_RUN;/; s/rd_req   <= 1.b1;/rd_req   <= 1'"'"'b0;/;
  s/always_ff \@\(posedge rd_clk\)\n    if \(\(rd_state/always_ff \@(posedge rd_clk or posedge rd_rst)\n    if (rd_rst) begin rd_bin <= 0; rd_gray <= 0; end else if ((rd_state/' \
  rtl/cdc_fifo.sv >$out/fault2.sv
grep -q "posedge rd_rst)$" $out/fault2.sv
grep -q "if (rd_rst) begin rd_bin" $out/fault2.sv
for f in 1 2; do
  if bench 1860 2790 1 f$f $out/fault$f.sv >$out/fault$f.log 2>&1; then
    echo "FAIL: planted fault $f was not caught"
    exit 1
  fi
  echo "planted fault $f caught: $(grep -m1 ERROR $out/fault$f.log)"
done
echo "PASS run_fifo.sh"
