// Bench of the converter model: pins sampled on every bit clock edge for model/converter.py.
`timescale 1ps / 1fs
module tb_converter;

  logic       train_req = 1;
  logic       dco, fco;
  logic [3:0] lanes;
  int         rows;
  real        last_edge = 0.0;
  real        shortest = 1.0e9;
  real        longest = 0.0;

  logic cfg_sclk = 0, cfg_cs_n = 1, cfg_sdio = 0;

  adc_bfm #(.INDEX(0), .OFFSET_PPM(40.0), .WANDER_PPM(30.0), .WANDER_US(20.0), .START_NS(100.0)) converter (
    .train_req, .cfg_sclk, .cfg_cs_n, .cfg_sdio, .dco, .fco, .lanes);

  // one write frame at 5.6 MHz
  task automatic cfg_write(logic [12:0] address, logic [7:0] data);
    logic [23:0] frame;
    frame = {3'b000, address, data};
    cfg_cs_n = 0;
    #(89286.0);
    for (int b = 23; b >= 0; b--) begin
      cfg_sdio = frame[b];
      #(89286.0);
      cfg_sclk = 1;
      #(89286.0);
      cfg_sclk = 0;
    end
    #(89286.0);
    cfg_cs_n = 1;
    #(178571.0);
  endtask

  // every pin change: time in fs, dco, fco, lanes 0 to 3
  int  changes = 0;
  real change_ps;

  // Copy the time to a real before scaling it, because in Verilator 5.046 a
  // product with $realtime loses the fraction of a ps.
  always @(dco or fco or lanes)
    if (changes != 0) begin
      change_ps = $realtime;
      $fwrite(changes, "%0d %b %b %b %b %b %b\n", longint'(change_ps * 1000.0), dco, fco,
              lanes[0], lanes[1], lanes[2], lanes[3]);
    end

  // one row per edge: dco, fco, ch0 high, ch0 low, ch1 high, ch1 low
  always @(posedge dco or negedge dco) begin
    $fwrite(rows, "%b %b %b %b %b %b\n", dco, fco, lanes[0], lanes[1], lanes[2], lanes[3]);
    if (last_edge > 0.0) begin
      if ($realtime - last_edge < shortest) shortest = $realtime - last_edge;
      if ($realtime - last_edge > longest) longest = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  initial begin
    string path;
    if (!$value$plusargs("rows=%s", path)) begin
      $display("FAIL: +rows needed");
      $finish;
    end
    rows = $fopen(path, "w");
    if ($value$plusargs("changes=%s", path)) changes = $fopen(path, "w");
    if ($test$plusargs("train_probe")) begin
      #(3.0e6);
      train_req = 0;
    end else begin
      // enter training, a cut frame that must change nothing, then leave training
      cfg_write(13'h019, 8'h80);
      cfg_write(13'h01A, 8'hE3);
      cfg_write(13'h00D, 8'h08);
      cfg_write(13'h0FF, 8'h01);
      #(2.0e6);
      cfg_cs_n = 0;
      for (int b = 0; b < 12; b++) begin
        #(89286.0);
        cfg_sclk = 1;
        #(89286.0);
        cfg_sclk = 0;
      end
      cfg_cs_n = 1;
      #(178571.0);
      cfg_write(13'h00D, 8'h00);
      cfg_write(13'h0FF, 8'h01);
    end
    wait (converter.next_sample == converter.sample_count);
    #(20.0e3);
    $fclose(rows);
    if (changes != 0) $fclose(changes);
    if ($value$plusargs("sent=%s", path)) begin
      int sent;
      sent = $fopen(path, "w");
      for (int n = 0; n < converter.sample_count; n++) $fwrite(sent, "%0d\n", converter.sent_ps[n]);
      $fclose(sent);
    end
    $display("edge spacing from %.4f to %.4f ps", shortest, longest);
    $display("pattern requests %0d", converter.pattern_requests);
    $finish;
  end

  // RETRAIN
  // Test mode on and off again at +retrain_us, as the capture sequencer does
  // after a clock loss. The pattern registers are still set from the first training.
  initial begin
    real retrain_us;
    if ($value$plusargs("retrain_us=%f", retrain_us)) begin
      #(retrain_us * 1.0e6);
      if ($test$plusargs("train_probe")) begin
        train_req = 1;
        #(3.0e6);
        train_req = 0;
      end else begin
        cfg_write(13'h00D, 8'h08);
        cfg_write(13'h0FF, 8'h01);
        #(1.0e6);
        cfg_write(13'h00D, 8'h00);
        cfg_write(13'h0FF, 8'h01);
      end
    end
  end

endmodule
