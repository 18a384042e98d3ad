// Capture of one dual converter: DDR lanes to 12-bit sample pairs on the word clock.
module capture #(
  parameter logic [11:0] TRAIN_PATTERN = 12'hE38,   // converter user pattern during training
  parameter int          LOCK_WORDS    = 16,
  parameter int          PREFILL       = 4,
  parameter bit          EDGE_BRIDGE   = 1'b0     // DCO through ECLKBRIDGECS, for a second edge clock on one side
) (
  // converter pads
  input  logic        dco,
  input  logic        fco,
  input  logic [3:0]  lane,                 // ch0 D[11:6], ch0 D[5:0], ch1 D[11:6], ch1 D[5:0]

  // edge clock control, held levels from the clock sequencer
  input  logic        eclk_stop,
  input  logic        div_rst,

  // clocks and their resets
  output logic        gear_clk,
  output logic        word_clk,
  input  logic        gear_rst,
  input  logic        word_rst,
  input  logic        toggle_rst,           // word clock, power-on reset only

  // gear domain status
  output logic        aligned,
  output logic        train_req,
  output logic [7:0]  realign_count_gray,

  // word domain samples
  output logic        cap_valid,
  output logic [11:0] cap_ch0,
  output logic [11:0] cap_ch1
);

  // CLOCKS
  logic eclk, eclk_in;

  if (EDGE_BRIDGE) begin : g_bridge
    ECLKBRIDGECS u_bridge (.CLK0(dco), .CLK1(dco), .SEL(1'b0), .ECSOUT(eclk_in));
  end else begin : g_direct
    assign eclk_in = dco;
  end

  ECLKSYNCB u_eclk (.ECLKI(eclk_in), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(gear_clk));

  // The frame clock goes to the primary network only. nextpnr does not let a
  // pad that feeds an IDDRX2F drive anything else, so the word boundary is
  // trained on the converter's user pattern instead of the frame clock.
  assign word_clk = fco;

  // LANES
  logic [1:0]  third;                       // group of 4 bits at the head of the history, mod 3
  logic [2:0]  boundary;                    // trained bit offset, 0 to 5
  logic [5:0]  lane_word [4];

  always_ff @(posedge gear_clk or posedge gear_rst)
    if (gear_rst) third <= 2'd0;
    else          third <= (third == 2'd2) ? 2'd0 : third + 2'd1;

  // Twelve bits arrive in three gear cycles. Words end 2 bits before the
  // head after group 1 and at the head after group 2. Each lane counts the
  // groups itself and registers its shift a cycle ahead, so that its word
  // select sees only registers of its own lane. The shift therefore follows
  // a boundary move one cycle late, and that word is among the two skipped.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [2:0] group;                      // one-hot third
    logic [2:0] shift;

    always_ff @(posedge gear_clk or posedge gear_rst)
      if (gear_rst) group <= 3'b001;
      else          group <= {group[1:0], group[2]};

    always_ff @(posedge gear_clk)
      shift <= (group[0] ? 3'd2 : 3'd0) + boundary;

    capture_lane u_lane (
      .pad(lane[l]), .eclk(eclk), .gear_clk(gear_clk), .ddr_rst(div_rst),
      .shift(shift), .word(lane_word[l]));
  end

  // The pair and its write strobe are registered once more before the
  // gearbox FIFO, so that nothing but a register drives its write side.
  logic        lane_strobe, word_strobe, write_valid;
  logic [23:0] gear_pair, write_pair;       // {ch0, ch1}
  logic        pattern_seen;
  logic        slip;

  always_ff @(posedge gear_clk or posedge gear_rst)
    if (gear_rst) begin
      lane_strobe <= 1'b0;
      word_strobe <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      lane_strobe <= third != 2'd0;
      word_strobe <= lane_strobe;
      write_valid <= word_strobe && aligned && !slip;
    end

  always_ff @(posedge gear_clk) begin
    gear_pair    <= {lane_word[0], lane_word[1], lane_word[2], lane_word[3]};
    write_pair   <= gear_pair;
    pattern_seen <= {lane_word[0], lane_word[1]} == TRAIN_PATTERN
                 && {lane_word[2], lane_word[3]} == TRAIN_PATTERN;
  end

  // TRAINING
  // Each mismatch moves the boundary one bit. The two strobes after a move
  // are still in the pipeline with the old boundary, so they are skipped.
  // Three gear cycles of words are in flight after a move, and any three
  // cycles hold exactly two strobes.
  // train_req is a register of its own rather than the inverse of aligned,
  // because an inverter shared by the host's synchronizer and the training
  // enables was placed between the two, far from the pins.
  logic [4:0] match_count;
  logic [1:0] skip;
  logic [7:0] realign_count;

  always_ff @(posedge gear_clk or posedge gear_rst)
    if (gear_rst) begin
      boundary      <= 3'd0;
      match_count   <= 5'd0;
      skip          <= 2'd0;
      aligned       <= 1'b0;
      train_req     <= 1'b1;
      realign_count <= 8'd0;
    end else if (aligned) begin
      if (slip) begin
        aligned       <= 1'b0;
        train_req     <= 1'b1;
        match_count   <= 5'd0;
        realign_count <= realign_count + 8'd1;
      end
    end else if (word_strobe) begin
      if (skip != 2'd0) begin
        skip <= skip - 2'd1;
      end else if (pattern_seen) begin
        if (match_count == 5'(LOCK_WORDS - 1)) begin
          aligned   <= 1'b1;
          train_req <= 1'b0;
        end else begin
          match_count <= 5'(darter_pkg::count_up(16'(match_count)));
        end
      end else begin
        match_count <= 5'd0;
        skip        <= 2'd2;
        boundary    <= (boundary == 3'd5) ? 3'd0 : boundary + 3'd1;
      end
    end

  // The Gray count crosses to the ctrl domain, so it is a register of its own
  // and never shows the glitches of the XOR of a count that is changing.
  always_ff @(posedge gear_clk or posedge gear_rst)
    if (gear_rst) realign_count_gray <= 8'd0;
    else          realign_count_gray <= realign_count ^ (realign_count >> 1);

  // SLIP MONITOR
  // The toggle is reset only at power-on, so that a word reset alone does not
  // look like a stopped word clock to the monitor.
  logic word_toggle;

  always_ff @(posedge word_clk or posedge toggle_rst)
    if (toggle_rst) word_toggle <= 1'b0;
    else            word_toggle <= !word_toggle;

  capture_monitor u_monitor (
    .gear_clk(gear_clk), .gear_rst(gear_rst), .word_toggle(word_toggle),
    .third(third), .arm(aligned), .slip(slip));

  // GEAR TO WORD CROSSING
  logic        rd_valid, rd_ready;
  logic [23:0] rd_data;

  // wr_ready is not used. The FIFO refuses words only while the word side is
  // in reset or clearing, and the word side starts a new stream after that.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(24), .DEPTH_LOG2(4)) u_gearbox_fifo (
    .wr_clk(gear_clk), .wr_rst(gear_rst), .wr_valid(write_valid),
    .wr_ready(), .wr_data(write_pair),
    .rd_clk(word_clk), .rd_rst(word_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
    .rd_data(rd_data));
  /* verilator lint_on PINCONNECTEMPTY */

  // WORD SIDE
  // Reading starts a few words after the first arrives and then takes one word
  // per cycle. The two clocks come from one source, so the level stays put
  // unless the gear side stops writing.
  logic [2:0] wait_count;
  logic       running;

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst) begin
      running    <= 1'b0;
      wait_count <= 3'd0;
    end else if (running) begin
      if (!rd_valid) begin
        running    <= 1'b0;
        wait_count <= 3'd0;
      end
    end else if (rd_valid) begin
      if (wait_count == 3'(PREFILL - 1)) running <= 1'b1;
      else wait_count <= wait_count + 3'd1;
    end else begin
      wait_count <= 3'd0;
    end

  assign rd_ready = running;

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst) cap_valid <= 1'b0;
    else          cap_valid <= running && rd_valid;

  always_ff @(posedge word_clk) begin
    cap_ch0 <= rd_data[23:12];
    cap_ch1 <= rd_data[11:0];
  end

endmodule
