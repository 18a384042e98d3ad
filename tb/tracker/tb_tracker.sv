// Bench for the tracking unit against the stream written by gen.py.
`timescale 1ns / 1ps

module tb_tracker #(
  parameter bit NOISE = 1'b0
);
  import darter_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic sector_rst = 1'b0;

  always #4.464 clk = !clk;

  // DUT PORTS
  logic         bin_valid [2], bin_first [2], bin_last [2];
  logic [10:0]  bin_index [2];
  logic [17:0]  bin_i [2], bin_q [2];
  sym_tag_t     bin_tag [2];
  logic         cls_valid = 1'b0, cls_data = 1'b0;
  logic [7:0]   cls_seq = '0;
  logic [31:0]  cls_header = '0;
  logic         est_req = 1'b0, est_gnt, est_we = 1'b0, est_re = 1'b0, est_done = 1'b0;
  logic [10:0]  est_addr = '0, est_raddr = '0;
  logic [107:0] est_wdata = '0, est_rdata;
  logic         eq_valid, eq_ready, eq_first, eq_last;
  logic [31:0]  eq_header;
  logic [47:0]  eq_data;
  logic [15:0]  overrun_count;

  // The gate-level netlist is built with the default NOISE = 0 and has no parameters.
`ifdef GATE_LEVEL
  tracker dut (
`else
  tracker #(.NOISE(NOISE)) dut (
`endif
    .clk, .rst, .sector_rst,
    .bin0_valid(bin_valid[0]), .bin0_first(bin_first[0]), .bin0_last(bin_last[0]), .bin0_index(bin_index[0]),
    .bin0_i(bin_i[0]), .bin0_q(bin_q[0]), .bin0_tag(bin_tag[0]),
    .bin1_valid(bin_valid[1]), .bin1_first(bin_first[1]), .bin1_last(bin_last[1]), .bin1_index(bin_index[1]),
    .bin1_i(bin_i[1]), .bin1_q(bin_q[1]), .bin1_tag(bin_tag[1]),
    .cls_valid, .cls_seq, .cls_data, .cls_header,
    .est_req, .est_gnt, .est_addr, .est_we, .est_wdata, .est_re, .est_raddr, .est_rdata, .est_done,
    .eq_valid, .eq_ready, .eq_first, .eq_last, .eq_header, .eq_data, .overrun_count
  );

  // SETTINGS
  int ready_percent = 50;
  int lag = 0;
  int bad_grant = 0;
  int overruns = 0;
  int dropped = 0;
  int unit_resets = 0;
  string stimulus_file, expected_file;

  // STIMULUS STORE FOR ONE SYMBOL
  logic [17:0] sym_i0 [2048], sym_q0 [2048], sym_i1 [2048], sym_q1 [2048];

  function automatic logic [10:0] bit_reverse(input logic [10:0] n);
    for (int b = 0; b < 11; b++) bit_reverse[b] = n[10 - b];
  endfunction

  task automatic drive_port(input int a, input int seq, input int delay);
    repeat (delay) @(posedge clk);
    for (int n = 0; n < 2048; n++) begin
      logic [10:0] index;
      index = bit_reverse(11'(n));
      bin_valid[a] <= 1'b1;
      bin_first[a] <= n == 0;
      bin_last[a]  <= n == 2047;
      bin_index[a] <= index;
      bin_i[a]     <= a == 0 ? sym_i0[index] : sym_i1[index];
      bin_q[a]     <= a == 0 ? sym_q0[index] : sym_q1[index];
      bin_tag[a]   <= '{sector: 2'd0, seq: 8'(seq)};
      @(posedge clk);
    end
    bin_valid[a] <= 1'b0;
    bin_first[a] <= 1'b0;
    bin_last[a]  <= 1'b0;
  endtask

  // LINK SIDE
  logic [31:0] lfsr = 32'h1234_5678;
  int          errors = 0;
  int          words = 0;
  int          expected_count = 0;
  logic [49:0] expected_words [$];
  bit          expected_noise [$];          // the word is a noise word
  int          noise_words = 0, noise_errors = 0;

  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    eq_ready <= (lfsr[15:0] % 100) < ready_percent;
  end

  localparam logic [49:0] MARK = '1;

  // The W-clamped bit of every header is also reported on its own, and the
  // headers of the first symbol after each estimate are listed.
  int headers = 0;
  int clamp_headers [2] = '{0, 0};

  // CLIPPED BIT
  // Bit 2 of a header must be set exactly when a value of the data symbol
  // before it, across an estimate too, was saturated to s12. A saturated
  // value is taken to be one at the s12 limits. The first header after a
  // reset has no data symbol before it and is not judged.
  bit clip_known = 1'b0, clip_last = 1'b0, clip_seen = 1'b0;
  int output_headers = 0;
  int clip_headers [2] = '{0, 0};
  int clip_after_estimate = 0;
  int clip_errors = 0;

  always @(posedge clk)
    if (rst || sector_rst) begin
      clip_known = 1'b0;
      clip_seen  = 1'b0;
    end

  function automatic bit at_limit(input logic [47:0] word);
    for (int p = 0; p < 4; p++)
      if (word[12 * p +: 12] == 12'h7FF || word[12 * p +: 12] == 12'h800) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void judge_clip(input bit noise_word);
    if (eq_first) begin
      if (clip_known) begin
        clip_headers[clip_last]++;
        if (clip_last && eq_header[3]) clip_after_estimate++;
        if (eq_header[2] !== clip_last) begin
          $display("ERROR: header %0d clipped bit %0d, expected %0d", output_headers, eq_header[2], clip_last);
          clip_errors++;
        end
      end
      output_headers++;
      clip_seen = 1'b0;
    end else if (!noise_word) begin
      clip_seen |= at_limit(eq_data);
      if (eq_last) begin
        clip_last  = clip_seen;
        clip_known = 1'b1;
      end
    end
  endfunction

  always @(posedge clk)
    if (eq_valid && eq_ready) begin
      logic [49:0] got, want;
      bit          noise_word;
      got = {eq_first, eq_last, eq_first ? {16'd0, eq_header} : eq_data};
      noise_word = 1'b0;
      if (expected_words.size() == 0) begin
        $display("ERROR: unexpected word %h", got);
        errors++;
      end else begin
        want = expected_words.pop_front();
        noise_word = expected_noise.pop_front();
        if (noise_word) begin
          noise_words++;
          if (got !== want) begin
            if (noise_errors < 10) $display("ERROR: noise word %0d got %h expected %h", words, got, want);
            noise_errors++;
          end
        end
        if (got !== want) begin
          if (errors < 10) $display("ERROR: word %0d got %h expected %h", words, got, want);
          errors++;
        end
        if (eq_first && want[49]) begin
          clamp_headers[want[1]]++;
          if (want[3])
            $display("header %0d, first after an estimate: status %h, W-clamped bit %0d, expected %0d",
                     headers, eq_header[7:0], eq_header[1], want[1]);
          if (eq_header[1] !== want[1])
            $display("ERROR: header %0d W-clamped bit %0d, expected %0d", headers, eq_header[1], want[1]);
          headers++;
        end
      end
      judge_clip(noise_word);
      words++;
    end

  // OUTPUTS IN RESET
  // Sampled on the falling edge, because the resets act asynchronously on
  // the edge that raises them.
  int reset_output_errors = 0;

  always @(negedge clk)
    if ((rst || sector_rst) && (est_gnt || eq_valid)) begin
      if (reset_output_errors < 5)
        $display("ERROR: est_gnt %0d, eq_valid %0d while the unit is in reset", est_gnt, eq_valid);
      reset_output_errors++;
    end

  // R10 CHECK
  // The unit's own assertion stops the run; this counts the same event for the summary.
  int r10_events = 0;
`ifndef GATE_LEVEL
  always @(posedge clk)
    if (est_we && dut.h_busy) r10_events++;
`endif

  // ESTIMATOR READ-BACK
  // Each write is joined by a read of the bin written four cycles earlier, as
  // in the estimator's read-modify-write.
  logic [107:0] est_written [1536];
  logic [1:0]   est_read_valid = '0;
  logic [10:0]  est_read_addr [2];
  int           est_reads = 0;
  int           est_read_errors = 0;

  always @(posedge clk) begin
    est_read_valid   <= {est_read_valid[0], est_re && est_gnt};
    est_read_addr[0] <= est_raddr;
    est_read_addr[1] <= est_read_addr[0];
    if (est_we && est_gnt) est_written[est_addr] <= est_wdata;
    if (est_read_valid[1]) begin
      est_reads++;
      if (est_rdata !== est_written[est_read_addr[1]]) begin
        if (est_read_errors < 5)
          $display("ERROR: H read of bin %0d got %h expected %h", est_read_addr[1], est_rdata,
                   est_written[est_read_addr[1]]);
        est_read_errors++;
      end
    end
  end

  // PASS LENGTHS
  int pass_start = 0;
  int pass_cycles = 0;
  int pass_count = 0;
  int pass_max = 0;

  // The pass timing reads the unit's own state, which a netlist does not keep.
`ifndef GATE_LEVEL
  always @(posedge clk) begin
    pass_cycles++;
    if (dut.pass.name() == "PILOT_ISSUE" && dut.position == 0 && dut.adv) pass_start = pass_cycles;
    if (dut.pass.name() == "MAIN_DRAIN" && dut.adv && !dut.busy) begin
      pass_count++;
      if (pass_cycles - pass_start > pass_max) pass_max = pass_cycles - pass_start;
    end
  end
`endif

  // W STORE CHECK
  // Each inversion pass runs from est_done to the take of the next data
  // symbol. It must write the model's W word of every used bin exactly once,
  // the last of them within w_bound cycles of est_done.
  int           w_failures = 0;
`ifndef GATE_LEVEL
  int           w_bound = 0;
  int           w_fd = 0;
  int           w_passes = 0;
  string        w_file;
  logic [107:0] w_expected [1536];
  bit           w_clamp [1536];
  bit           w_written [1536];
  bit           w_open = 0;
  int           w_cycle = 0;
  int           w_start, w_last, w_writes, w_mismatches, w_errors;

  initial begin
    if (!$value$plusargs("w_expected=%s", w_file)) $fatal(1, "no +w_expected");
    if (!$value$plusargs("w_bound=%d", w_bound)) $fatal(1, "no +w_bound");
    w_fd = $fopen(w_file, "r");
    if (w_fd == 0) $fatal(1, "cannot open %s", w_file);
  end

  function automatic void w_pass_start();
    string tag;
    int    clamp;
    if ($fscanf(w_fd, "%s", tag) != 1 || tag != "P")
      $fatal(1, "no W words for inversion pass %0d in %s", w_passes, w_file);
    for (int u = 0; u < 1536; u++) begin
      if ($fscanf(w_fd, "%h %d", w_expected[u], clamp) != 2)
        $fatal(1, "short W words for inversion pass %0d in %s", w_passes, w_file);
      w_clamp[u]   = clamp != 0;
      w_written[u] = 1'b0;
    end
    w_open       = 1'b1;
    w_start      = w_cycle;
    w_last       = -1;
    w_writes     = 0;
    w_mismatches = 0;
    w_errors     = 0;
  endfunction

  function automatic void w_pass_end(input int take);
    int clamped = 0;
    int last = w_last < 0 ? -1 : w_last - w_start;
    for (int u = 0; u < 1536; u++) begin
      if (!w_written[u]) begin
        if (w_errors < 10)
          $display("ERROR: inversion pass %0d, W of bin %0d not written, expected %h", w_passes, u, w_expected[u]);
        w_errors++;
      end
      clamped += int'(w_clamp[u]);
    end
    if (last > w_bound) begin
      $display("ERROR: inversion pass %0d, last W write %0d cycles after est_done, later than the bound of %0d",
               w_passes, last, w_bound);
      w_errors++;
    end
    $display("inversion pass %0d: %0d W writes, %0d mismatches, %0d clamped bins, last W write %0d cycles after est_done, %s",
             w_passes, w_writes, w_mismatches, clamped, last,
             take < 0 ? "no data symbol taken after it" : $sformatf("first data symbol taken %0d cycles after est_done", take - w_start));
    w_open = 1'b0;
    w_passes++;
    if (w_errors != 0) begin
      $display("ERROR: W store check failed on inversion pass %0d", w_passes - 1);
      w_failures++;
    end
  endfunction

  // RESET IN A PASS
  // A sector reset or the unit's own reset ends the open pass. The words
  // written before it must still be the model's, the others are never
  // written, and until the next est_done the unit must neither write W nor
  // take a data symbol.
  bit    w_stopped = 0;
  int    w_cuts = 0;
  string cut_pass;
  string cut_reset = "unit";
  int    cut_position, cut_cycle;

  always @(negedge clk)
    if (!sector_rst && !rst) begin
      cut_pass     = dut.pass.name();
      if (cut_pass != "INV_ISSUE" && cut_pass != "INV_DRAIN") cut_pass = $sformatf("pass state %0d", dut.pass);
      cut_position = dut.position;
      cut_cycle    = w_cycle - w_start;
    end

  function automatic void w_pass_cut();
    $display("inversion pass %0d cut by a %s reset %0d cycles after est_done in %s at slot %0d: %0d W writes, %0d mismatches, %0d words not written",
             w_passes, cut_reset, cut_cycle, cut_pass, cut_position, w_writes, w_mismatches, 1536 - w_writes);
    w_open = 1'b0;
    w_passes++;
    w_cuts++;
    if (w_errors != 0) begin
      $display("ERROR: W store check failed on inversion pass %0d", w_passes - 1);
      w_failures++;
    end
  endfunction

  // The window closes on the unit's own take, before the main pass writes any W.
  always @(posedge clk) begin
    w_cycle++;

    if (w_open && dut.w_store.we) begin
      logic [10:0]  address;
      logic [107:0] word;
      address = dut.w_store.waddr;
      word    = dut.w_store.wdata;
      w_writes++;
      w_last = w_cycle;
      if (address >= 11'd1536) begin
        $display("ERROR: inversion pass %0d, W write to address %0d beyond the used bins, written %h",
                 w_passes, address, word);
        w_errors++;
      end else begin
        if (w_written[address]) begin
          $display("ERROR: inversion pass %0d, W of bin %0d written again, written %h, expected %h",
                   w_passes, address, word, w_expected[address]);
          w_errors++;
        end
        if (word !== w_expected[address]) begin
          if (w_mismatches < 10)
            $display("ERROR: inversion pass %0d, W of bin %0d written %h, expected %h",
                     w_passes, address, word, w_expected[address]);
          w_mismatches++;
          w_errors++;
        end
        w_written[address] = 1'b1;
      end
    end

    if (sector_rst || rst) begin
      cut_reset = rst ? "unit" : "sector";
      if (w_open) w_pass_cut();
      w_stopped = 1'b1;
    end else if (w_stopped) begin
      if (dut.w_store.we) begin
        $display("ERROR: W of bin %0d written after the %s reset, before the next estimate", dut.w_store.waddr,
                 cut_reset);
        w_failures++;
      end
      if (dut.take_valid) begin
        $display("ERROR: data symbol taken after the %s reset, before the next estimate", cut_reset);
        w_failures++;
      end
    end

    if (w_open && (dut.take_valid || (est_done && est_gnt)))
      w_pass_end(dut.take_valid ? w_cycle : -1);
    if (est_done && est_gnt) begin
      w_stopped = 1'b0;
      w_pass_start();
    end
  end

  // STATE AFTER A RESET
  // The pair flag and the X26 and X35 counters must read zero on the first
  // cycle after either reset falls, before adv can move them.
  bit was_reset = 1'b1;
  int reset_ends = 0;

  always @(negedge clk) begin
    if (was_reset && !rst && !sector_rst) begin
      reset_ends++;
      if (dut.datapath.pair_pass !== 1'b0 || dut.datapath.tap_used[0] !== 11'd0
          || dut.datapath.tap_used[1] !== 11'd0) begin
        $display("ERROR: after the %s reset pair_pass %0d, X26 counter %0d, X35 counter %0d, expected zero",
                 cut_reset, dut.datapath.pair_pass, dut.datapath.tap_used[0], dut.datapath.tap_used[1]);
        w_failures++;
      end
    end
    was_reset = rst || sector_rst;
  end

  // end of run
  function automatic void w_finish();
    string tag;
    if (w_open) w_pass_end(-1);
    if ($fscanf(w_fd, "%s", tag) == 1) begin
      $display("ERROR: W words of inversion pass %0d given, but the pass never started", w_passes);
      w_failures++;
    end
    if (w_passes == 0) begin
      $display("ERROR: no inversion pass checked");
      w_failures++;
    end
    $fclose(w_fd);
  endfunction
`endif

  // ESTIMATOR SIDE
  task automatic take_grant();
    est_req <= 1'b1;
    @(posedge clk);
    if (!bad_grant)
      while (!est_gnt) @(posedge clk);
  endtask

  task automatic write_estimate(input int fd);
    logic [107:0] word;
    for (int u = 0; u < 1536; u++) begin
      if ($fscanf(fd, "%h", word) != 1) $fatal(1, "short estimate");
      est_we    <= 1'b1;
      est_addr  <= 11'(u);
      est_wdata <= word;
      est_re    <= u >= 4;
      est_raddr <= 11'(u - 4);
      @(posedge clk);
    end
    est_we   <= 1'b0;
    est_re   <= 1'b0;
    est_req  <= 1'b0;
    est_done <= 1'b1;
    @(posedge clk);
    est_done <= 1'b0;
  endtask

  // COMMANDS
  initial begin
    int fd, count, seq, data;
    string command;
    logic [31:0] header;
    logic [107:0] word;
    logic [49:0] line_word;
    int first, last;
    logic [47:0] value;

    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("expected=%s", expected_file)) $fatal(1, "no +expected");
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("lag=%d", lag));
    void'($value$plusargs("bad_grant=%d", bad_grant));
    void'($value$plusargs("overruns=%d", overruns));

    fd = $fopen(expected_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", expected_file);
    while (!$feof(fd)) begin
      string line;
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2) continue;
      if (line[0] == "R") begin
        expected_words.push_back(MARK);
        expected_noise.push_back(1'b0);
      end else if ($sscanf(line, "%d %d %h", first, last, value) == 3) begin
        expected_words.push_back({first == 1, 1'(last), value});
        expected_noise.push_back(first == 2);
        expected_count++;
      end else begin
        $fatal(1, "bad expected line %s", line);
      end
    end
    $fclose(fd);

    for (int a = 0; a < 2; a++) begin
      bin_valid[a] = 1'b0; bin_first[a] = 1'b0; bin_last[a] = 1'b0;
      bin_index[a] = '0; bin_i[a] = '0; bin_q[a] = '0; bin_tag[a] = '0;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    fd = $fopen(stimulus_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", stimulus_file);
    forever begin
      count = $fscanf(fd, "%s", command);
      if (count != 1) $fatal(1, "stimulus ends without Q");
      if (command == "Q") break;
      case (command)
        "S": begin
          void'($fscanf(fd, "%d", seq));
          for (int n = 0; n < 2048; n++)
            if ($fscanf(fd, "%h %h %h %h", sym_i0[n], sym_q0[n], sym_i1[n], sym_q1[n]) != 4)
              $fatal(1, "short symbol %0d", seq);
          fork
            drive_port(0, seq, 0);
            drive_port(1, seq, lag);
          join
          repeat (64) @(posedge clk);
        end
        "C": begin
          void'($fscanf(fd, "%d %d %h", seq, data, header));
          cls_valid  <= 1'b1;
          cls_seq    <= 8'(seq);
          cls_data   <= 1'(data);
          cls_header <= header;
          @(posedge clk);
          cls_valid <= 1'b0;
        end
        "E": begin
          take_grant();
          write_estimate(fd);
        end
        "G": take_grant();
        "D": write_estimate(fd);
        "W": begin
          void'($fscanf(fd, "%d", count));
          repeat (count) @(posedge clk);
        end
        // sector reset, or the unit's own reset
        "R", "U": begin
          // words of symbols equalized before the reset are lost
          if (command == "R") sector_rst <= 1'b1;
          else rst <= 1'b1;
          repeat (3) @(posedge clk);
          while (expected_words.size() > 0 && expected_words[0] != MARK) begin
            void'(expected_words.pop_front());
            void'(expected_noise.pop_front());
            dropped++;
          end
          if (expected_words.size() == 0) $fatal(1, "reset without a mark");
          void'(expected_words.pop_front());
          void'(expected_noise.pop_front());
          sector_rst <= 1'b0;
          rst        <= 1'b0;
          unit_resets += int'(command == "U");
        end
        default: $fatal(1, "bad command %s", command);
      endcase
    end
    $fclose(fd);

    // drain
    for (int t = 0; t < 200000 && expected_words.size() > 0; t++) @(posedge clk);
    repeat (100) @(posedge clk);

    $display("words %0d of %0d, lost to reset %0d, errors %0d, overruns %0d, R10 events %0d, unit resets %0d",
             words, expected_count, dropped, errors, overrun_count, r10_events, unit_resets);
    $display("%0d symbols, longest from pilot pass to last W write %0d cycles", pass_count, pass_max);
    $display("H reads during writes %0d, errors %0d", est_reads, est_read_errors);
    $display("noise words compared %0d, errors %0d (NOISE %0d)", noise_words, noise_errors, NOISE);
    $display("headers %0d, W-clamped bit expected set in %0d and clear in %0d", headers, clamp_headers[1],
             clamp_headers[0]);
    $display("clipped bit judged in %0d headers, expected set in %0d (%0d of them first after an estimate) and clear in %0d, errors %0d",
             clip_headers[0] + clip_headers[1], clip_headers[1], clip_after_estimate, clip_headers[0], clip_errors);
`ifndef GATE_LEVEL
    w_finish();
    $display("inversion passes with W checked %0d, %0d of them cut by a reset, %0d reset ends checked", w_passes,
             w_cuts, reset_ends);
`endif
    if (errors != 0 || est_read_errors != 0 || (bad_grant == 0 && est_reads == 0)
        || words + dropped != expected_count || expected_words.size() != 0
        || overrun_count != 16'(overruns) || w_failures != 0 || reset_output_errors != 0 || clip_errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
