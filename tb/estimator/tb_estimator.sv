// Estimator testbench: model bins on both ports, a store with grant, event log.
module tb_estimator;
  import darter_pkg::*;

  localparam int PERIOD = 12800;            // symbol period in proc cycles at 112 MHz

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  int simultaneous;
  int grant_delay;
  logic soft_rst = 1'b0;
  logic relock = 1'b0;
  logic [7:0] relock_seq = '0;
  string dir;

  logic               bin0_valid, bin0_first, bin0_last, bin1_valid, bin1_first, bin1_last;
  logic [10:0]        bin0_index, bin1_index;
  logic signed [17:0] bin0_i, bin0_q, bin1_i, bin1_q;
  sym_tag_t           bin0_tag, bin1_tag;
  logic [5:0]         cfg_n;
  logic [1:0]         cfg_mod;

  logic               sync_valid, cls_valid, cls_data;
  logic [7:0]         sync_seq, cls_seq;
  logic [5:0]         sync_n;
  sym_header_t        cls_header;
  logic               est_req, est_gnt, est_we, est_re, est_done;
  logic [10:0]        est_addr, est_raddr;
  logic [107:0]       est_wdata, est_rdata;

  estimator #(.SECTOR(2'd1)) dut (
    .clk, .rst, .soft_rst, .cfg_n, .cfg_mod,
    .bin0_valid, .bin0_first, .bin0_last, .bin0_index, .bin0_i, .bin0_q, .bin0_tag,
    .bin1_valid, .bin1_first, .bin1_last, .bin1_index, .bin1_i, .bin1_q, .bin1_tag,
    .relock, .relock_seq, .sync_valid, .sync_seq, .sync_n, .cls_valid, .cls_seq, .cls_data, .cls_header,
    .est_req, .est_gnt, .est_addr, .est_we, .est_wdata, .est_re, .est_raddr, .est_rdata, .est_done
  );

  // STORE AND GRANT
  logic [107:0] store [1536];
  logic [107:0] read_stage;
  int           req_cycles;
  int           errors = 0;

  always_ff @(posedge clk) begin
    read_stage <= store[est_raddr];
    est_rdata  <= read_stage;
    if (est_we)
      store[est_addr] <= est_wdata;
    req_cycles <= est_req ? req_cycles + 1 : 0;
    est_gnt    <= est_req && req_cycles >= grant_delay && !est_done;
    if ((est_we || est_re) && !est_gnt) begin
      $display("ERROR store access without grant at %0t", $time);
      errors++;
    end
    if (est_done && est_req) begin
      $display("ERROR est_req still high with est_done");
      errors++;
    end
  end

  // EVENT LOG
  int  log;
  int  last_bin_cycle;
  int  cycle = 0;
  int  cls_latency = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (sync_valid)
      $fdisplay(log, "sync %0d %0d", sync_seq, sync_n);
    if (cls_valid) begin
      $fdisplay(log, "cls %0d %0d %08x", cls_seq, cls_data, cls_header);
      if (cycle - last_bin_cycle > cls_latency)
        cls_latency <= cycle - last_bin_cycle;
      if (cycle - last_bin_cycle > 64) begin
        $display("ERROR cls %0d came %0d cycles after the last bin", cls_seq, cycle - last_bin_cycle);
        errors++;
      end
    end
    if (est_done) begin
      $display("est_done %0d cycles after the last bin", cycle - last_bin_cycle);
      $fdisplay(log, "h");
      for (int u = 0; u < 1536; u++)
        $fdisplay(log, "%027x", store[u]);
    end
  end

  // STIMULUS
  int          stim, count, seq, n, modulation, cut, lock_count, got;
  logic [17:0] words [2048][4];

  // a cut transform stops at bin 1000 under a sector reset, as the engine does
  // A timing unit lock for lock_count (-1 for none) is pulsed at bin 500, so
  // the symbol in flight is classified after it.
  task automatic send(input int antenna_mask, input int cut, input int lock_count);
    for (int p = 0; p < 2048; p++) begin
      if (cut != 0 && p == 1000) begin
        @(negedge clk);
        bin0_valid = 1'b0;
        bin1_valid = 1'b0;
        soft_rst = 1'b1;
        repeat (8) @(negedge clk);
        soft_rst = 1'b0;
        return;
      end
      @(negedge clk);
      relock     = p == 500 && lock_count >= 0;
      relock_seq = 8'(lock_count);
      bin0_valid = antenna_mask[0];
      bin1_valid = antenna_mask[1];
      bin0_first = p == 0;
      bin1_first = p == 0;
      bin0_last  = p == 2047;
      bin1_last  = p == 2047;
      bin0_index = {<<{11'(p)}};
      bin1_index = {<<{11'(p)}};
      bin0_i = words[p][0];
      bin0_q = words[p][1];
      bin1_i = words[p][2];
      bin1_q = words[p][3];
    end
    @(negedge clk);
    bin0_valid = 1'b0;
    bin1_valid = 1'b0;
    last_bin_cycle = cycle;
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("simultaneous=%d", simultaneous)) simultaneous = 0;
    if (!$value$plusargs("grant=%d", grant_delay)) grant_delay = 0;
    stim = $fopen({dir, "/stim.txt"}, "r");
    log  = $fopen({dir, "/actual.txt"}, "w");
    if (stim == 0 || log == 0) begin
      $display("ERROR cannot open files in %s", dir);
      $finish;
    end
    bin0_valid = 1'b0;
    bin1_valid = 1'b0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);

    got = $fscanf(stim, "%d\n", count);
    for (int s = 0; s < count; s++) begin
      int start;
      got = $fscanf(stim, "%d %d %d %d %d\n", seq, n, modulation, cut, lock_count);
      if (got != 5) begin
        $display("ERROR short symbol line at symbol %0d", s);
        errors++;
      end
      for (int p = 0; p < 2048; p++)
        got = $fscanf(stim, "%h %h %h %h\n", words[p][0], words[p][1], words[p][2], words[p][3]);
      if (got != 4) begin
        $display("ERROR short stimulus at symbol %0d", s);
        errors++;
      end
      start = cycle;
      cfg_n = 6'(n);
      cfg_mod = 2'(modulation);
      bin0_tag = '{sector: 2'd1, seq: 8'(seq)};
      bin1_tag = '{sector: 2'd1, seq: 8'(seq)};
      if (simultaneous != 0)
        send(3, cut, lock_count);
      else if (cut != 0)
        send(1, cut, lock_count);
      else begin
        send(1, 0, lock_count);
        repeat (37) @(negedge clk);
        send(2, 0, -1);
      end
      while (cycle - start < PERIOD) @(negedge clk);
    end
    repeat (PERIOD) @(negedge clk);
    $fclose(log);
    $display("cls at most %0d cycles after the last bin", cls_latency);
    $display("errors %0d", errors);
    $finish;
  end

endmodule
