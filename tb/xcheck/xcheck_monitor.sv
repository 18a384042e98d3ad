// Four-state monitor: no control output or unit handshake of the top level unknown after reset.
`timescale 1ps / 1fs
module xcheck_monitor;

  localparam int COUNT = `XCHECK_COUNT;

  real     settle_us = 20.0;
  real     stop_us   = 70.0;
  string   names [COUNT];
  int      unknown_samples [COUNT];
  realtime first_unknown [COUNT];
  int      samples = 0;
  realtime armed_at = 0.0;

  task automatic note(int index, string name, bit unknown);
    names[index] = name;
    if (unknown) begin
      if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  // Samples fall 1,999 ps apart, so they drift across every clock phase and
  // never land on the 1 ps grid of a clock edge for long.
  initial begin
    for (int i = 0; i < COUNT; i++) unknown_samples[i] = 0;
    void'($value$plusargs("settle_us=%f", settle_us));
    void'($value$plusargs("stop_us=%f", stop_us));
    wait (tb_top_smoke.reset_n === 1'b1);
    #(settle_us * 1.0e6);
    armed_at = $realtime;
    $display("XCHECK monitoring %0d signals from %.1f us", COUNT, armed_at / 1.0e6);
    forever begin
      #(1999.0);
      samples++;
      `include "signals.vh"
      if (samples % 2500 == 0) begin
        $display("XCHECK at %.1f us", $realtime / 1.0e6);
        $fflush;
      end
    end
  end

  initial begin
    #1;
    #(stop_us * 1.0e6 - 1.0);
    report();
    $finish;
  end

  task automatic report();
    int unknown = 0;
    for (int i = 0; i < COUNT; i++)
      if (unknown_samples[i] > 0) begin
        unknown++;
        $display("XCHECK unknown: %s, first at %.3f us, %0d of %0d samples", names[i],
                 first_unknown[i] / 1.0e6, unknown_samples[i], samples);
      end
    $display("XCHECK %0d signals, %0d samples from %.1f us to %.1f us, %0d unknown", COUNT, samples,
             armed_at / 1.0e6, $realtime / 1.0e6, unknown);
    if (samples > 0 && unknown == 0) $display("XCHECK PASS");
    else                             $display("XCHECK FAIL");
  endtask

endmodule
