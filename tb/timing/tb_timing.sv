// Timing unit testbench: model samples with random gaps, ts words to a file.
module tb_timing;
  import darter_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        soft_rst = 1'b0;
  logic        rd_valid = 1'b0;
  logic        rd_ready;
  logic [47:0] rd_data = '0;
  logic        sync_valid = 1'b0;
  logic [7:0]  sync_seq = '0;
  logic [5:0]  sync_n = '0;
  logic        ts_valid, ts_first;
  logic [12:0] ts_i0, ts_q0, ts_i1, ts_q1;
  sym_tag_t    ts_tag;
  logic        relock;
  logic [7:0]  relock_seq;
  logic        locked, synced;

  always #5 clk = !clk;

  timing #(.SECTOR(2'd1)) dut (.*);

  // STIMULUS
  logic [47:0] samples [$];
  int          event_reset [$], event_index [$], event_seq [$], event_n [$];
  int          rate, file, count, idle, pulse;
  logic [47:0] word;
  int          a, b, c, d;
  string       folder;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) folder = ".";
    if (!$value$plusargs("rate=%d", rate)) rate = 60;
    file = $fopen({folder, "/samples.hex"}, "r");
    if (file == 0) $fatal(1, "no samples.hex");
    while ($fscanf(file, "%h\n", word) == 1) samples.push_back(word);
    $fclose(file);
    file = $fopen({folder, "/events.txt"}, "r");
    if (file == 0) $fatal(1, "no events.txt");
    while ($fscanf(file, "%d %d %d %d\n", a, b, c, d) == 4) begin
      event_reset.push_back(a);
      event_index.push_back(b);
      event_seq.push_back(c);
      event_n.push_back(d);
    end
    $fclose(file);
    $display("%0d samples, %0d events, rate %0d%%", samples.size(), event_index.size(), rate);
  end

  // DRIVER
  // Offers are held until taken, as the sample FIFO does. An event at sample
  // index k is applied after sample k - 1 is taken and before k is offered.
  int  index = 0, next_event = 0, timeout = 0;
  logic taking = 1'b0;

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    forever begin
      @(negedge clk);
      sync_valid = 1'b0;
      if (taking) begin
        index++;
        rd_valid = 1'b0;
      end
      if (idle > 0) begin
        idle--;
        if (idle == 2 && event_reset[next_event] == 1) soft_rst = 1'b1;
        if (idle == 2 && event_reset[next_event] == 2) rst = 1'b1;
        if (idle == 0) begin
          soft_rst = 1'b0;
          rst      = 1'b0;
          next_event++;
        end
        if (idle <= 2 && index < samples.size()) begin
          rd_valid = 1'b1;                        // offered during and right after the reset
          rd_data  = samples[index];
        end
      end else if (!rd_valid && next_event < event_index.size() && event_index[next_event] == index) begin
        if (event_reset[next_event] != 0) begin
          idle = 40;
        end else begin
          sync_valid = 1'b1;
          sync_seq   = 8'(event_seq[next_event]);
          sync_n     = 6'(event_n[next_event]);
          next_event++;
        end
      end else if (!rd_valid && index < samples.size() && $urandom_range(99) < rate) begin
        rd_valid = 1'b1;
        rd_data  = samples[index];
      end
      taking = rd_valid && rd_ready;
    end
  end

  // MONITOR
  int out, locks;
  initial begin
    out   = $fopen({folder, "/actual.txt"}, "w");
    locks = $fopen({folder, "/relock_actual.txt"}, "w");
  end

  // With samples always offered, a symbol period must fit 80% of a period at
  // 89.6 MHz, 8,192 cycles.
  longint cycle = 0, last_first = -1, longest = 0;
  logic [7:0] last_seq;

  always @(posedge clk) begin
    cycle++;
    if (ts_valid && ts_first) begin
      if (last_first >= 0 && ts_tag.seq == last_seq + 8'd1 && cycle - last_first > longest)
        longest = cycle - last_first;
      last_first = cycle;
      last_seq   = ts_tag.seq;
    end
    if (relock)
      $fdisplay(locks, "%0d", relock_seq);
    if (ts_valid)
      $fdisplay(out, "%0d %0d %0d %0d %0d %0d", ts_first, ts_tag,
                $signed(ts_i0), $signed(ts_q0), $signed(ts_i1), $signed(ts_q1));
    if (rd_valid && rd_ready && (soft_rst || rst)) $fatal(1, "sample taken in reset");
    if (index >= samples.size() && samples.size() > 0) begin
      timeout++;
      if (timeout == 200) begin
        $fclose(out);
        $fclose(locks);
        $display("done at %0t, %0d samples taken, longest symbol period %0d cycles", $time, index, longest);
        if (rate == 100 && (longest == 0 || longest > 8192)) $fatal(1, "symbol period over 8,192 cycles");
        $finish;
      end
    end
  end

endmodule
