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
  int      unknown_signals = 0;
  realtime armed_at = 0.0;

  task automatic note(int index, string name, bit unknown);
    names[index] = name;
    if (unknown) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
        unknown_signals++;
        $display("XCHECK first unknown: %s at %.3f us", name, $realtime / 1.0e6);
      end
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
        $display("XCHECK at %.1f us, %0d signals unknown so far", $realtime / 1.0e6, unknown_signals);
        $fflush;
      end
    end
  end

  `include "events.vh"

  initial begin
    #1;
    #(stop_us * 1.0e6 - 1.0);
    report();
    $finish;
  end

  task automatic report();
    int unknown = 0;
    bit released;

    // A run that ends before every domain has left reset has not covered it.
    released = tb_top_smoke.dut.por_rst === 1'b0 && tb_top_smoke.dut.ctrl_rst === 1'b0
            && tb_top_smoke.dut.proc_rst === 1'b0 && tb_top_smoke.dut.link_rst === 1'b0
            && tb_top_smoke.dut.word_rst === 3'b000 && tb_top_smoke.dut.gear_rst === 3'b000;
    $display("XCHECK domains %s at %.1f us: word_rst %b, gear_rst %b", released ? "released" : "still in reset",
             $realtime / 1.0e6, tb_top_smoke.dut.word_rst, tb_top_smoke.dut.gear_rst);

    for (int i = 0; i < COUNT; i++)
      if (unknown_samples[i] > 0) begin
        unknown++;
        $display("XCHECK unknown: %s, first at %.3f us, %0d of %0d samples", names[i],
                 first_unknown[i] / 1.0e6, unknown_samples[i], samples);
      end
    $display("XCHECK %0d signals, %0d samples from %.1f us to %.1f us, %0d unknown", COUNT, samples,
             armed_at / 1.0e6, $realtime / 1.0e6, unknown);
    if (samples > 0 && unknown == 0 && released) $display("XCHECK PASS");
    else                             $display("XCHECK FAIL");
  endtask

endmodule
