`timescale 1ns / 1ps
module tb_clocks;

  logic ref_clk = 0;
  logic reset_n = 0;
  logic ref_run = 1;

  always #11.1607 if (ref_run) ref_clk = !ref_clk;

  logic por_rst, ctrl_rst, proc_clk, proc_lock, proc_rst;
  logic link_bit_clk, link_bit90_clk, link_gear_clk, link_lock, link_rst, link_eclk_stop, link_div_rst;
  logic [2:0] word_clk = '0, gear_clk = '0;

  clocks dut (
    .ref_clk, .pll_rst(!reset_n),
    .proc_clk, .proc_lock,
    .link_bit_clk, .link_bit90_clk, .link_gear_clk, .link_lock, .link_eclk_stop, .link_div_rst
  );

  reset_ctrl reset_control (
    .clk(ref_clk), .reset_n, .por_rst, .ctrl_rst,
    .reset_request('0), .soft_reset('0),
    .proc_clk, .proc_lock, .proc_rst, .sector_rst(),
    .link_gear_clk, .link_lock, .link_rst, .link_eclk_stop, .link_div_rst,
    .word_clk, .gear_clk, .word_rst(), .gear_rst(),
    .conv_eclk_stop(), .conv_div_rst(), .conv_dll_freeze(),
    .proc_locked(), .link_locked(), .proc_in_reset(), .link_in_reset(),
    .sector_in_reset(), .converter_in_reset(), .clock_good(), .clock_lost(), .clock_restored()
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0.1f us: %s", $realtime / 1000.0, message);
    end else begin
      $display("ok   %s", message);
    end
  endtask

  task automatic period_of(ref logic clock, output realtime period);
    realtime first;
    @(posedge clock);
    first = $realtime;
    repeat (100) @(posedge clock);
    period = ($realtime - first) / 100.0;
  endtask

  // rising edges of the forwarded clock against the link bit clock
  task automatic lag_of(output realtime lag);
    realtime edge_bit;
    @(posedge link_bit_clk);
    edge_bit = $realtime;
    @(posedge link_bit90_clk);
    lag = $realtime - edge_bit;
  endtask

  realtime period, lag;
  bit      seen_reset = 0;

  initial begin
    #500;
    check(!proc_lock && !link_lock, "PLLs unlocked in reset");
    reset_n = 1;
    wait (proc_lock && link_lock);
    check(proc_rst && link_rst, "domains held until the clocks are started");
    wait (!proc_rst && !link_rst);
    check(!link_eclk_stop && !link_div_rst, "link edge clock started");

    period_of(proc_clk, period);
    check(period > 8.92 && period < 8.94, $sformatf("proc period %0.3f ns", period));
    period_of(link_bit_clk, period);
    check(period > 3.71 && period < 3.73, $sformatf("link bit period %0.3f ns", period));
    period_of(link_gear_clk, period);
    check(period > 7.43 && period < 7.45, $sformatf("link gear period %0.3f ns", period));
    lag_of(lag);
    check(lag > 0.88 && lag < 0.98, $sformatf("forwarded clock lag %0.3f ns", lag));

    ref_run = 0;
    #500;
    check(!proc_lock && !link_lock, "reference loss drops both locks");

    // The ctrl clock is the reference, so the resets follow on its return.
    ref_run = 1;
    fork
      begin
        wait (proc_rst && link_rst);
        seen_reset = 1;
        wait (!proc_rst && !link_rst);
      end
      #20us;
    join_any
    check(seen_reset && proc_lock && link_lock && !proc_rst && !link_rst,
          "reference return resets and restarts proc and link");

    if (errors == 0) $display("PASS tb_clocks");
    else             $display("FAIL tb_clocks: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #1ms;
    $display("FAIL tb_clocks: time-out");
    $finish(1);
  end

endmodule
