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
  output logic [11:0] lane_offsets,         // lane l in bits 3l+2 to 3l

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
  logic [1:0] third;                        // group of 4 bits at the head of the history, mod 3
  logic [2:0] offset [4];                   // trained bit offset of each lane, 0 to 5
  logic [5:0] lane_word [4];
  logic [5:0] pair_word [4];                // lane word of lane 0's sample
  logic [3:0] lane_done;                    // pattern in the lane's last LOCK_WORDS words
  logic       lane_strobe, word_strobe;
  logic       slip;

  always_ff @(posedge gear_clk or posedge gear_rst)
    if (gear_rst) third <= 2'd0;
    else          third <= (third == 2'd2) ? 2'd0 : third + 2'd1;

  // Every lane repeats the pattern word, so an offset alone does not tell
  // which sample a word belongs to. The skew of a lane against lane 0 is
  // read as -3 to +2 bits, so its word of lane 0's sample is its own word of
  // the same strobe, of the next one or of the one before. Lane 0 is held
  // one word, and each other lane 0, 1 or 2 words.
  function automatic logic [1:0] words_held(logic [2:0] reference, logic [2:0] own);
    if (4'(own) >= 4'(reference) + 4'd3)      return 2'd0;
    else if (4'(own) + 4'd4 <= 4'(reference)) return 2'd2;
    else                                      return 2'd1;
  endfunction

  // Twelve bits arrive in three gear cycles. Words end 2 bits before the
  // head after group 1 and at the head after group 2, plus the offset. Each
  // lane counts the groups itself and registers its shift a cycle ahead, so
  // that its word select sees only registers of its own lane. The shift
  // therefore follows an offset move one cycle late, and that word is among
  // the two skipped.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    localparam logic [5:0] LANE_PATTERN = (l % 2 == 0) ? TRAIN_PATTERN[11:6] : TRAIN_PATTERN[5:0];

    logic [2:0] group;                      // one-hot third
    logic [2:0] shift;
    logic [2:0] own_offset;
    logic       seen;
    logic [1:0] skip;
    logic [$clog2(LOCK_WORDS)-1:0] count;
    logic       full;
    logic [5:0] last_word;

    always_ff @(posedge gear_clk or posedge gear_rst)
      if (gear_rst) group <= 3'b001;
      else          group <= {group[1:0], group[2]};

    always_ff @(posedge gear_clk)
      shift <= (group[0] ? 3'd2 : 3'd0) + own_offset;

    capture_lane u_lane (
      .pad(lane[l]), .eclk(eclk), .gear_clk(gear_clk), .ddr_rst(div_rst),
      .shift(shift), .word(lane_word[l]));

    always_ff @(posedge gear_clk)
      seen <= lane_word[l] == LANE_PATTERN;

    // A word is in lane_word on the cycles where group[1] is low.
    always_ff @(posedge gear_clk)
      if (!group[1]) last_word <= lane_word[l];

    if (l == 0) begin : g_reference
      assign pair_word[l] = last_word;
    end else begin : g_skewed
      logic [1:0] held;
      logic [5:0] older_word;

      always_ff @(posedge gear_clk) begin
        held <= words_held(offset[0], own_offset);
        if (!group[1]) older_word <= last_word;
      end

      assign pair_word[l] = held == 2'd0 ? lane_word[l] : held == 2'd1 ? last_word : older_word;
    end

    // A miss moves the lane's own offset one bit. The two strobes after a
    // move are still in the pipeline with the old offset, so they are
    // skipped. Three gear cycles of words are in flight after a move, and
    // any three cycles hold exactly two strobes.
    always_ff @(posedge gear_clk or posedge gear_rst)
      if (gear_rst) begin
        own_offset <= 3'd0;
        skip       <= 2'd0;
        count      <= '0;
        full       <= 1'b0;
      end else if (aligned) begin
        if (slip) begin
          count <= '0;
          full  <= 1'b0;
        end
      end else if (word_strobe) begin
        if (skip != 2'd0) begin
          skip <= skip - 2'd1;
        end else if (seen) begin
          if (!full) begin
            count <= $bits(count)'(darter_pkg::count_up(16'(count)));
            full  <= count == $bits(count)'(LOCK_WORDS - 2);
          end
        end else begin
          count      <= '0;
          full       <= 1'b0;
          skip       <= 2'd2;
          own_offset <= (own_offset == 3'd5) ? 3'd0 : own_offset + 3'd1;
        end
      end

    assign offset[l]    = own_offset;
    assign lane_done[l] = seen && full;
  end

  assign lane_offsets = {offset[3], offset[2], offset[1], offset[0]};

  // The pair and its write strobe are registered once more before the
  // gearbox FIFO, so that nothing but a register drives its write side.
  logic        write_valid;
  logic [23:0] gear_pair, write_pair;       // {ch0, ch1}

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
    gear_pair  <= {pair_word[0], pair_word[1], pair_word[2], pair_word[3]};
    write_pair <= gear_pair;
  end

  // TRAINING
  // The unit aligns once every lane has shown the pattern in 16 words in a
  // row. train_req is a register of its own rather than the inverse of
  // aligned, because an inverter shared by the host's synchronizer and the
  // training enables was placed between the two, far from the pins.
  logic [7:0] realign_count;

  always_ff @(posedge gear_clk or posedge gear_rst)
    if (gear_rst) begin
      aligned       <= 1'b0;
      train_req     <= 1'b1;
      realign_count <= 8'd0;
    end else if (aligned) begin
      if (slip) begin
        aligned       <= 1'b0;
        train_req     <= 1'b1;
        realign_count <= realign_count + 8'd1;
      end
    end else if (word_strobe && &lane_done) begin
      aligned   <= 1'b1;
      train_req <= 1'b0;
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
