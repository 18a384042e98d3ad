// Testbench of capture alone, with every lane at its own skew against lane 0.
module tb_lanes;

  parameter string DATA_FILE    = "rows.hex";
  parameter string PATTERN_FILE = "pattern.hex";
  parameter int    WORDS        = 3000;
  parameter real   OFFSET_PPM   = 60.0;
  parameter real   WANDER_PPM   = 40.0;
  parameter real   WANDER_US    = 37.0;
  parameter real   CONFIG_NS    = 1500.0;   // configuration bus write of the test mode

  localparam real HALF_BIT_PS = 1.0e6 / (2.0 * 537.6);

  // LANE DELAYS
  // +lag<l>=<bits> makes lane l late against lane 0 (negative: early), and
  // +base=<bits> delays every lane against the bit and frame clocks, so that
  // lane 0 trains at another offset. A lane's delay is base + lag, 0 to 7 bits.
  int lag [4] = '{0, 0, 0, 0};
  int base = 3;
  int delay [4];

  initial begin
    void'($value$plusargs("base=%d", base));
    for (int l = 1; l < 4; l++) void'($value$plusargs($sformatf("lag%0d=%%d", l), lag[l]));
    for (int l = 0; l < 4; l++) begin
      delay[l] = base + lag[l];
      if (delay[l] < 0 || delay[l] > 7) $fatal(1, "tb_lanes: lane %0d delay %0d bits, must be 0 to 7", l, delay[l]);
    end
    $display("tb_lanes: lane lags against lane 0 %0d %0d %0d %0d bits, common delay %0d bits", lag[0], lag[1], lag[2],
             lag[3], base);
  end

  // PINS
  logic       dco = 0, fco = 0;
  logic [3:0] lane = '0;
  logic [7:0] data_rows [WORDS * 12];
  logic [7:0] pattern_rows [12];
  logic [3:0] sent [16];                    // converter lane bits per half bit, newest first

  // CONVERTER
  logic pattern_mode = 0;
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
    foreach (sent[n]) sent[n] = '0;
    for (word = 0; word < WORDS; word++) begin
      pattern_mode = want_pattern;
      for (int r = 0; r < 12; r++) begin
        row = pattern_mode ? pattern_rows[r] : data_rows[word * 12 + r];
        for (int n = 15; n > 0; n--) sent[n] = sent[n - 1];
        sent[0] = row[3:0];
        dco = row[5];
        fco = row[4];
        for (int l = 0; l < 4; l++) lane[l] = sent[2 * delay[l]][l];
        #(half_period());
      end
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
  logic gear_clk, word_clk, gear_rst, word_rst, toggle_rst;
  logic aligned, train_req;
  logic [7:0] realign_count_gray;
  logic cap_valid;
  logic [11:0] cap_ch0, cap_ch1;

  capture dut (
    .dco, .fco, .lane, .eclk_stop, .div_rst,
    .gear_clk, .word_clk, .gear_rst, .word_rst, .toggle_rst,
    .aligned, .train_req, .realign_count_gray,
    .cap_valid, .cap_ch0, .cap_ch1);

  reset_sync u_gear_rs (.clk(gear_clk), .rst_in(rst_raw), .rst_out(gear_rst));
  reset_sync u_word_rs (.clk(word_clk), .rst_in(rst_raw), .rst_out(word_rst));
  reset_sync u_toggle_rs (.clk(word_clk), .rst_in(rst_raw), .rst_out(toggle_rst));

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
  int cap_fd, samples = 0, rises = 0, falls = 0, aligned_word = -1;
  logic aligned_q = 0;

  initial begin
    string path = "cap.txt";
    void'($value$plusargs("cap=%s", path));
    cap_fd = $fopen(path, "w");
  end

  always @(posedge word_clk)
    if (cap_valid) begin
      $fwrite(cap_fd, "%0d %0d\n", $signed(cap_ch0), $signed(cap_ch1));
      samples++;
    end

  always @(posedge gear_clk) begin
    if (aligned && !aligned_q) begin
      rises++;
      if (aligned_word < 0) aligned_word = word;
    end
    if (!aligned && aligned_q) falls++;
    aligned_q <= aligned;
  end

  function automatic int gray_to_binary(input logic [7:0] gray);
    logic [7:0] value = gray;
    for (int k = 1; k < 8; k++) value ^= gray >> k;
    return int'(value);
  endfunction

  // CHECKS
  // The pairs themselves are judged by check_lanes.py.
  task automatic finish_run();
    int failed = 0;
    $fclose(cap_fd);
    if (rises != 1 || falls != 0 || train_req !== 1'b0) begin
      $display("FAIL tb_lanes: aligned rose %0d times and fell %0d times, train_req %b at the end", rises, falls,
               train_req);
      failed++;
    end
    if (gray_to_binary(realign_count_gray) != 0) begin
      $display("FAIL tb_lanes: realign count %0d", gray_to_binary(realign_count_gray));
      failed++;
    end
    $display("tb_lanes: %0d words sent, aligned in word %0d, %0d sample pairs captured, %0d failed", WORDS,
             aligned_word, samples, failed);
    $finish;
  endtask

endmodule
