// Capture sequencer with the configuration bus, three converter port models and stand-in capture units.
`timescale 1ps / 1fs
module tb_sequencer;
  import darter_pkg::*;

  localparam real         CTRL_PS         = 1.0e6 / 44.8;
  localparam real         GEAR_PS         = 1.0e6 / 134.4;
  localparam int          SETTLE_CYCLES   = 256;
  localparam int          RETRY_CYCLES    = 4096;
  localparam int          ALIGN_GEAR      = 51;           // 34 words of boundary search
  localparam logic [7:0]  CHIP_ID         = 8'h5A;
  localparam logic [11:0] PATTERN         = 12'hE38;
  localparam int          TRANSFER_CYCLES = 197;          // bus busy per transfer, HALF_PERIOD 4
  localparam int          ISSUE_CYCLES    = TRANSFER_CYCLES + 2;

  // Worst case from train_req to aligned with all three converters asking:
  // twelve sequencer transfers, and with a busy host one host transfer
  // ahead of each of them.
  localparam real QUIET_BOUND_PS  = (12.0 * ISSUE_CYCLES + 20.0) * CTRL_PS + (ALIGN_GEAR + 10) * GEAR_PS;
  localparam real LOADED_BOUND_PS = QUIET_BOUND_PS + 12.0 * TRANSFER_CYCLES * CTRL_PS;

  // CLOCKS AND RESETS
  logic       clk = 0;
  logic [2:0] gear_clk = '0;

  always #(CTRL_PS / 2.0) clk = !clk;
  for (genvar k = 0; k < 3; k++) begin : g_gear_clock
    always #(GEAR_PS / 2.0 * (1.0 + 0.0003 * k)) gear_clk[k] = !gear_clk[k];
  end

  logic       por_request = 1'b1;
  logic       ctrl_request = 1'b0;
  logic       por_rst, ctrl_rst;
  logic [2:0] converter_in_reset = '1;

  reset_sync sync_por  (.clk(clk), .rst_in(por_request), .rst_out(por_rst));
  reset_sync sync_ctrl (.clk(clk), .rst_in(por_rst || ctrl_request), .rst_out(ctrl_rst));

  // DUT
  logic        host_valid = 1'b0;
  logic [31:0] host_command = '0;
  logic        host_ready, host_done;
  logic [7:0]  host_read_data;
  logic        sequencer_valid, sequencer_ready, sequencer_done;
  logic [31:0] sequencer_command;
  logic        pending, owner_sequencer;
  logic        cfg_sclk, cfg_sdio_out, cfg_sdio_oe;
  logic [2:0]  cfg_cs_n;
  logic        sdio_line;

  logic [2:0]      train_req, aligned, training, trained;
  logic [2:0][7:0] retrain_count;

  cfg_bus #(.HALF_PERIOD(4)) bus (
    .clk, .rst(ctrl_rst),
    .host_valid, .host_command, .host_ready, .host_done, .host_read_data,
    .sequencer_valid, .sequencer_command, .sequencer_ready, .sequencer_done,
    .sequencer_read_data(),
    .pending, .owner_sequencer,
    .cfg_sclk, .cfg_cs_n, .cfg_sdio_out, .cfg_sdio_oe, .cfg_sdio_in(sdio_line)
  );

  capture_seq #(.PATTERN(PATTERN), .SETTLE_CYCLES(SETTLE_CYCLES), .RETRY_CYCLES(RETRY_CYCLES)) sequencer (
    .clk, .rst(por_rst), .bus_rst(ctrl_rst),
    .train_req, .aligned, .converter_in_reset,
    .sequencer_valid, .sequencer_command, .sequencer_ready, .sequencer_done,
    .training, .trained, .retrain_count
  );

  // CONVERTER PORTS
  logic [2:0]       model_out, model_oe, pattern_mode;
  logic [2:0]       model_rst = '0;
  logic [2:0][11:0] pattern;
  int               write_count [3], read_count [3], update_count [3], cut_count [3], error_count [3];

  for (genvar k = 0; k < 3; k++) begin : g_model
    converter_cfg #(.CHIP_ID(CHIP_ID + 8'(k))) model (
      .rst(model_rst[k]), .sclk(cfg_sclk), .cs_n(cfg_cs_n[k]), .sdio_in(sdio_line),
      .sdio_out(model_out[k]), .sdio_oe(model_oe[k]),
      .pattern_mode(pattern_mode[k]), .pattern(pattern[k]), .test_mode(),
      .write_count(write_count[k]), .read_count(read_count[k]), .update_count(update_count[k]),
      .cut_count(cut_count[k]), .error_count(error_count[k])
    );
  end

  // shared SDIO with a pull-up
  always_comb begin
    sdio_line = 1'b1;
    if (cfg_sdio_oe) sdio_line = cfg_sdio_out;
    for (int k = 0; k < 3; k++) if (model_oe[k]) sdio_line = model_out[k];
  end

  int contention = 0;

  always @(posedge clk) if (int'(cfg_sdio_oe) + $countones(model_oe) > 1) contention++;

  // STAND-IN CAPTURE UNITS
  // A unit aligns after it has seen the pattern for ALIGN_GEAR gear cycles,
  // keeps its alignment when the converter returns to normal output, and
  // drops it on a slip or a converter reset.
  bit [2:0] slip_request = '0;

  for (genvar k = 0; k < 3; k++) begin : g_capture
    bit slip_taken = 1'b0;
    int run = 0;
    logic locked = 1'b0;

    always @(posedge gear_clk[k] or posedge converter_in_reset[k])
      if (converter_in_reset[k]) begin
        locked = 1'b0;
        run    = 0;
      end else if (slip_request[k] != slip_taken) begin
        slip_taken = slip_request[k];
        locked     = 1'b0;
        run        = 0;
      end else if (!locked) begin
        if (pattern_mode[k] && pattern[k] == PATTERN) begin
          run++;
          if (run == ALIGN_GEAR) locked = 1'b1;
        end else begin
          run = 0;
        end
      end

    assign aligned[k]   = locked;
    assign train_req[k] = !locked;
  end

  // CHECKS
  int checks = 0;
  int failures = 0;

  task automatic check(bit ok, string text);
    checks++;
    if (ok) $display("ok    %s", text);
    else begin
      failures++;
      $display("FAIL  %.3f us: %s", $realtime / 1.0e6, text);
    end
  endtask

  // the sequencer port stays closed while the bus is in reset
  always @(posedge clk) if (ctrl_rst && sequencer_valid) check(0, "sequencer_valid high during the ctrl reset");

  // no unknown control output once the power-on reset has acted
  int unknown_cycles = 0;

  always @(posedge clk)
    if ($realtime > 5 * CTRL_PS && $isunknown({sequencer_valid, sequencer_command, training, trained, retrain_count}))
      unknown_cycles++;

  realtime request_time [3], aligned_time [3], normal_time [3];

  for (genvar k = 0; k < 3; k++) begin : g_times
    always @(posedge train_req[k]) request_time[k] = $realtime;
    always @(posedge aligned[k])   aligned_time[k] = $realtime;

    // normal output only after the capture has held its alignment through the settle time
    always @(negedge pattern_mode[k]) if ($realtime > 0) begin
      normal_time[k] = $realtime;
      check(aligned[k] && $realtime - aligned_time[k] >= (SETTLE_CYCLES - 1) * CTRL_PS,
            $sformatf("converter %0d returns to normal output %.2f us after aligning", k,
                      ($realtime - aligned_time[k]) / 1.0e6));
    end
  end

  // log of sequencer transfers
  int          accept_owner [$];
  longint      accept_cycle [$];
  logic [20:0] accept_access [$];          // address and data
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!ctrl_rst && sequencer_valid && sequencer_ready) begin
      accept_owner.push_back(int'(sequencer_command[31:30]));
      accept_cycle.push_back(cycle);
      accept_access.push_back(sequencer_command[20:0]);
      if (sequencer_command[20:0] == {13'h00D, 8'h00}) exit_started(int'(sequencer_command[31:30]));
    end
  end

  // the exit starts only after the alignment has held for the settle time
  task automatic exit_started(int k);
    realtime held;
    held = aligned[k] ? $realtime - aligned_time[k] : 0.0;
    if (held < SETTLE_CYCLES * CTRL_PS)
      check(0, $sformatf("converter %0d: exit starts after %.2f us of alignment", k, held / 1.0e6));
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_training(logic [2:0] mask, string what);
    int waited = 0;
    while ((training & mask) != mask && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check((training & mask) == mask, $sformatf("%s: training starts", what));
  endtask

  task automatic wait_trained(logic [2:0] mask, real limit_us, string what);
    realtime start;
    start = $realtime;
    while ((trained & mask) != mask && $realtime - start < limit_us * 1.0e6) @(negedge clk);
    check((trained & mask) == mask && (pattern_mode & mask) == 3'b000,
          $sformatf("%s: trained and in normal mode after %.1f us", what, ($realtime - start) / 1.0e6));
  endtask

  task automatic wait_accepts(int count);
    int target;
    target = accept_owner.size() + count;
    while (accept_owner.size() < target) @(negedge clk);
  endtask

  task automatic slip(logic [2:0] mask);
    @(negedge clk);
    slip_request = slip_request ^ mask;
  endtask

  // Consecutive transfers while all three converters have work must rotate.
  task automatic check_rotation(int first, int count, string what);
    bit ok = 1'b1;
    for (int i = first + 1; i < first + count; i++)
      if (accept_owner[i] != (accept_owner[i-1] + 1) % 3) ok = 1'b0;
    check(ok, $sformatf("%s: %0d transfers served in rotation", what, count));
  endtask

  function automatic realtime latest_alignment(logic [2:0] mask);
    realtime worst = 0;
    for (int k = 0; k < 3; k++)
      if (mask[k] && aligned_time[k] - request_time[k] > worst) worst = aligned_time[k] - request_time[k];
    return worst;
  endfunction

  function automatic realtime latest_normal(logic [2:0] mask);
    realtime worst = 0;
    for (int k = 0; k < 3; k++)
      if (mask[k] && normal_time[k] - request_time[k] > worst) worst = normal_time[k] - request_time[k];
    return worst;
  endfunction

  function automatic logic [20:0] entry_access(int n);
    case (n)
      0:       return {13'h019, 8'h80};
      1:       return {13'h01A, 8'hE3};
      2:       return {13'h00D, 8'h08};
      default: return {13'h0FF, 8'h01};
    endcase
  endfunction

  // A converter reset of 16 cycles lands in the sequencer's transfer of the
  // given write to converter k and ends while that transfer is on the bus.
  // The sequencer must go back to its first step, show neither training nor
  // trained in the first cycle after the reset, and once the transfer has
  // finished send the four entry writes again and count one more training.
  task automatic short_reset(int k, logic [20:0] access, string what);
    int          mark, sent, waited;
    logic [7:0]  count_before;
    logic [20:0] seen;
    bit          in_order, training_seen;
    string       writes;

    slip(3'(1 << k));
    mark = accept_owner.size();
    waited = 0;
    while (!(accept_owner.size() > mark && accept_owner[accept_owner.size() - 1] == k
             && accept_access[accept_owner.size() - 1] == access) && waited < 20000) begin
      if (accept_owner.size() > mark) mark = accept_owner.size();
      @(negedge clk);
      waited++;
    end
    count_before = retrain_count[k];
    cycles(60);
    check(owner_sequencer && !cfg_cs_n[k] && training[k],
          $sformatf("%s: write %03h: %02h to converter %0d on the bus, training", what, access[20:8], access[7:0], k));

    converter_in_reset[k] = 1'b1;
    cycles(16);
    converter_in_reset[k] = 1'b0;
    #1;
    check(!cfg_cs_n[k], $sformatf("%s: the 16-cycle reset ends with the transfer still on the bus", what));
    check(!training[k] && !trained[k],
          $sformatf("%s: first cycle after the reset, training %b and trained %b", what, training[k], trained[k]));

    // the next four writes to converter k after the one on the bus
    mark = accept_owner.size();
    sent = 0;
    in_order = 1'b1;
    training_seen = 1'b1;
    writes = "";
    waited = 0;
    while (sent < 4 && waited < 20000) begin
      @(negedge clk);
      waited++;
      for (int i = mark; i < accept_owner.size(); i++)
        if (accept_owner[i] == k && sent < 4) begin
          seen = accept_access[i];
          if (seen != entry_access(sent)) in_order = 1'b0;
          writes = {writes, $sformatf(" %03h: %02h", seen[20:8], seen[7:0])};
          sent++;
        end
      mark = accept_owner.size();
      if (sent > 0 && !training[k]) training_seen = 1'b0;
    end
    check(sent == 4 && in_order, $sformatf("%s: next writes to converter %0d%s, expected the entry sequence", what, k,
                                           writes));
    check(training_seen && retrain_count[k] == count_before + 8'd1,
          $sformatf("%s: training from the first entry write, trainings counted %0d before the reset and %0d after",
                    what, count_before, retrain_count[k]));
    wait_trained(3'b111, 400.0, what);
  endtask

  // HOST ACCESSES
  // Handshakes are driven and sampled on the falling edge.
  task automatic host_access(logic [1:0] converter, bit read, logic [12:0] address, logic [7:0] data,
                             bit meet_sequencer, output logic [7:0] result, output bit ok);
    int waited = 0;
    ok = 1'b1;
    @(negedge clk);
    if (meet_sequencer) begin
      while (!sequencer_ready && waited < 100000) begin
        @(negedge clk);
        waited++;
      end
      waited = 0;
    end
    host_command = {converter, read, 8'h00, address, data};
    host_valid   = 1'b1;
    #1;
    if (meet_sequencer) begin
      check(sequencer_ready && !host_ready, "host and sequencer ask in one cycle: the sequencer goes first");
      @(negedge clk);
      check(pending && owner_sequencer && !host_ready, "the host command is pending behind the sequencer");
    end
    while (!host_ready && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!host_ready) ok = 1'b0;
    @(negedge clk);
    host_valid = 1'b0;
    waited     = 0;
    while (!host_done && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!host_done) ok = 1'b0;
    result = host_read_data;
  endtask

  bit host_load = 1'b0;
  int host_load_reads = 0;
  int host_load_errors = 0;

  initial begin
    logic [7:0] value;
    bit         ok;
    forever begin
      wait (host_load);
      host_access(2'(host_load_reads % 3), 1'b1, 13'h001, 8'h00, 1'b0, value, ok);
      if (!ok || value != CHIP_ID + 8'(host_load_reads % 3)) host_load_errors++;
      host_load_reads++;
    end
  end

  // SCENARIOS
  initial begin
    logic [7:0]      value;
    bit              ok;
    logic [2:0][7:0] counts_before;
    int              cuts_before, first, gap;
    bit              steady;
    realtime         worst;

    // power-on, all three converters come out of reset together
    cycles(10);
    por_request = 1'b0;
    cycles(20);
    check(training == 3'b000 && trained == 3'b000 && !sequencer_valid, "power-on: idle while the converters are in reset");
    converter_in_reset = 3'b000;
    for (int k = 0; k < 3; k++) request_time[k] = $realtime;
    wait_training(3'b111, "power-on");
    wait_trained(3'b111, 400.0, "power-on");
    worst = latest_alignment(3'b111);
    check(worst <= QUIET_BOUND_PS, $sformatf("power-on: worst request to aligned %.2f us, bound %.2f us",
                                             worst / 1.0e6, QUIET_BOUND_PS / 1.0e6));
    check_rotation(0, 12, "power-on");
    gap = int'(accept_cycle[1] - accept_cycle[0]);
    check(gap == ISSUE_CYCLES, $sformatf("sequencer transfers every %0d ctrl cycles", gap));
    for (int k = 0; k < 3; k++)
      check(write_count[k] == 6 && update_count[k] == 2 && retrain_count[k] == 8'd0,
            $sformatf("power-on: converter %0d took %0d writes and %0d updates", k, write_count[k], update_count[k]));

    // three slips at once
    counts_before = retrain_count;
    first = accept_owner.size();
    slip(3'b111);
    wait_training(3'b111, "three slips");
    wait_trained(3'b111, 400.0, "three slips");
    worst = latest_alignment(3'b111);
    check(worst <= QUIET_BOUND_PS, $sformatf("three slips: worst train_req to aligned %.2f us, bound %.2f us",
                                             worst / 1.0e6, QUIET_BOUND_PS / 1.0e6));
    check_rotation(first, 12, "three slips");
    $display("note  three slips: worst train_req to normal output %.2f us", latest_normal(3'b111) / 1.0e6);
    for (int k = 0; k < 3; k++)
      check(retrain_count[k] == counts_before[k] + 8'd1, $sformatf("three slips: converter %0d retrain count %0d",
                                                                    k, retrain_count[k]));

    // host command in the same cycle as a sequencer command
    slip(3'b010);
    host_access(2'd2, 1'b1, 13'h001, 8'h00, 1'b1, value, ok);
    check(ok && value == CHIP_ID + 8'd2, $sformatf("host read behind the sequencer completes, data %02h", value));
    wait_trained(3'b111, 200.0, "host meets sequencer");

    // sequencer asks while a host transfer runs, which is not cut
    cuts_before = cut_count[0] + cut_count[1] + cut_count[2];
    fork
      host_access(2'd0, 1'b1, 13'h00D, 8'h00, 1'b0, value, ok);
      begin
        cycles(40);
        slip(3'b001);
      end
    join
    check(ok && value == 8'h00, $sformatf("host read of the test mode during a slip completes, data %02h", value));
    wait_trained(3'b111, 200.0, "slip during a host transfer");
    check(cut_count[0] + cut_count[1] + cut_count[2] == cuts_before, "no transfer cut by arbitration");

    // three slips while the host keeps the bus busy
    host_load = 1'b1;
    cycles(100);
    slip(3'b111);
    wait_training(3'b111, "three slips with host load");
    wait_trained(3'b111, 400.0, "three slips with host load");
    host_load = 1'b0;
    worst = latest_alignment(3'b111);
    check(worst <= LOADED_BOUND_PS, $sformatf("host load: worst train_req to aligned %.2f us, bound %.2f us",
                                              worst / 1.0e6, LOADED_BOUND_PS / 1.0e6));
    wait (!host_valid && !pending);
    $display("note  host load: worst train_req to normal output %.2f us", latest_normal(3'b111) / 1.0e6);
    cycles(400);
    check(host_load_reads > 10 && host_load_errors == 0,
          $sformatf("host load: %0d reads, %0d wrong or lost", host_load_reads, host_load_errors));

    // ctrl reset in the middle of a sequencer transfer
    counts_before = retrain_count;
    cuts_before   = cut_count[0] + cut_count[1] + cut_count[2];
    slip(3'b111);
    wait_training(3'b111, "ctrl reset");
    wait_accepts(5);
    cycles(60);
    check(owner_sequencer && !cfg_cs_n[accept_owner[accept_owner.size() - 1]], "ctrl reset: a sequencer transfer runs");
    ctrl_request = 1'b1;
    cycles(16);
    ctrl_request = 1'b0;
    steady = 1'b1;
    while (ctrl_rst) begin
      if (training != 3'b111) steady = 1'b0;
      @(negedge clk);
    end
    check(steady && training == 3'b111, "ctrl reset: training state kept through the reset");
    check(sequencer_valid && sequencer_ready, "ctrl reset: the cut transfer is issued in the first cycle after release");
    wait_trained(3'b111, 400.0, "ctrl reset");
    check(cut_count[0] + cut_count[1] + cut_count[2] == cuts_before + 1, "ctrl reset: one frame cut, then repeated");
    for (int k = 0; k < 3; k++)
      check(retrain_count[k] == counts_before[k] + 8'd1 && update_count[k] > 0,
            $sformatf("ctrl reset: converter %0d retrain count %0d", k, retrain_count[k]));

    // ctrl reset during the settle time, with no transfer on the bus
    slip(3'b001);
    wait (aligned[0]);
    cycles(30);
    ctrl_request = 1'b1;
    cycles(4);
    ctrl_request = 1'b0;
    wait_trained(3'b111, 200.0, "ctrl reset while settling");

    // a slip during the settle time restarts it
    counts_before = retrain_count;
    slip(3'b001);
    wait (aligned[0]);
    cycles(100);
    slip(3'b001);
    wait_trained(3'b111, 200.0, "slip while settling");
    check(retrain_count[0] == counts_before[0] + 8'd1, "slip while settling: one training counted");

    // a converter that misses its entry writes gets them again
    counts_before = retrain_count;
    first         = update_count[1];
    model_rst[1]  = 1'b1;
    slip(3'b010);
    wait_training(3'b010, "missed entry");
    wait_accepts(4);
    cycles(300);
    model_rst[1] = 1'b0;
    wait_trained(3'b111, 200.0, "missed entry");
    check(retrain_count[1] == counts_before[1] + 8'd1 && update_count[1] == first + 2,
          $sformatf("missed entry: sent again, %0d updates after the converter's reset", update_count[1] - first));
    check(latest_alignment(3'b010) >= RETRY_CYCLES * CTRL_PS && latest_alignment(3'b010) <= (RETRY_CYCLES + 9 * ISSUE_CYCLES) * CTRL_PS,
          $sformatf("missed entry: aligned %.1f us after the request", latest_alignment(3'b010) / 1.0e6));

    // one converter reset during training, the others carry on
    counts_before = retrain_count;
    slip(3'b111);
    wait_training(3'b111, "converter reset");
    wait_accepts(2);
    @(negedge clk);
    converter_in_reset[2] = 1'b1;
    cycles(300);
    check(training[2] == 1'b0 && trained[2] == 1'b0, "converter reset: converter 2 is down");
    wait_trained(3'b011, 400.0, "converter reset, converters 0 and 1");
    converter_in_reset[2] = 1'b0;
    wait_training(3'b100, "converter 2 back");
    wait_trained(3'b111, 400.0, "converter reset, converter 2");
    check(retrain_count[0] == counts_before[0] + 8'd1 && retrain_count[1] == counts_before[1] + 8'd1
          && retrain_count[2] == counts_before[2] + 8'd2, "converter reset: retrain counts");

    // converter resets shorter than the transfer on the bus
    short_reset(1, {13'h00D, 8'h08}, "short reset in an entry write");
    short_reset(0, {13'h00D, 8'h00}, "short reset in an exit write");

    // power-on reset in the middle of training
    slip(3'b111);
    wait_training(3'b111, "power-on reset");
    wait_accepts(3);
    cycles(50);
    por_request        = 1'b1;
    converter_in_reset = 3'b111;
    cycles(20);
    por_request = 1'b0;
    cycles(100);
    check(training == 3'b000 && trained == 3'b000 && retrain_count == '0, "power-on reset: sequencer cleared");
    converter_in_reset = 3'b000;
    wait_training(3'b111, "after power-on reset");
    wait_trained(3'b111, 400.0, "after power-on reset");

    // the first access after a ctrl reset ends
    slip(3'b100);
    wait_training(3'b100, "slip");
    ctrl_request = 1'b1;
    cycles(3);
    ctrl_request = 1'b0;
    while (ctrl_rst) @(negedge clk);
    check(sequencer_valid && sequencer_ready, "first cycle after a ctrl reset: the sequencer command is accepted");
    wait_trained(3'b111, 200.0, "slip after a ctrl reset");

    // power-on reset with the converters running: the first writes meet the
    // end of the bus reset
    por_request = 1'b1;
    cycles(5);
    por_request = 1'b0;
    while (por_rst) @(negedge clk);
    steady = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (sequencer_valid && ctrl_rst) steady = 1'b0;
      @(negedge clk);
    end
    check(steady && training == 3'b111, "power-on reset with converters running: training restarts");
    wait_trained(3'b111, 400.0, "power-on reset with converters running");

    // bus hygiene over the whole run
    for (int k = 0; k < 3; k++)
      check(error_count[k] == 0 && pattern[k] == PATTERN,
            $sformatf("converter %0d: %0d format errors, pattern %03h", k, error_count[k], pattern[k]));
    check(contention == 0, $sformatf("%0d cycles of SDIO contention", contention));
    check(unknown_cycles == 0, $sformatf("%0d cycles with an unknown sequencer output", unknown_cycles));

    if (failures == 0 && checks > 40) $display("PASS tb_sequencer (%0d checks)", checks);
    else                              $display("FAIL tb_sequencer (%0d of %0d checks failed)", failures, checks);
    $finish;
  end

  initial begin
    #(20.0e9);
    $display("FAIL tb_sequencer: time-out");
    $finish;
  end

endmodule
