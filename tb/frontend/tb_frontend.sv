// Testbench of capture and two ddc: converter pins driven bit by bit with a wandering bit clock.
module tb_frontend;

  parameter string DATA_FILE    = "rows.hex";
  parameter string PATTERN_FILE = "pattern.hex";
  parameter string CAP_FILE     = "cap.txt";
  parameter string DDC_FILE     = "ddc.txt";
  parameter int    WORDS        = 20000;
  parameter int    DROP_WORD    = 0;        // word in which a DCO cycle is lost, 0 for none
  parameter int    DROP_ROW     = 0;        // first half bit of the lost cycle, 0 or 4
  parameter int    EXTRA_WORD   = 0;        // word in which the DCO makes one extra cycle, 0 for none
  parameter real   OFFSET_PPM   = 60.0;
  parameter real   WANDER_PPM   = 40.0;
  parameter real   WANDER_US    = 37.0;
  parameter int    GEAR_RESET_WORD = 0;     // word at which the gear domain alone is reset, 0 for none
  parameter int    WORD_RESET_WORD = 0;     // word at which the word domain alone is reset, 0 for none
  parameter real   CONFIG_NS    = 1500.0;   // configuration bus write of the test mode

  localparam real HALF_BIT_PS = 1.0e6 / (2.0 * 537.6);

  // PINS
  logic       dco = 0, fco = 0;
  logic [3:0] lane = '0;
  logic [7:0] data_rows [WORDS * 12];
  logic [7:0] pattern_rows [12];

  // CONVERTER
  logic pattern_mode = 0;                   // converter sends the user test pattern
  logic want_pattern = 0;
  int   word = 0;

  function automatic real half_period();
    real ppm = OFFSET_PPM + WANDER_PPM * $sin(2.0 * 3.14159265358979 * $realtime / (WANDER_US * 1.0e6));
    return HALF_BIT_PS * (1.0 + ppm * 1.0e-6);
  endfunction

  initial begin
    logic [7:0] row;
    $readmemh(DATA_FILE, data_rows);
    $readmemh(PATTERN_FILE, pattern_rows);
    for (word = 0; word < WORDS; word++) begin
      pattern_mode = want_pattern;
      for (int r = 0; r < 12; r++) begin
        row = pattern_mode ? pattern_rows[r] : data_rows[word * 12 + r];
        if (DROP_WORD != 0 && word == DROP_WORD && r >= DROP_ROW && r < DROP_ROW + 4) row[5] = 1'b0;
        dco  = row[5];
        fco  = row[4];
        lane = row[3:0];
        if (EXTRA_WORD != 0 && word == EXTRA_WORD && r == 2) begin
          // a runt low pulse inside a high half bit
          #(half_period() / 3.0);
          dco = 1'b0;
          #(half_period() / 3.0);
          dco = 1'b1;
          #(half_period() / 3.0);
        end else begin
          #(half_period());
        end
      end
    end

    // bit clock stopped, frame clock running, so the decimators drain
    for (int extra = 0; extra < 64; extra++)
      for (int r = 0; r < 12; r++) begin
        dco = 1'b0;
        fco = pattern_rows[r][4];
        #(half_period());
      end
    finish_run();
  end

  // configuration bus: test mode follows the capture's request after a delay
  initial forever begin
    wait (train_req !== want_pattern);
    #(CONFIG_NS * 1000.0);
    want_pattern = train_req;
  end

  // DUT
  logic eclk_stop = 1, div_rst = 1, rst_raw = 1;
  logic gear_rst_alone = 0, word_rst_alone = 0;
  logic gear_clk, word_clk, gear_rst, word_rst, toggle_rst;
  logic aligned, train_req;
  logic [7:0] realign_count_gray;
  logic [11:0] lane_offsets;
  logic cap_valid;
  logic [11:0] cap_ch0, cap_ch1;

  capture dut (.*);

  reset_sync u_gear_rs (.clk(gear_clk), .rst_in(rst_raw || gear_rst_alone), .rst_out(gear_rst));
  reset_sync u_word_rs (.clk(word_clk), .rst_in(rst_raw || word_rst_alone), .rst_out(word_rst));
  reset_sync u_toggle_rs (.clk(word_clk), .rst_in(rst_raw), .rst_out(toggle_rst));

  // one domain reset alone in traffic, 200 ns, at a random point of a word
  initial begin
    if (GEAR_RESET_WORD != 0) begin
      wait (word == GEAR_RESET_WORD);
      #($urandom % 11000);
      gear_rst_alone = 1;
      #200000;
      gear_rst_alone = 0;
    end
  end

  initial begin
    if (WORD_RESET_WORD != 0) begin
      wait (word == WORD_RESET_WORD);
      #($urandom % 11000);
      word_rst_alone = 1;
      #200000;
      word_rst_alone = 0;
    end
  end

  logic ddc_valid0, ddc_valid1;
  logic signed [11:0] i0, q0, i1, q1;

  ddc u_ddc0 (.clk(word_clk), .rst(word_rst), .in_valid(cap_valid), .in_sample(cap_ch0),
              .out_valid(ddc_valid0), .out_i(i0), .out_q(q0));
  ddc u_ddc1 (.clk(word_clk), .rst(word_rst), .in_valid(cap_valid), .in_sample(cap_ch1),
              .out_valid(ddc_valid1), .out_i(i1), .out_q(q1));

  // clock start in the device's order: divider reset with the edge clock stopped
  initial begin
    #20000;
    div_rst = 0;
    #5000;
    eclk_stop = 0;
    #50000;
    rst_raw = 0;
  end

  // RECORD
  int cap_fd, ddc_fd, samples = 0, outputs = 0, errors = 0;
  int last_strobe = -1, cycle = 0, worst_gap = 0;
  logic aligned_q = 0;

  initial begin
    cap_fd = $fopen(CAP_FILE, "w");
    ddc_fd = $fopen(DDC_FILE, "w");
  end

  logic word_rst_q = 0;

  always @(posedge word_clk) begin
    cycle++;
    if (word_rst && !word_rst_q && samples > 0) begin
      $fwrite(cap_fd, "reset\n");
      $fwrite(ddc_fd, "reset\n");
    end
    word_rst_q <= word_rst;
    if (cap_valid) begin
      $fwrite(cap_fd, "%0d %0d\n", $signed(cap_ch0), $signed(cap_ch1));
      samples++;
    end
    if (ddc_valid0 != ddc_valid1) begin
      $display("ERROR %0t: the two decimators are out of step", $time);
      errors++;
    end
    if (ddc_valid0) begin
      $fwrite(ddc_fd, "%0d %0d %0d %0d\n", i0, q0, i1, q1);
      outputs++;
    end
  end

  always @(posedge gear_clk) begin
    if (aligned != aligned_q)
      $display("%0t: word %0d aligned %0d realign count %0d", $time / 1000, word, aligned,
               gray_to_binary(realign_count_gray));
    aligned_q <= aligned;
  end

  function automatic int gray_to_binary(input logic [7:0] gray);
    logic [7:0] value = gray;
    for (int k = 1; k < 8; k++) value ^= gray >> k;
    return int'(value);
  endfunction

  task automatic finish_run();
    $fclose(cap_fd);
    $fclose(ddc_fd);
    $display("tb_frontend: %0d words sent, %0d sample pairs captured, %0d decimator outputs, realign count %0d",
             WORDS, samples, outputs, gray_to_binary(realign_count_gray));
    if (errors != 0) $fatal(1, "tb_frontend: %0d errors", errors);
    $finish;
  endtask

endmodule
