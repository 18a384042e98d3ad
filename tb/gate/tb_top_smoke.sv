// Top-level smoke bench: reset, host port registers, converter clocks and the link's alignment and idle groups.
`timescale 1ps / 1fs
module tb_top_smoke;

  localparam real         REF_HALF_PS = 1.0e6 / (2.0 * 44.8);
  localparam real         SCK_HALF_PS = 125000.0;             // 4 MHz
  localparam real         HALF_BIT_PS = 1.0e6 / (2.0 * 537.6);
  localparam logic [11:0] PATTERN     = 12'hE38;
  localparam logic [43:0] ALIGN_SYNC  = 44'hB38F0E5AC6D;
  localparam logic [47:0] IDLE_WORD   = 48'hF0F0F0F0F0F0;

  // CLOCK AND RESET
  logic ref_clk = 1'b0;
  logic reset_n = 1'b0;
  logic released = 1'b0;                    // reset_n high and the clocks settled

  always #(REF_HALF_PS) ref_clk = !ref_clk;

  // PINS
  logic       qspi_sck = 1'b0;
  logic       qspi_cs_n = 1'b1;
  logic [3:0] host_io = 4'b0;
  logic       host_oe = 1'b0;
  tri1  [3:0] qspi_io;
  tri1        cfg_sdio;
  wire        host_irq_n, cfg_sclk, link_clk;
  wire  [2:0] cfg_cs_n;
  wire  [4:0] link_d;
  logic [2:0] adc_dco = 3'b0, adc_fco = 3'b0;
  logic [3:0] adc_d [3];

  assign qspi_io = host_oe ? host_io : 4'bz;

  darter_top dut (
    .ref_clk, .reset_n,
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n,
    .cfg_sclk, .cfg_sdio, .cfg_cs_n,
    .adc0_dco(adc_dco[0]), .adc0_fco(adc_fco[0]), .adc0_d(adc_d[0]),
    .adc1_dco(adc_dco[1]), .adc1_fco(adc_fco[1]), .adc1_d(adc_d[1]),
    .adc2_dco(adc_dco[2]), .adc2_fco(adc_fco[2]), .adc2_d(adc_d[2]),
    .link_clk, .link_d
  );

  // CONVERTERS
  // Each converter sends its test pattern on both channels from its own
  // start time, so the capture units align and the word domains leave reset.
  for (genvar k = 0; k < 3; k++) begin : g_converter
    initial begin
      adc_d[k] = 4'b0;
      #(1500.0e3 + 700.0e3 * k);
      forever
        for (int b = 0; b < 6; b++) begin
          adc_d[k]   = {PATTERN[5 - b], PATTERN[11 - b], PATTERN[5 - b], PATTERN[11 - b]};
          adc_fco[k] = b < 3;
          #(HALF_BIT_PS);
          adc_dco[k] = (b % 2) == 0;
          #(HALF_BIT_PS);
        end
    end
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string text);
    if (ok) passed++;
    else    failed++;
    $display("CHECK %s: %s", ok ? "pass" : "FAIL", text);
    $fflush;
  endtask

  // HOST PORT
  task automatic spi_out(logic [3:0] nibble);
    host_io = nibble;
    host_oe = 1'b1;
    #(SCK_HALF_PS);
    qspi_sck = 1'b1;
    #(SCK_HALF_PS);
    qspi_sck = 1'b0;
  endtask

  task automatic spi_in(output logic [3:0] nibble);
    host_oe = 1'b0;
    #(SCK_HALF_PS);
    qspi_sck = 1'b1;
    nibble = qspi_io;
    #(SCK_HALF_PS);
    qspi_sck = 1'b0;
  endtask

  task automatic spi_begin(logic [7:0] command);
    qspi_cs_n = 1'b0;
    #(SCK_HALF_PS);
    spi_out(command[7:4]);
    spi_out(command[3:0]);
  endtask

  task automatic spi_end();
    host_oe = 1'b0;
    #(SCK_HALF_PS);
    qspi_cs_n = 1'b1;
    #(2.0 * SCK_HALF_PS);
  endtask

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    spi_begin(8'h02);
    for (int n = 3; n >= 0; n--) spi_out(address[4 * n +: 4]);
    for (int n = 7; n >= 0; n--) spi_out(data[4 * n +: 4]);
    spi_end();
  endtask

  task automatic host_read(logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [3:0] nibble;
    spi_begin(8'h0B);
    for (int n = 3; n >= 0; n--) spi_out(address[4 * n +: 4]);
    spi_in(nibble);
    spi_in(nibble);
    for (int n = 1; n >= 0; n--) begin
      spi_in(nibble);
      status[4 * n +: 4] = nibble;
    end
    for (int n = 7; n >= 0; n--) begin
      spi_in(nibble);
      data[4 * n +: 4] = nibble;
    end
    spi_end();
  endtask

  // LINK LANES
  // Every lane is sampled on both edges of the forwarded clock, as the
  // decoder board does, and searched for its alignment word and idle words.
  logic [47:0] history [5];
  int          align_hits [5];
  int          idle_hits [5];
  int          idle_run [5];

  initial
    for (int l = 0; l < 5; l++) begin
      history[l]    = 48'b0;
      align_hits[l] = 0;
      idle_hits[l]  = 0;
      idle_run[l]   = 0;
    end

  always @(posedge link_clk or negedge link_clk)
    for (int l = 0; l < 5; l++) begin
      history[l] = {history[l][46:0], link_d[l]};
      if (history[l] === {ALIGN_SYNC, 4'(l)}) align_hits[l]++;
      // idle words are counted once per 48 bits, not at every phase of the run
      if (history[l] === IDLE_WORD && idle_run[l] == 0) begin
        idle_hits[l]++;
        idle_run[l] = 48;
      end
      if (idle_run[l] > 0) idle_run[l]--;
    end

  function automatic int lanes_with(bit align, int minimum);
    int count = 0;
    for (int l = 0; l < 5; l++)
      if ((align ? align_hits[l] : idle_hits[l]) >= minimum) count++;
    return count;
  endfunction

  // MAIN SEQUENCE
  logic [7:0]  status;
  logic [31:0] data;
  real         limit_us = 400.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(2.0e6);
    reset_n = 1'b1;
    #(1.0e6);
    released = 1'b1;

    for (int tries = 0; tries < 40; tries++) begin
      host_read(16'h0004, status, data);
      if (status == 8'h00 && data[1:0] == 2'b11 && data[12:11] == 2'b00) break;
    end
    check(status == 8'h00 && data[1:0] == 2'b11 && data[12:11] == 2'b00,
          $sformatf("PLLs locked and proc and link released, CLOCK_STATUS %08h status %02h at %.1f us",
                    data, status, $realtime / 1.0e6));

    host_read(16'h0000, status, data);
    check(status == 8'h00 && data == 32'h44524551, $sformatf("ID reads %08h, status %02h", data, status));

    host_write(16'h0003, 32'h0000_0040);
    host_read(16'h0003, status, data);
    check(status == 8'h00 && data == 32'h0000_0040, $sformatf("INT_ENABLE reads %08h after writing 00000040", data));

    host_write(16'h0010, 32'h0000_2E11);
    host_read(16'h0010, status, data);
    check(status == 8'h00 && data == 32'h0000_2E11, $sformatf("SECTOR_CONTROL 0 reads %08h after writing 00002e11", data));

    while (!(lanes_with(1, 1) == 5 && lanes_with(0, 8) == 5) && $realtime < limit_us * 1.0e6) #(1.0e6);
    check(lanes_with(1, 1) == 5, $sformatf("alignment word on every lane (hits %0d %0d %0d %0d %0d) at %.1f us",
          align_hits[0], align_hits[1], align_hits[2], align_hits[3], align_hits[4], $realtime / 1.0e6));
    check(lanes_with(0, 8) == 5, $sformatf("idle words on every lane (%0d %0d %0d %0d %0d)",
          idle_hits[0], idle_hits[1], idle_hits[2], idle_hits[3], idle_hits[4]));

    // converter domains out of reset and every capture unit aligned
    for (int tries = 0; tries < 100; tries++) begin
      host_read(16'h0004, status, data);
      if (status == 8'h00 && data[4:2] == 3'b111 && data[10:8] == 3'b000) break;
    end
    check(status == 8'h00 && data[4:2] == 3'b111 && data[10:8] == 3'b000,
          $sformatf("converter clocks good and domains released, CLOCK_STATUS %08h at %.1f us", data, $realtime / 1.0e6));
    for (int k = 0; k < 3; k++) begin
      for (int tries = 0; tries < 40; tries++) begin
        host_read(16'(16 * (k + 1) + 4), status, data);
        if (status == 8'h00 && data[31]) break;
      end
      check(status == 8'h00 && data[31], $sformatf("capture %0d aligned, CAPTURE_STATUS %08h status %02h at %.1f us",
            k, data, status, $realtime / 1.0e6));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == 10) $display("PASS");
    else                             $display("FAIL");
    $fflush;

    // The four-state run keeps the design running until its monitor stops.
    if (!$test$plusargs("hold")) $finish;
  end

  initial begin
    #1;
    #((limit_us + 200.0) * 1.0e6);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
