// Symbol timing, carrier offset and prefix removal of one sector.
module timing
  import darter_pkg::*;
#(
  parameter logic [1:0] SECTOR = 2'd0
) (
  input  logic        clk,
  input  logic        rst,                // proc reset
  input  logic        soft_rst,           // sector soft reset, synchronous to clk

  // sample FIFO read side
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [47:0] rd_data,            // i0, q0, i1, q1

  // frame position from the estimator
  input  logic        sync_valid,
  input  logic [7:0]  sync_seq,
  input  logic [5:0]  sync_n,

  // to the transform engines
  output logic        ts_valid,
  output logic        ts_first,
  output logic [12:0] ts_i0,
  output logic [12:0] ts_q0,
  output logic [12:0] ts_i1,
  output logic [12:0] ts_q1,
  output sym_tag_t    ts_tag,

  // lock event to the estimator
  output logic        relock,
  output logic [7:0]  relock_seq,

  // status
  output logic        locked,
  output logic        synced
);

  localparam int BACKOFF      = 128;
  localparam int ACQ_STEP     = 128;      // length of a search extension
  localparam int ACQ_STAND    = 2048 + ACQ_STEP;  // samples a best stands before acquisition ends on it
  localparam int ACQ_LEVEL    = 1 << 12;  // lowest acquisition peak, 25 dB under the nominal one
  localparam int SEARCH_END   = 1406;
  localparam int EXPECTED     = BACKOFF - 1;
  localparam int LOSS_ERROR   = 96;
  localparam int LOSS_COUNT   = 4;
  localparam int NOSYNC_LIMIT = 256;
  localparam int SYNC_DELAY   = 4;

  typedef enum logic [1:0] {ACQ, WAIT, TRACK} mode_t;

  // CLEAR
  // The proc reset is already released synchronously, so the pipeline and the
  // control state clear on the clock edge with the soft reset. This keeps both
  // resets on the flip-flops' own set/reset input. Only the output valids
  // clear asynchronously.
  logic clear;
  assign clear = rst || soft_rst;

  // PIPELINE VALIDS
  // A sample is taken at most once every three cycles, so every stage below
  // holds its value for three cycles and each multiplier serves one complex
  // product per sample. The control state moves one cycle after the take.
  logic        take;
  logic [15:1] v;
  logic        hold;
  logic        settle;                    // state changed in the last cycle
  logic        sync_recent;
  logic        sync_accept;

  assign rd_ready = !rst && !soft_rst && !hold && !settle && !v[1] && !v[2];
  assign take     = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (clear) v <= '0;
    else       v <= {v[14:1], take};
  end

  // CONTROL STATE
  mode_t              mode;
  logic [12:0]        count;                // samples left in ACQ, else the symbol position
  logic [12:0]        acq_left;
  logic [11:0]        p;
  logic [7:0]         seq;
  logic [31:5]        phase;                // low bits stay zero
  logic signed [15:0] increment;
  logic signed [15:0] f_track;
  logic signed [10:0] vote_sum;
  logic [9:0]         vote_count;
  logic [2:0]         bad;
  logic               lost_pending;
  logic [8:0]         nosync;
  logic [7:0]         next_t1;
  logic [6:0]         frame_len;
  logic               pend_valid;
  logic [7:0]         pend_seq;
  logic [5:0]         pend_n;
  logic               line_full, product_full;   // 2,048 and 2,560 samples since the clear
  logic [10:0]        address;

  // The two counts are never live together, so they share one register and
  // one adder. The top bit is left over in WAIT and TRACK.
  assign acq_left = count;
  assign p        = count[11:0];

  // per-sample control word
  typedef struct packed {
    logic        window;
    logic        first;
    logic [7:0]  seq;
    logic        add_valid;
    logic        sub_valid;
    logic        search;
    logic        search_end;
    logic [11:0] position;
    logic [10:0] address;
  } ctl_t;

  ctl_t ctl0, ctl1, ctl2, ctl3, ctl4;

  // BOUNDARY DECISIONS
  // Two register stages from the state, used one cycle after the take. Takes
  // are at least three cycles apart, and a take is held off for one cycle
  // after a sync message or a search result changes the state, so these
  // always see the state left by the previous sample.
  logic       boundary;
  logic [7:0] seq_next, t1_eff, t1_seq, next_t1_step;
  logic [6:0] frame_eff;
  logic       sync_effect, sync_drop, is_t1;
  logic signed [1:0] step;
  logic [12:0]       vote_margin;          // bit 0 only makes the carry in

  always_ff @(posedge clk) begin
    logic [7:0] distance;
    logic [7:0] frame_step;
    boundary    <= mode != ACQ && p == 12'd2559;
    seq_next    <= seq + 8'd1;
    distance    = seq - pend_seq;
    sync_effect <= pend_valid && distance == 8'(SYNC_DELAY - 1);
    sync_drop   <= pend_valid && at_least(16'(distance), 16'(SYNC_DELAY));
    frame_eff   <= 7'(pend_n) + 7'd2;
    frame_step  = at_least(16'(pend_n), 16'd2) ? 8'(pend_n) + 8'd2 : {1'b0, pend_n, 1'b0} + 8'd4;
    t1_eff      <= pend_seq + frame_step;
    // The vote moves the position when 2 |vote_sum| > vote_count, which is
    // |vote_sum| > vote_count / 2 rounded down. One adder forms |vote_sum|
    // - vote_count / 2 - 1 from the ones' complement and the sign as carry in.
    if (vote_margin[12]) step <= 2'sd0;
    else                 step <= vote_sum[10] ? -2'sd1 : 2'sd1;
  end

  assign vote_margin = {2'b0, vote_sum[9:0] ^ {10{vote_sum[10]}}, 1'b1} + {3'b111, ~vote_count[9:1], vote_sum[10]};

  always_ff @(posedge clk) begin
    logic [7:0] target;
    target       = sync_effect ? t1_eff : next_t1;
    t1_seq       <= target;
    is_t1        <= (synced || sync_effect) && seq_next == target;
    next_t1_step <= target + 8'(sync_effect ? frame_eff : frame_len);
  end

  // SEARCH RESULT
  // Four cycles after the angle, one adder deep each.
  logic               cordic_done;
  logic signed [15:0] theta, theta_held, freq_diff, freq_next;
  logic signed [16:0] freq_sum;
  logic signed [17:0] freq_carry;
  logic [11:0]        best_position, lock_position;
  logic signed [12:0] peak_position, peak_error;
  logic [2:0]         bad_next;
  logic               lost;
  logic               acq_extend;           // no lock at this acquisition end
  logic               acq_drop;             // best not fallen after 2,048 samples
  logic               acq_skip;             // acquisition end that extends
  logic               search_done;          // cycle after the search end
  logic               skipped;              // CORDIC of an extension still running
  logic [4:1]         finish;

  always_ff @(posedge clk) begin
    if (clear) begin
      finish  <= '0;
      skipped <= 1'b0;
    end else begin
      finish  <= {finish[3:1], cordic_done && !skipped || acq_skip};
      if (acq_skip)         skipped <= 1'b1;
      else if (cordic_done) skipped <= 1'b0;
    end
  end

  always_comb begin
    if (best_position == 12'hFFF)
      peak_position = -13'sd1;
    else if (at_least(16'(best_position), 16'(SEARCH_END + 1)))
      peak_position = $signed({1'b0, best_position}) - 13'sd2560;
    else
      peak_position = $signed({1'b0, best_position});
  end

  // f_track + ((freq_diff + 8) >>> 4), the rounding bit as the carry in
  assign freq_carry = {17'(f_track), 1'b1} + {17'($signed(freq_diff[15:4])), freq_diff[3]};

  always_ff @(posedge clk) begin
    if (cordic_done) theta_held <= theta;
    if (finish[1]) begin
      freq_diff     <= theta_held - f_track;
      peak_error    <= peak_position - 13'(EXPECTED);
      // the sum wraps at 12 bits, as it does for the position 0xFFF
      lock_position <= at_least(16'(best_position), 16'(2560 - BACKOFF)) &&
                       !at_least(16'(best_position), 16'(4096 - BACKOFF)) ? best_position + 12'(BACKOFF) - 12'd2560
                                                                          : best_position + 12'(BACKOFF);
    end
    if (finish[2]) begin
      freq_sum <= freq_carry[17:1];
      bad_next <= at_least({3'b0, peak_error ^ 13'h1000}, {3'b0, 13'(LOSS_ERROR) ^ 13'h1000}) ||
                  !at_least({3'b0, peak_error ^ 13'h1000}, {3'b0, 13'(1 - LOSS_ERROR) ^ 13'h1000}) ? bad + 3'd1 : 3'd0;
    end
    if (finish[3])
      freq_next <= freq_sum > 17'sd32767 ? 16'sd32767 : freq_sum < -17'sd32768 ? -16'sd32768 : 16'(freq_sum);
  end

  assign lost = bad_next >= 3'(LOSS_COUNT) || nosync >= 9'(NOSYNC_LIMIT);

  // CONTROL
  always_ff @(posedge clk) begin
    if (clear) begin
      mode       <= ACQ;
      count      <= 13'd5118;
      seq        <= '0;
      phase      <= '0;
      increment  <= '0;
      f_track    <= '0;
      vote_sum   <= '0;
      vote_count <= '0;
      bad        <= '0;
      nosync     <= '0;
      lost_pending <= 1'b0;
      synced     <= 1'b0;
      next_t1    <= '0;
      frame_len  <= '0;
      pend_valid <= 1'b0;
      pend_seq   <= '0;
      pend_n     <= '0;
      line_full  <= 1'b0;
      product_full <= 1'b0;
      address    <= '0;
      hold       <= 1'b0;
      ctl0       <= '0;
      relock     <= 1'b0;
    end else begin
      relock <= 1'b0;

      // sync messages, recorded while tracking
      if (sync_accept) begin
        pend_valid <= 1'b1;
        pend_seq   <= sync_seq;
        pend_n     <= sync_n;
      end

      if (v[1]) begin
        ctl0.window     <= mode == TRACK && at_least(16'(p), 16'd512) && !at_least(16'(p), 16'd2560);
        ctl0.first      <= mode == TRACK && p == 12'd512;
        ctl0.seq        <= seq;
        ctl0.add_valid  <= line_full;
        ctl0.sub_valid  <= product_full;
        ctl0.search     <= mode == ACQ ? !at_least(16'(acq_left), 16'd2560) :
                           mode == WAIT ? at_least(16'(p), 16'(SEARCH_END + 1)) : !lost_pending;
        ctl0.search_end <= mode == ACQ ? acq_left == 13'd0 :
                           mode == TRACK && p == 12'(SEARCH_END);
        ctl0.position   <= p;
        ctl0.address    <= address;
        address         <= address + 11'd1;
        if (address == 11'd2047) line_full <= 1'b1;
        if (line_full && address == 11'd511) product_full <= 1'b1;
        phase           <= phase + 27'(increment);

        if (mode == ACQ ? acq_left == 13'd0 : mode == TRACK && p == 12'(SEARCH_END))
          hold <= 1'b1;

        if (mode == ACQ || !boundary) begin
          count <= count + (mode == ACQ ? 13'h1FFF : 13'd1);
        end else if (mode == WAIT) begin
          mode  <= TRACK;
          count <= '0;
        end else if (lost_pending) begin
          seq          <= seq_next;
          nosync       <= nosync == 9'd511 ? nosync : nosync + 9'd1;
          mode         <= ACQ;
          count        <= 13'd2559;
          synced       <= 1'b0;
          pend_valid   <= 1'b0;
          lost_pending <= 1'b0;
        end else begin
          seq    <= seq_next;
          nosync <= nosync == 9'd511 ? nosync : nosync + 9'd1;
          if (sync_effect) begin
            synced    <= 1'b1;
            frame_len <= frame_eff;
            nosync    <= '0;
          end
          // a message recorded after the decisions were formed is kept
          if ((sync_effect || sync_drop) && !sync_accept && !sync_recent)
            pend_valid <= 1'b0;
          if (is_t1) begin
            increment  <= f_track;
            vote_sum   <= '0;
            vote_count <= '0;
            next_t1    <= next_t1_step;
            count      <= 13'(12'(-step));
          end else begin
            next_t1    <= t1_seq;
            count      <= '0;
          end
        end
      end

      // search end, after the angle of the peak is known
      if (finish[4]) begin
        hold <= 1'b0;
        if (mode == ACQ && acq_extend) begin
          count      <= 13'(ACQ_STEP - 1);
        end else if (mode == ACQ) begin
          mode       <= WAIT;
          relock     <= 1'b1;
          count      <= 13'(lock_position);
          f_track    <= theta_held;
          increment  <= theta_held;
          vote_sum   <= '0;
          vote_count <= '0;
          bad        <= '0;
          nosync     <= '0;
          synced     <= 1'b0;
          pend_valid <= 1'b0;
        end else begin
          f_track    <= freq_next;
          // one adder moves the vote either way, up to 1023 from zero
          if (peak_error != '0 && vote_sum != (peak_error[12] ? -11'sd1023 : 11'sd1023))
            vote_sum <= vote_sum + (peak_error[12] ? -11'sd1 : 11'sd1);
          if (vote_count != 10'd1023)
            vote_count <= vote_count + 10'd1;
          bad        <= bad_next;
          lost_pending <= lost;
        end
      end
    end
  end

  // The cycle after the first boundary's sample is taken counts as locked,
  // because the sample is then behind any message that arrives.
  assign locked      = mode == TRACK || (mode == WAIT && v[1] && boundary);
  assign sync_accept = sync_valid && locked;

  // The count moves only at a boundary in TRACK, so at the lock it already
  // holds the count of the first symbol emitted after it.
  assign relock_seq  = seq;

  always_ff @(posedge clk) begin
    if (clear) begin
      settle      <= 1'b0;
      sync_recent <= 1'b0;
    end else begin
      settle      <= sync_accept || finish[4];
      sync_recent <= sync_accept;
    end
  end

  // CONTROL WORD DELAYS
  always_ff @(posedge clk) begin
    if (v[4])  ctl1 <= ctl0;
    if (v[7])  ctl2 <= ctl1;
    if (v[10]) ctl3 <= ctl2;
    if (v[13]) ctl4 <= ctl3;
  end

  // INPUT
  logic signed [11:0] x_i0, x_q0, x_i1, x_q1;

  always_ff @(posedge clk) begin
    if (take) {x_i0, x_q0, x_i1, x_q1} <= rd_data;
  end

  // CORRELATOR DELAY LINES
  // r(n - 2048) comes from the 2,048-deep line of 9-bit samples, and the term
  // that leaves the 512-sample sum, r(n - 512) r*(n - 2560), is the product
  // stored 512 samples earlier. Each line is read once and written once per
  // sample, in different cycles.

  // (value + 4) >>> 3, saturated at 255. The increment is spelled out as
  // logic, which is smaller than a carry chain and its compare.
  function automatic logic signed [8:0] quantize(input logic signed [11:0] value);
    logic [8:0] sum;
    logic       carry;
    if (!value[11] && &value[10:2]) return 9'sd255;
    carry = value[2];
    for (int k = 0; k < 9; k++) begin
      sum[k] = value[k + 3] ^ carry;
      carry  = carry && value[k + 3];
    end
    return $signed(sum);
  endfunction

  // Both lines are marked no_rw_check, which drops the collision bypass. The
  // sample line is read on v[1] and written on v[2], which never meet. The
  // product line is read on v[7] and written on v[10], which meet when takes
  // are three cycles apart, but the read is then one sample ahead of the write
  // and so one address further on.
  (* no_rw_check *) logic [35:0] sample_line [0:2047];
  (* no_rw_check *) logic [35:0] product_line [0:511];
  logic [35:0] current, delayed, delayed_held, leaving, leaving_held;

  always_ff @(posedge clk) begin
    if (v[1]) begin
      current <= {quantize(x_i0), quantize(x_q0), quantize(x_i1), quantize(x_q1)};
      delayed <= sample_line[address];
    end
    if (v[2]) begin
      sample_line[ctl0.address] <= current;
      delayed_held <= delayed;
    end
  end

`ifndef SYNTHESIS
  rw_check #(.NAME("timing: sample line"), .WIDTH(11)) sample_line_check (
    .clk, .read(!clear && v[1]), .write(v[2]), .read_address(address), .write_address(ctl0.address)
  );
`endif

  // CORRELATION PRODUCTS
  // current (a + jb) times the conjugate of delayed (c - je), summed over both
  // antennas. Each antenna has one multiplier that forms three partial
  // products, k1 = c (a + b), k2 = a (c + e) and k3 = b (c - e), so that
  // re = k1 - k3 and im = k1 - k2. The two antennas' partial products are
  // added first, so one adder serves all three.
  // The EBR outputs are registered once more before any logic, because their
  // clock-to-output delay is over half the cycle.
  logic signed [8:0]  corr_a [2], corr_b [2];
  logic signed [9:0]  corr_c [2], corr_e [2];
  logic signed [10:0] op_x [2];
  logic signed [9:0]  op_y [2], k3_y [2];
  logic signed [19:0] corr_product [2];
  logic signed [20:0] corr_sum, corr_first;
  logic signed [21:0] corr_diff, corr_re, corr_im;

  assign corr_a = '{$signed(current[35:27]), $signed(current[17:9])};
  assign corr_b = '{$signed(current[26:18]), $signed(current[8:0])};
  assign corr_c = '{10'($signed(delayed_held[35:27])), 10'($signed(delayed_held[17:9]))};
  assign corr_e = '{10'($signed(delayed_held[26:18])), 10'($signed(delayed_held[8:0]))};

  // current is loaded again at the end of cycle 4 at the earliest and
  // delayed_held at the end of cycle 5, so only b is kept for cycle 5.
  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++)
      if (v[3]) k3_y[k] <= 10'(corr_b[k]);

  // The operand registers are those of the MULT18X18D, loaded in cycles 3
  // to 5.
  always_comb
    for (int k = 0; k < 2; k++)
      if (v[3]) begin
        op_x[k] = 11'(corr_c[k]);
        op_y[k] = 10'(corr_a[k]) + 10'(corr_b[k]);
      end else if (v[4]) begin
        op_x[k] = 11'(corr_c[k]) + 11'(corr_e[k]);
        op_y[k] = 10'(corr_a[k]);
      end else begin
        op_x[k] = 11'(corr_c[k]) - 11'(corr_e[k]);
        op_y[k] = k3_y[k];
      end

  for (genvar k = 0; k < 2; k++) begin : g_corr_mult
    dsp_mult #(.A_WIDTH(11), .B_WIDTH(10), .P_WIDTH(20)) mult (
      .clk, .enable(|v[5:3]), .a(op_x[k]), .b(op_y[k]), .p(corr_product[k])
    );
  end

  // k1 sums in cycle 5, k2 in 6, k3 in 7. The k1 sum takes a carry in, which
  // rounds q half down.
  logic signed [21:0] corr_carry;

  assign corr_carry = {corr_product[0], 1'b1} + {corr_product[1], v[5]};

  // One subtractor forms k1 - k2 in cycle 7 and k1 - k3 in cycle 8.
  assign corr_diff = 22'(corr_first) - 22'(corr_sum);

  always_ff @(posedge clk) begin
    corr_sum <= corr_carry[21:1];
    if (v[6]) corr_first <= corr_sum;
    if (v[7]) corr_im    <= corr_diff;
    if (v[8]) corr_re    <= corr_diff;
  end

  // SLIDING SUM
  // The entering and leaving terms are combined before the 27-bit add.
  logic signed [18:0] change_re, change_im;
  logic signed [26:0] sum_re, sum_im;
  logic signed [17:0] enter_re, enter_im, leave_re, leave_im;

  assign enter_re = ctl2.add_valid ? 18'(corr_re >>> 2) : '0;
  assign enter_im = ctl2.add_valid ? 18'(corr_im >>> 2) : '0;
  assign leave_re = ctl2.sub_valid ? $signed(leaving_held[35:18]) : '0;
  assign leave_im = ctl2.sub_valid ? $signed(leaving_held[17:0]) : '0;

  // The leaving term is read a cycle early, long after its own write, so that
  // it is registered once more before the subtraction. The entering term is
  // written from corr_re, corr_im and ctl2, which still hold the sample in
  // cycle 10.
  always_ff @(posedge clk) begin
    if (v[7]) leaving <= product_line[ctl1.address[8:0]];
    if (v[8]) leaving_held <= leaving;
    if (v[9]) begin
      change_re <= 19'(enter_re) - 19'(leave_re);
      change_im <= 19'(enter_im) - 19'(leave_im);
    end
    if (v[10]) product_line[ctl2.address[8:0]] <= {enter_re, enter_im};
  end

`ifndef SYNTHESIS
  rw_check #(.NAME("timing: product line"), .WIDTH(9)) product_line_check (
    .clk, .read(!clear && v[7]), .write(v[10]), .read_address(ctl1.address[8:0]), .write_address(ctl2.address[8:0])
  );
`endif

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (v[10]) begin
      sum_re <= sum_re + 27'(change_re);
      sum_im <= sum_im + 27'(change_im);
    end
  end

  // METRIC
  // max(|re|, |im|) + min(|re|, |im|) / 2, with the ones' complement as |x|.
  // Both orders are summed and the compare picks one. The magnitudes and
  // signs stay until cycle 14, so they carry the sums to the peak registers.
  logic [25:0] abs_re, abs_im;
  logic [26:0] re_larger, im_larger;
  logic        sign_re, sign_im;
  logic [26:0] metric;
  logic [25:0] peak_re, peak_im;                // magnitudes
  logic        peak_sign_re, peak_sign_im;

  always_ff @(posedge clk) begin
    if (v[11]) begin
      abs_re  <= 26'(sum_re ^ {27{sum_re[26]}});
      abs_im  <= 26'(sum_im ^ {27{sum_im[26]}});
      sign_re <= sum_re[26];
      sign_im <= sum_im[26];
    end
    if (v[13])
      metric <= abs_re > abs_im ? re_larger : im_larger;
  end

  assign re_larger = 27'(abs_re) + 27'(abs_im >> 1);
  assign im_larger = 27'(abs_im) + 27'(abs_re >> 1);

  // PEAK SEARCH
  // The search flag of cycle 14 is registered on its own, and the compare is
  // the borrow of one subtraction, which leaves it one LUT from the enables
  // of the peak registers. Written as a compare, it is mapped to LUTs.
  // Acquisition adds one more borrow in parallel, metric / 2 against the
  // registered floor, which is zero outside acquisition.
  logic        searching;                       // v[14] && ctl4.search
  logic        best_valid;
  logic [26:0] best_metric;
  logic [27:0] best_margin;                     // negative when metric is larger
  logic        better;
  logic [25:0] floor;                           // max(lowest metric, ACQ_LEVEL / 2)
  logic [26:0] floor_margin;                    // negative when metric / 2 is below the floor
  logic [27:0] floor_change;                    // negative when metric is below the floor
  logic [27:0] fall_margin;                     // negative when metric is above half the best
  logic        fallen;

  assign best_margin  = {1'b0, best_metric} - {1'b0, metric};
  assign floor_margin = {1'b0, metric[26:1]} - {1'b0, floor};
  assign better       = searching && !floor_margin[26] && (!best_valid || best_margin[27]);

  always_ff @(posedge clk) begin
    if (clear) searching <= 1'b0;
    else       searching <= v[13] && ctl3.search;
  end

  // ACQUISITION RULE
  // The floor saturates at ACQ_LEVEL / 2, so one compare against it also
  // tests the level. It is all ones when a search starts, which no metric
  // reaches, and it is zero while the unit is locked so that every tracked
  // sample qualifies. No tracked sample is searched while lost_pending is
  // set, which makes that the place to raise it again.
  assign floor_change = {1'b0, metric} - {2'b0, floor};
  assign fall_margin  = {2'b0, best_metric[26:1]} - {1'b0, metric};

  always_ff @(posedge clk) begin
    if (clear || lost_pending || finish[4] && acq_drop)
      floor <= '1;
    else if (mode != ACQ)
      floor <= '0;
    else if (searching && floor_change[27])
      floor <= |metric[25:$clog2(ACQ_LEVEL / 2)] ? metric[25:0] : 26'(ACQ_LEVEL / 2);
  end

  always_ff @(posedge clk) begin
    if (clear || better)
      fallen <= 1'b0;
    else if (searching && best_valid && !fall_margin[27])
      fallen <= 1'b1;
  end

  // ACQUISITION END
  // Only a lock needs the angle, so an extension goes on without waiting for
  // the CORDIC and its result is ignored. This keeps a search on silence,
  // which extends without end, within the schedule. The CORDIC still starts
  // at every end, because a gate on its widely used start became the
  // critical path.
  always_ff @(posedge clk) begin
    if (clear) begin
      acq_extend  <= 1'b0;
      acq_drop    <= 1'b0;
      search_done <= 1'b0;
    end else begin
      search_done <= v[15] && ctl4.search_end;
      if (v[15] && ctl4.search_end) begin
        acq_extend <= mode == ACQ && !(best_valid && fallen && at_least(16'(best_position), 16'(ACQ_STAND)));
        acq_drop   <= mode == ACQ && best_valid && !fallen && best_position[11];
      end
    end
  end

  assign acq_skip = search_done && acq_extend;

  always_ff @(posedge clk) begin
    if (clear || cordic_done && !acq_extend || finish[4] && acq_drop) begin
      best_valid <= 1'b0;
    end else if (better) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish[4] && acq_extend)
      best_position <= best_position + 12'(ACQ_STEP);
    if (better) begin
      best_metric   <= metric;
      best_position <= ctl4.position;
      peak_re       <= abs_re;
      peak_im       <= abs_im;
      peak_sign_re  <= sign_re;
      peak_sign_im  <= sign_im;
    end
  end

  timing_cordic cordic (
    .clk, .clear,
    .start(v[15] && ctl4.search_end),
    .x_magnitude(peak_re), .y_magnitude(peak_im), .x_sign(peak_sign_re), .y_sign(peak_sign_im),
    .done(cordic_done), .angle(theta)
  );

  // OSCILLATOR
  // The phase advances on every sample, prefix included, so the common phase
  // of a symbol depends only on the input. The table holds the midpoints of
  // its 128 steps per quarter, so the phase is truncated, the mirrored entry
  // is found by inverting the address, and odd quadrants swap the two reads.
  // A negated rotator value is the ones' complement of the entry.
  logic [8:0]         nco_index;
  logic [6:0]         table_address;
  logic [14:0]        table_value;
  logic signed [11:0] rot_i0, rot_q0, rot_i1, rot_q1;
  logic signed [15:0] rot_cos, rot_sin_neg;
  logic               upper;                // phase in the upper half turn

  // The input registers are loaded again at the end of cycle 3 at the
  // earliest, so the samples for the rotator are taken from them then.
  always_ff @(posedge clk) begin
    if (v[1]) nco_index <= phase[31:23];
    if (v[3]) {rot_i0, rot_q0, rot_i1, rot_q1} <= {x_i0, x_q0, x_i1, x_q1};
  end

  // cos magnitude in cycle 2, sin magnitude in cycle 3
  always_ff @(posedge clk) begin
    if (v[1]) table_address <= phase[29:23] ^ {7{phase[30]}};
    if (v[2]) table_address <= nco_index[6:0] ^ {7{!nco_index[7]}};
  end

  timing_sincos table_rom (.clk, .addr(table_address), .value(table_value));

  always_ff @(posedge clk)
    if (v[4]) upper <= nco_index[8];

  // conjugate rotator cos - j sin
  // The cos part is taken from the table output in the cycle it arrives and
  // holds until the load in cycle 6. The sin magnitude stays on the table
  // output until the end of cycle 5, because the next sample's first address
  // is loaded in cycle 4 at the earliest.
  always_ff @(posedge clk) begin
    if (v[3]) rot_cos     <= {1'b0, table_value} ^ {16{nco_index[8] ^ nco_index[7]}};
    if (v[5]) rot_sin_neg <= {1'b0, table_value} ^ {16{!upper}};
  end

  // DEROTATION
  logic signed [29:0] rot_re0, rot_im0, rot_re1, rot_im1;

  timing_cmul #(.AW(12), .CW(16)) derotate0 (
    .clk, .rst, .load(v[6]),
    .a(rot_i0), .b(rot_q0), .c(rot_cos), .d(rot_sin_neg),
    .re(rot_re0), .im(rot_im0)
  );

  timing_cmul #(.AW(12), .CW(16)) derotate1 (
    .clk, .rst, .load(v[6]),
    .a(rot_i1), .b(rot_q1), .c(rot_cos), .d(rot_sin_neg),
    .re(rot_re1), .im(rot_im1)
  );

  // OUTPUT
  // The rotator carries the rounding constant, so s13 is a plain bit slice.
  // Its gain is at most sqrt(2) on s12, so the result never needs saturation.
  // The samples and the tag are taken straight from the rotator and control
  // word registers. Takes are at least three cycles apart, so neither changes
  // before the end of the cycle that ts_valid marks.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ts_valid <= 1'b0;
      ts_first <= 1'b0;
    end else begin
      ts_valid <= v[12] && ctl3.window && !soft_rst;
      ts_first <= v[12] && ctl3.first && !soft_rst;
    end
  end

  assign ts_i0  = rot_re0[27:15];
  assign ts_q0  = rot_im0[27:15];
  assign ts_i1  = rot_re1[27:15];
  assign ts_q1  = rot_im1[27:15];
  assign ts_tag = '{sector: SECTOR, seq: ctl3.seq};

`ifndef SYNTHESIS
  // The registers behind ts_* hold the sample from the cycle before ts_valid
  // on, and the next sample reloads them no earlier than the edge that ends
  // the ts_valid cycle, where the engines take them.
  logic [51:0] ts_before;
  sym_tag_t    tag_before;

  always_ff @(posedge clk) begin
    ts_before  <= {ts_i0, ts_q0, ts_i1, ts_q1};
    tag_before <= ts_tag;
  end

  always_ff @(posedge clk)
    if (ts_valid)
      assert ({ts_i0, ts_q0, ts_i1, ts_q1} == ts_before && ts_tag == tag_before)
        else $error("timing: ts_* changed in the cycle ts_valid marks, the engines take a word of the next sample");
`endif

endmodule
