// Transform engine serving three antenna streams through one pipelined core.
module fft_engine
  import darter_pkg::*;
#(
  parameter int COUNT_WIDTH = 16
) (
  input  logic                                    clk,
  input  logic                                    rst,

  // STREAMS FROM THE TIMING UNITS
  input  logic [NSTREAM-1:0]                      ts_valid,
  input  logic [NSTREAM-1:0]                      ts_first,
  input  logic [NSTREAM-1:0][12:0]                ts_i,
  input  logic [NSTREAM-1:0][12:0]                ts_q,
  input  sym_tag_t [NSTREAM-1:0]                  ts_tag,
  input  logic [NSTREAM-1:0]                      sector_rst,

  // BINS
  output logic                                    bin_valid,
  output logic                                    bin_first,
  output logic                                    bin_last,
  output logic [10:0]                             bin_index,
  output logic signed [17:0]                      bin_i,
  output logic signed [17:0]                      bin_q,
  output sym_tag_t                                bin_tag,
  output logic [1:0]                              bin_stream,

  // MONITORS
  output logic [NSTREAM-1:0][COUNT_WIDTH-1:0]     overflow_count,
  output logic [NSTREAM-1:0][COUNT_WIDTH-1:0]     drop_count,
  output logic [NSTREAM-1:0][11:0]                high_water,
  output logic                                    frame_error     // sticky, core framing lost
);

  localparam int SLOTS = 4;

  // INPUT REGISTERS
  logic [NSTREAM-1:0]       wr_valid, wr_first, stream_rst;
  logic [NSTREAM-1:0][12:0] wr_i, wr_q;
  sym_tag_t [NSTREAM-1:0]   wr_tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_valid   <= '0;
      stream_rst <= '1;
    end else begin
      wr_valid   <= ts_valid;
      stream_rst <= sector_rst;
    end
  end

  always_ff @(posedge clk) begin
    wr_first <= ts_first;
    wr_i     <= ts_i;
    wr_q     <= ts_q;
    wr_tag   <= ts_tag;
  end

  // STREAM BUFFERS
  logic [NSTREAM-1:0]       ready, start, read, overflow, dropped;
  logic                     read_last;
  sym_tag_t [NSTREAM-1:0]   ready_tag;
  logic [NSTREAM-1:0][26:0] read_data;

  for (genvar s = 0; s < NSTREAM; s++) begin : g_buffer
    fft_buffer u_buffer (
      .clk        (clk),
      .rst        (rst),
      .sector_rst (stream_rst[s]),
      .wr_valid   (wr_valid[s]),
      .wr_first   (wr_first[s]),
      .wr_i       (wr_i[s]),
      .wr_q       (wr_q[s]),
      .wr_tag     (wr_tag[s]),
      .ready      (ready[s]),
      .ready_tag  (ready_tag[s]),
      .start      (start[s]),
      .read       (read[s]),
      .read_last  (read_last),
      .read_data  (read_data[s]),
      .overflow   (overflow[s]),
      .dropped    (dropped[s]),
      .high_water (high_water[s])
    );
  end

  // ROUND-ROBIN FEED
  // The next stream is chosen one cycle ahead from registered state, so a
  // transform starts on the cycle after the previous one's last read. A
  // stream whose reset arrives in that cycle is still fed, with its slot
  // marked dead from the start, because the core frames by count. A stream
  // still shows ready on the cycle of its start strobe, so the choice passes
  // over it by that strobe, a register equal to begin_feed for next_stream.
  logic        feeding;
  logic [10:0] feed_count;
  logic        feed_last;             // the last read of a transform
  logic [1:0]  feed_stream;
  logic [1:0]  last_stream;
  logic [1:0]  slot;                  // of the transform being fed, then the next one
  logic        pick_valid, next_valid;
  logic [1:0]  pick, next_stream;
  logic        begin_feed;
  logic [NSTREAM-1:0]              eligible, grant;
  logic [NSTREAM-1:0][NSTREAM-1:0] ahead;   // ahead[s][x]: stream x is served before stream s

  assign eligible = ready & ~stream_rst & ~start;

  // Order after last_stream
  // Each grant is an AND of the eligible flags under a mask decoded from
  // last_stream, because Yosys maps a search that rotates by last_stream
  // several LUT levels deeper. Code 3 does not occur and decodes as code 0.
  always_comb begin
    ahead = '0;
    for (int last = 0; last < 4; last++)
      if (last_stream == 2'(last))
        for (int s = 0; s < NSTREAM; s++)
          for (int x = 0; x < NSTREAM; x++)
            ahead[s][x] = (x + 2 * NSTREAM - last - 1) % NSTREAM < (s + 2 * NSTREAM - last - 1) % NSTREAM;
  end

  always_comb
    for (int s = 0; s < NSTREAM; s++)
      grant[s] = eligible[s] && (eligible & ahead[s]) == '0;

  always_comb begin
    pick = '0;
    for (int s = 0; s < NSTREAM; s++)
      if (grant[s])
        pick = 2'(s);
  end

  assign pick_valid = |eligible;

  assign begin_feed = !feeding && next_valid;
  assign read_last  = feed_last;

  // The read and start strobes of the next cycle are registered here, off
  // the buffer occupancy path. They equal feeding or begin_feed one cycle on.
  logic       feeding_next;
  logic [1:0] stream_next;

  assign feeding_next = feeding ? !feed_last : next_valid;
  assign stream_next  = feeding ? feed_stream : next_stream;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      feeding     <= 1'b0;
      feed_count  <= '0;
      feed_last   <= 1'b0;
      feed_stream <= '0;
      last_stream <= 2'(NSTREAM - 1);
      slot        <= '0;
      next_valid  <= 1'b0;
      next_stream <= '0;
      start       <= '0;
      read        <= '0;
    end else begin
      next_valid  <= pick_valid;
      next_stream <= pick;
      feed_last   <= feeding && feed_count == 11'(NFFT - 2);
      for (int s = 0; s < NSTREAM; s++) begin
        start[s] <= !feeding_next && grant[s];
        read[s]  <= feeding_next ? stream_next == 2'(s) : grant[s];
      end
      if (feeding) begin
        feed_count <= feed_count + 1'b1;
        if (feed_last) begin
          feeding <= 1'b0;
          slot    <= slot + 1'b1;
        end
      end else if (next_valid) begin
        feeding     <= 1'b1;
        feed_count  <= 11'd1;
        feed_stream <= next_stream;
        last_stream <= next_stream;
      end
    end
  end

  // CORE INPUT
  // Buffer data arrives two cycles after the read, the stream select adds one.
  // The core takes the user word with the first sample only. The slot and
  // stream are then still those of the transform being fed, and only the tag
  // is taken at the start, because a symbol that completes meanwhile
  // replaces the buffer's ready tag.
  localparam int USER_WIDTH = 2 + 2 + $bits(sym_tag_t);

  logic [2:0]             pipe_valid, pipe_first;
  logic [1:0][1:0]        pipe_stream;
  sym_tag_t               feed_tag;
  logic                   core_valid, core_first;
  logic [USER_WIDTH-1:0]  core_user;
  logic signed [12:0]     core_i, core_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[1:0], |read};
  end

  always_ff @(posedge clk) begin
    pipe_first  <= {pipe_first[1:0], |start};
    pipe_stream <= {pipe_stream[0], feeding ? feed_stream : next_stream};
    core_i      <= read_data[pipe_stream[1]][25:13];
    core_q      <= read_data[pipe_stream[1]][12:0];
    if (begin_feed)
      feed_tag <= ready_tag[next_stream];
  end

  assign core_user = {slot, feed_stream, feed_tag};

  assign core_valid = pipe_valid[2];
  assign core_first = pipe_first[2];

  // CORE
  logic                  out_valid, out_first, out_last, in_error;
  logic [10:0]           out_index;
  logic signed [17:0]    out_i, out_q;
  logic [USER_WIDTH-1:0] out_user;

  fft_core #(
    .IN_WIDTH   (13),
    .WIDTH      (16),
    .OUT_WIDTH  (18),
    .SHIFTS     (11'b000_1010_1000),
    .OUT_SHIFT  (-1),
    .USER_WIDTH (USER_WIDTH),
    // The halving of stage 3 adds a second carry chain ahead of the block
    // RAM data input, so that stage registers its write.
    .LATE_WRITES (11'b000_0000_1000)
  ) u_core (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (core_valid),
    .in_first    (core_first),
    .in_inverse  (1'b0),
    .in_user     (core_user),
    .in_i        (core_i),
    .in_q        (core_q),
    .in_error    (in_error),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_index   (out_index),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_inverse (),
    .out_user    (out_user)
  );

  // TRANSFORMS IN FLIGHT
  // Every transform holds a slot from its first read to its last bin. A
  // sector reset marks its stream's slots, and their bins are not sent.
  logic [SLOTS-1:0]      slot_active, slot_killed;
  logic [SLOTS-1:0][1:0] slot_stream;
  logic [1:0]            out_slot, out_stream;
  sym_tag_t              out_tag;
  logic                  out_dead;

  assign {out_slot, out_stream, out_tag} = out_user;
  assign out_dead = slot_killed[out_slot] || stream_rst[out_stream];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_active <= '0;
      slot_killed <= '0;
      slot_stream <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_active[k] && stream_rst[slot_stream[k]])
          slot_killed[k] <= 1'b1;
      end
      if (out_valid && out_last)
        slot_active[out_slot] <= 1'b0;
      if (begin_feed) begin
        slot_active[slot] <= 1'b1;
        slot_killed[slot] <= stream_rst[next_stream];
        slot_stream[slot] <= next_stream;
      end
    end
  end

  // BIN OUTPUT
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last  <= 1'b0;
    end else begin
      bin_valid <= out_valid && !out_dead;
      bin_first <= out_valid && !out_dead && out_first;
      bin_last  <= out_valid && !out_dead && out_last;
    end
  end

  always_ff @(posedge clk) begin
    bin_index  <= out_index;
    bin_i      <= out_i;
    bin_q      <= out_q;
    bin_tag    <= out_tag;
    bin_stream <= out_stream;
  end

  // COUNTERS
  // Drop events are registered before they are added, off the slot logic path.
  function automatic logic [COUNT_WIDTH-1:0] saturating_add(input logic [COUNT_WIDTH-1:0] count,
                                                            input logic [2:0] step);
    logic [COUNT_WIDTH:0] sum;
    sum = {1'b0, count} + (COUNT_WIDTH+1)'(step);
    return sum[COUNT_WIDTH] ? '1 : sum[COUNT_WIDTH-1:0];
  endfunction

  function automatic logic [2:0] count_slots(input logic [SLOTS-1:0] slots);
    logic [2:0] count;
    count = '0;
    for (int k = 0; k < SLOTS; k++)
      count = count + 3'(slots[k]);
    return count;
  endfunction

  // The live slots of each stream and its reset are registered apart and
  // joined after the registers, so the sector reset reaches no LUT before
  // them. Each slot is matched to its stream in one register stage and the
  // matches are counted in the next, one LUT each, because Yosys maps a
  // count taken straight from the slot registers up to ten levels deep. The
  // reset and the drop flags are delayed with them, so the drop counts are
  // exact and one cycle later.
  logic [NSTREAM-1:0][SLOTS-1:0] live_slots, live_slots_r;
  logic [NSTREAM-1:0][2:0]       live_r, kills_r;
  logic [NSTREAM-1:0]            kill_rst_r, kill_rst_d, dropped_r, dropped_d;

  always_comb
    for (int s = 0; s < NSTREAM; s++)
      for (int k = 0; k < SLOTS; k++)
        live_slots[s][k] = slot_active[k] && !slot_killed[k] && slot_stream[k] == 2'(s);

  always_comb
    for (int s = 0; s < NSTREAM; s++)
      kills_r[s] = kill_rst_d[s] ? live_r[s] : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live_slots_r   <= '0;
      live_r         <= '0;
      kill_rst_r     <= '0;
      kill_rst_d     <= '0;
      dropped_r      <= '0;
      dropped_d      <= '0;
      overflow_count <= '0;
      drop_count     <= '0;
      frame_error    <= 1'b0;
    end else begin
      live_slots_r <= live_slots;
      kill_rst_r   <= stream_rst;
      dropped_r    <= dropped;

      for (int s = 0; s < NSTREAM; s++)
        live_r[s] <= count_slots(live_slots_r[s]);
      kill_rst_d <= kill_rst_r;
      dropped_d  <= dropped_r;

      for (int s = 0; s < NSTREAM; s++) begin
        if (overflow[s] && overflow_count[s] != '1)
          overflow_count[s] <= overflow_count[s] + 1'b1;
        if (dropped_d[s] || kills_r[s] != '0)
          drop_count[s] <= saturating_add(drop_count[s], 3'(kills_r[s]) + 3'(dropped_d[s]));
      end
      if (in_error)
        frame_error <= 1'b1;
    end
  end

endmodule
