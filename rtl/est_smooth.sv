// Delay-domain smoothing of the training pair and H store writes.
module est_smooth (
  input  logic          clk,
  input  logic          rst,

  input  logic          start_t1,
  input  logic          start_t2,
  input  logic [5:0]    start_shift,

  // LS buffers of both antennas, data two cycles after the address
  output logic [1:0]    ls_smooth,
  output logic [10:0]   ls_addr,
  input  logic [35:0]   ls_data0,
  input  logic [35:0]   ls_data1,

  output logic          est_req,
  input  logic          est_gnt,
  output logic [10:0]   est_addr,
  output logic          est_we,
  output logic [107:0]  est_wdata,
  output logic          est_re,
  output logic [10:0]   est_raddr,
  input  logic [107:0]  est_rdata,
  output logic          est_done
);

  localparam logic [10:0] CORE_SHIFTS = 11'b110_1010_1010;

  typedef logic signed [17:0] s18_t;

  // range tests as bit logic, to keep them off the carry chains
  function automatic logic low_band(input logic [10:0] n);  // n <= 768
    return !n[10] && (n[9:8] != 2'b11 || n[7:0] == 8'd0);
  endfunction

  function automatic logic [10:0] used_of(input logic [10:0] n);
    return low_band(n) ? n + 11'd767 : n - 11'd1280;
  endfunction

  function automatic logic is_used(input logic [10:0] n);
    return (n != 0) && (low_band(n) || (n[10] && n[9:8] != 2'b00));
  endfunction

  // used bins 0 to 15 and 1520 to 1535 keep the raw value
  function automatic logic is_edge(input logic [6:0] u_top);
    return u_top == 7'h00 || u_top == 7'h5F;
  endfunction

  // JOB CONTROL
  // Each antenna's inverse pass follows its own pre-read of the four LS values
  // that DC and the guard bridge need.
  typedef enum logic [2:0] {IDLE, PRE, INV, WAIT_FWD, FWD, DRAIN} state_t;

  state_t      state;
  logic        job_sym;                     // 0 for T1, 1 for T2
  logic [1:0]  job_id;
  logic        ant;
  logic [10:0] pos;
  logic [2:0]  pre_count;
  logic        restart;
  logic        t1_ready;
  logic        t2_pending;
  logic [5:0]  t2_shift;
  logic [5:0]  shift_t1, shift_t2;
  logic [1:0]  inv_done;
  logic        job_out_done;
  logic        stream_end;
  logic        finish;

  assign stream_end = pos == 11'd2047;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= IDLE;
      job_sym    <= 1'b0;
      job_id     <= '0;
      ant        <= 1'b0;
      pos        <= '0;
      pre_count  <= '0;
      restart    <= 1'b0;
      t1_ready   <= 1'b0;
      t2_pending <= 1'b0;
      t2_shift   <= '0;
      shift_t1   <= '0;
      shift_t2   <= '0;
      est_req    <= 1'b0;
    end else begin
      if (start_t1) begin
        restart    <= 1'b1;
        shift_t1   <= start_shift;
        t1_ready   <= 1'b0;
        t2_pending <= 1'b0;
        est_req    <= 1'b1;
      end
      if (start_t2) begin
        t2_pending <= 1'b1;
        t2_shift   <= start_shift;
      end
      if (finish)
        est_req <= 1'b0;

      if (restart && state != INV && state != FWD && !start_t1) begin
        // new candidate T1, start over at a transform boundary
        restart   <= 1'b0;
        state     <= PRE;
        job_sym   <= 1'b0;
        job_id    <= job_id + 1'b1;
        ant       <= 1'b0;
        pre_count <= '0;
      end else begin
        case (state)
          IDLE:
            if (t2_pending && t1_ready && !start_t1) begin
              t2_pending <= 1'b0;
              shift_t2   <= t2_shift;
              state      <= PRE;
              job_sym    <= 1'b1;
              job_id     <= job_id + 1'b1;
              ant        <= 1'b0;
              pre_count  <= '0;
            end
          PRE: begin
            pre_count <= pre_count + 1'b1;
            if (pre_count == 3'd7) begin
              state <= INV;
              pos   <= '0;
            end
          end
          INV: begin
            pos <= pos + 1'b1;
            if (stream_end) begin
              if (!ant) begin
                ant       <= 1'b1;
                state     <= PRE;
                pre_count <= '0;
              end else begin
                ant   <= 1'b0;
                state <= restart ? IDLE : WAIT_FWD;
              end
            end
          end
          WAIT_FWD:
            if (inv_done[ant] && est_gnt && est_req) begin
              state <= FWD;
              pos   <= '0;
            end
          FWD: begin
            pos <= pos + 1'b1;
            if (stream_end) begin
              if (restart)
                state <= IDLE;
              else if (!ant) begin
                ant   <= 1'b1;
                state <= WAIT_FWD;
              end else
                state <= DRAIN;
            end
          end
          DRAIN:
            if (job_out_done) begin
              state <= IDLE;
              if (!job_sym)
                t1_ready <= 1'b1;
            end
          default:
            state <= IDLE;
        endcase
      end
    end
  end

  // EDGE VALUES
  // Pre-read u(768), u(767), u(1535) and u(0) of the antenna about to run.
  // DC is the rounded mean of the first two and d is half the step from
  // u(1535) to u(0), which the second read of each pair completes.
  logic [10:0] pre_addr;
  logic [1:0]  pre_slot, pre_issue_slot;
  logic        pre_read, pre_issue;
  s18_t        pre_i, pre_q;
  s18_t        dc_i, dc_q, d_i, d_q;

  always_comb begin
    case (pre_count[1:0])
      2'd0:    pre_addr = 11'd768;
      2'd1:    pre_addr = 11'd767;
      2'd2:    pre_addr = 11'd1535;
      default: pre_addr = 11'd0;
    endcase
  end

  assign {pre_i, pre_q} = ant ? ls_data1 : ls_data0;

  // LS reads return two cycles after the address
  always_ff @(posedge clk) begin
    pre_issue      <= state == PRE && !pre_count[2];
    pre_issue_slot <= pre_count[1:0];
    pre_read       <= pre_issue;
    pre_slot       <= pre_issue_slot;
    if (pre_read) begin
      case (pre_slot)
        2'd0, 2'd2: begin
          d_i <= pre_i;
          d_q <= pre_q;
        end
        2'd1: begin
          dc_i <= 18'((19'(d_i) + 19'(pre_i) + 19'sd1) >>> 1);
          dc_q <= 18'((19'(d_q) + 19'(pre_q) + 19'sd1) >>> 1);
        end
        default: begin
          d_i <= 18'((19'(pre_i) - 19'(d_i)) >>> 1);
          d_q <= 18'((19'(pre_q) - 19'(d_q)) >>> 1);
        end
      endcase
    end
  end

  // INVERSE PASS INPUT
  // Used bins and DC are multiplied by 2^16/sqrt 2. Guard bin j takes d times
  // the scaled smoothstep, plus the scaled u(1535) from the stream. Both are
  // rounded once, by 16 bits plus the input shift.
  localparam logic signed [17:0] INV_SQRT2 = 18'sd46341;

  logic        f1_valid, f2_valid, f3_valid, f4_valid, f5_valid;
  logic        f1_first, f2_first, f3_first, f4_first, f5_first;
  logic [1:0]  f1_kind, f2_kind;            // 0 used, 1 DC, 2 guard
  logic        f1_ant, f2_ant, f3_ant, f4_ant, f5_ant;
  logic        f1_edge, f2_edge, f3_edge, f4_edge;
  logic        f1_anchor, f2_anchor, f3_anchor, f4_anchor;
  logic        f3_guard;
  logic [4:0]  f1_edge_index, f2_edge_index, f3_edge_index, f4_edge_index;
  logic [10:0] f0_used;
  logic signed [44:0] step_f, step_next;    // 92682 (1536 j^2 - 2 j^3)
  logic signed [36:0] step_d1;
  logic signed [29:0] step_d2;
  s18_t        step2;
  s18_t        ls2_i, ls2_q;
  s18_t        mul_i, mul_q, mul_b;
  logic [2:0]  f3_shift, f4_shift;
  logic signed [35:0] prod_i, prod_q;
  logic signed [19:0] edge_round_i, edge_round_q;
  s18_t        edge_i, edge_q, anchor_i, anchor_q;
  logic signed [19:0] sum_hi_i, sum_hi_q;
  logic signed [35:0] sum_i, sum_q;
  logic signed [18:0] f5_i, f5_q;
  s18_t        in_i, in_q;
  logic        in_valid, in_first, in_inverse;
  logic [3:0]  in_user;

  // used index of pos, kept as a counter to keep the adder off the LS address
  always_ff @(posedge clk)
    if (state == PRE)
      f0_used <= 11'd767;
    else if (state == INV)
      f0_used <= f0_used + (pos == 11'd1279 ? 11'd2 : 11'd1);

  assign step_next = step_f + 45'(step_d1);

  always_comb begin
    ls_addr   = state == PRE ? pre_addr : f0_used;
    ls_smooth = 2'b00;
    if (state == PRE || state == INV)
      ls_smooth = ant ? 2'b10 : 2'b01;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
    end else begin
      f1_valid <= state == INV;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
      f5_valid <= f4_valid;
    end
  end

  assign {ls2_i, ls2_q} = f2_ant ? ls_data1 : ls_data0;

  always_ff @(posedge clk) begin
    f1_first      <= pos == 11'd0;
    f1_ant        <= ant;
    f1_kind       <= pos == 11'd0 ? 2'd1 : is_used(pos) ? 2'd0 : 2'd2;
    f1_anchor     <= pos == 11'd768;
    f1_edge       <= is_used(pos) && is_edge(f0_used[10:4]);
    f1_edge_index <= {f0_used[10], f0_used[3:0]};

    // smoothstep by third differences, exact in 45 bits
    if (pos == 11'd768) begin
      step_f  <= 45'sd0;
      step_d1 <= 37'sd142174188;
      step_d2 <= 30'sd283606920;
    end else if (pos != 11'd0 && !is_used(pos)) begin
      step_f  <= step_next;
      step_d1 <= step_d1 + 37'(step_d2);
      step_d2 <= step_d2 - 30'sd1112184;
    end
    step2 <= 18'((step_f[44:26] + 19'd1) >> 1);

    f2_first      <= f1_first;
    f2_ant        <= f1_ant;
    f2_kind       <= f1_kind;
    f2_anchor     <= f1_anchor;
    f2_edge       <= f1_edge;
    f2_edge_index <= f1_edge_index;

    // multiplier operands
    f3_first      <= f2_first;
    f3_ant        <= f2_ant;
    f3_guard      <= f2_kind == 2'd2;
    f3_anchor     <= f2_anchor;
    f3_edge       <= f2_edge;
    f3_edge_index <= f2_edge_index;
    f3_shift      <= job_sym ? (f2_ant ? shift_t2[5:3] : shift_t2[2:0])
                             : (f2_ant ? shift_t1[5:3] : shift_t1[2:0]);
    case (f2_kind)
      2'd0:    begin mul_i <= ls2_i; mul_q <= ls2_q; end
      2'd1:    begin mul_i <= dc_i;  mul_q <= dc_q;  end
      default: begin mul_i <= d_i;   mul_q <= d_q;   end
    endcase
    mul_b <= f2_kind == 2'd2 ? step2 : INV_SQRT2;

    f4_first      <= f3_first;
    f4_ant        <= f3_ant;
    f4_anchor     <= f3_anchor;
    f4_edge       <= f3_edge;
    f4_edge_index <= f3_edge_index;
    f4_shift      <= f3_shift;
    prod_i        <= mul_i * mul_b;
    prod_q        <= mul_q * mul_b;

    // The anchor z(1535) is ready for the first guard bin and is zero outside
    // the guard, so the sum below needs no gate.
    if (f4_anchor) begin
      anchor_i <= edge_i;
      anchor_q <= edge_q;
    end else if (!f3_guard) begin
      anchor_i <= '0;
      anchor_q <= '0;
    end

    // round to one bit below the LSB after the input shift
    f5_first <= f4_first;
    f5_ant   <= f4_ant;
    f5_i     <= 19'(sum_i >>> (5'd15 + 5'(f4_shift)));
    f5_q     <= 19'(sum_q >>> (5'd15 + 5'(f4_shift)));
  end

  // used bins scaled to the H scale, for the raw edges and the anchor
  assign edge_round_i = 20'(prod_i >>> 15) + 20'sd1;
  assign edge_round_q = 20'(prod_q >>> 15) + 20'sd1;
  assign edge_i       = 18'(edge_round_i >>> 1);
  assign edge_q       = 18'(edge_round_q >>> 1);
  assign sum_hi_i     = 20'(prod_i >>> 16) + 20'(anchor_i);
  assign sum_hi_q     = 20'(prod_q >>> 16) + 20'(anchor_q);
  assign sum_i        = {sum_hi_i[19:0], prod_i[15:0]};
  assign sum_q        = {sum_hi_q[19:0], prod_q[15:0]};

  // EDGE RAM
  // Raw LS values of the outer bins in the H scale, by antenna. A T2 job
  // starts only when the T1 job has written its last word, so the two
  // symbols share the entries.
  (* ram_style = "distributed", no_rw_check *)
  logic [35:0] edge_ram [64];
  logic [5:0]  edge_raddr;
  logic [35:0] edge_rdata;

  always_ff @(posedge clk)
    if (f4_valid && f4_edge)
      edge_ram[{f4_ant, f4_edge_index}] <= {edge_i, edge_q};

  always_ff @(posedge clk)
    edge_rdata <= edge_ram[edge_raddr];

  // FORWARD PASS INPUT
  // Taps -128 to 383 of each antenna sit in the window buffer at tap + 128.
  // The forward pass of an antenna reads only taps that are complete.
  (* no_rw_check *)
  logic [35:0] window_ram [1024];
  logic [10:0] w0_tap;
  logic        w1_valid, w1_first, w1_inside, w1_ant;
  logic [35:0] w1_data;
  logic        w2_valid, w2_first, w2_inside, w2_ant;
  logic [35:0] w2_data;

  assign w0_tap = pos + 11'd128;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= state == FWD;
      w2_valid <= w1_valid;
    end

  always_ff @(posedge clk) begin
    w1_first  <= pos == 11'd0;
    w1_inside <= w0_tap < 11'd512;
    w1_ant    <= ant;
    w1_data   <= window_ram[{ant, w0_tap[8:0]}];
    w2_first  <= w1_first;
    w2_inside <= w1_inside;
    w2_ant    <= w1_ant;
    w2_data   <= w1_data;
  end

  // CORE INPUT
  always_ff @(posedge clk or posedge rst)
    if (rst) in_valid <= 1'b0;
    else     in_valid <= f5_valid || w2_valid;

  always_ff @(posedge clk) begin
    if (f5_valid) begin
      in_first   <= f5_first;
      in_inverse <= 1'b1;
      in_user    <= {job_id, job_sym, f5_ant};
      in_i       <= 18'((f5_i + 19'sd1) >>> 1);
      in_q       <= 18'((f5_q + 19'sd1) >>> 1);
    end else begin
      in_first   <= w2_first;
      in_inverse <= 1'b0;
      in_user    <= {job_id, job_sym, w2_ant};
      in_i       <= w2_inside ? $signed(w2_data[35:18]) : 18'sd0;
      in_q       <= w2_inside ? $signed(w2_data[17:0]) : 18'sd0;
    end
  end

  logic        out_valid, out_last, out_inverse;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        out_first, in_error;         // the position counters already frame each pass
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] out_index;
  s18_t        out_i, out_q;
  logic [3:0]  out_user;

  fft_core #(
    .IN_WIDTH   (18),
    .WIDTH      (18),
    .OUT_WIDTH  (18),
    .SHIFTS     (CORE_SHIFTS),
    .OUT_SHIFT  (0),
    .USER_WIDTH (4)
  ) u_core (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_inverse  (in_inverse),
    .in_user     (in_user),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_error    (in_error),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_index   (out_index),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_inverse (out_inverse),
    .out_user    (out_user)
  );

  // CORE OUTPUT
  logic        out_current;
  logic [10:0] out_tap;

  assign out_current = out_valid && out_user[3:2] == job_id;
  assign out_tap     = out_index + 11'd128;

  always_ff @(posedge clk)
    if (out_current && out_inverse && out_tap < 11'd512)
      window_ram[{out_user[0], out_tap[8:0]}] <= {out_i, out_q};

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      inv_done <= '0;
    else if (state == PRE && !ant)
      inv_done <= '0;
    else if (out_current && out_inverse && out_last)
      inv_done[out_user[0]] <= 1'b1;
  end

  // FORWARD RESULT
  // Less its rounding offset, back to the H scale, outer bins raw. The store
  // read for the same bin is issued with the first register, so its data
  // meets the result at the fourth.
  logic        o1_valid, o1_last;
  logic [1:0]  o1_mode;                     // {training symbol, antenna}
  logic [10:0] o1_used;
  s18_t        o1_i, o1_q;
  logic [2:0]  o1_shift;
  logic [2:0]  out_shift;
  logic        out_forward;

  assign out_forward = out_current && !out_inverse;
  assign out_shift   = out_user[1] ? (out_user[0] ? shift_t2[5:3] : shift_t2[2:0])
                                   : (out_user[0] ? shift_t1[5:3] : shift_t1[2:0]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      o1_valid     <= 1'b0;
      o1_last      <= 1'b0;
      job_out_done <= 1'b0;
      est_re       <= 1'b0;
    end else begin
      o1_valid     <= out_forward && is_used(out_index);
      o1_last      <= out_forward && out_last && out_user[1:0] == 2'b11;
      job_out_done <= out_forward && out_last && out_user[0];
      est_re       <= out_forward && is_used(out_index) && out_user[1:0] != 2'b00;
    end
  end

  assign o1_used = est_raddr;

  always_ff @(posedge clk) begin
    est_raddr <= used_of(out_index);
    o1_mode   <= out_user[1:0];
    o1_i      <= out_i;
    o1_q      <= out_q;
    o1_shift  <= out_shift;
  end

  // offset table and edge RAM, both read from registered addresses
  logic signed [6:0] bias_i, bias_q;

  est_bias_rom u_bias (
    .clk    (clk),
    .used   (o1_used),
    .bias_i (bias_i),
    .bias_q (bias_q)
  );

  logic        o2_valid, o2_last, o2_edge;
  logic [1:0]  o2_mode;
  logic [10:0] o2_used;
  logic [2:0]  o2_shift;
  s18_t        o2_i, o2_q;
  logic        o3_valid, o3_last, o3_edge;
  logic [1:0]  o3_mode;
  logic [10:0] o3_used;
  logic [2:0]  o3_shift;
  logic signed [19:0] o3_wide_i, o3_wide_q;
  logic               o3_over_i, o3_over_q;
  logic signed [19:0] wide_i, wide_q;
  s18_t        o3_big_i, o3_big_q;
  logic        o4_valid, o4_last;
  logic [1:0]  o4_mode;
  logic [10:0] o4_used;
  s18_t        o4_i, o4_q;

  assign edge_raddr = {o2_mode[0], o2_used[10], o2_used[3:0]};
  assign wide_i     = (20'(o2_i) <<< 1) - 20'(bias_i);
  assign wide_q     = (20'(o2_q) <<< 1) - 20'(bias_q);
  assign o3_big_i   = 18'(o3_wide_i <<< o3_shift);
  assign o3_big_q   = 18'(o3_wide_q <<< o3_shift);

  // the left shift by s saturates when the value needs more than 18 - s bits
  function automatic logic over(input logic [6:0] top, input logic [2:0] shift);
    case (shift)
      3'd0:    return top[6:4] != {3{top[6]}};
      3'd1:    return top[6:3] != {4{top[6]}};
      3'd2:    return top[6:2] != {5{top[6]}};
      3'd3:    return top[6:1] != {6{top[6]}};
      default: return top != {7{top[6]}};
    endcase
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      o2_valid <= 1'b0;
      o2_last  <= 1'b0;
      o3_valid <= 1'b0;
      o3_last  <= 1'b0;
      o4_valid <= 1'b0;
      o4_last  <= 1'b0;
    end else begin
      o2_valid <= o1_valid;
      o2_last  <= o1_last;
      o3_valid <= o2_valid;
      o3_last  <= o2_last;
      o4_valid <= o3_valid;
      o4_last  <= o3_last;
    end
  end

  always_ff @(posedge clk) begin
    o2_used  <= o1_used;
    o2_mode  <= o1_mode;
    o2_edge  <= is_edge(o1_used[10:4]);
    o2_shift <= o1_shift;
    o2_i     <= o1_i;
    o2_q     <= o1_q;

    o3_used   <= o2_used;
    o3_mode   <= o2_mode;
    o3_edge   <= o2_edge;
    o3_shift  <= o2_shift;
    o3_wide_i <= wide_i;
    o3_wide_q <= wide_q;
    o3_over_i <= over(wide_i[19:13], o2_shift);
    o3_over_q <= over(wide_q[19:13], o2_shift);

    o4_used <= o3_used;
    o4_mode <= o3_mode;
    o4_i    <= o3_edge ? $signed(edge_rdata[35:18])
             : o3_over_i ? {o3_wide_i[19], {17{~o3_wide_i[19]}}} : o3_big_i;
    o4_q    <= o3_edge ? $signed(edge_rdata[17:0])
             : o3_over_q ? {o3_wide_q[19], {17{~o3_wide_q[19]}}} : o3_big_q;
  end

  // STORE WRITER
  // Scratch words hold three 36-bit fields. T1 antenna 0 writes S1_0 into the
  // top field, T1 antenna 1 adds S1_1 in the bottom one, T2 antenna 0 writes
  // {S1_1, h00, h01} and T2 antenna 1 the final word. The top field is always
  // the S1 that the next T2 pass combines with.
  logic [107:0] rdata;

  always_ff @(posedge clk)
    rdata <= est_rdata;

  // (S1 + S2) / 2 rounds half up, (S1 - S2) / 2 rounds down. Neither
  // overflows, and each takes one carry chain.
  s18_t               s1_i, s1_q;
  logic signed [18:0] sum_hi, sum_hq, dif_hi, dif_hq;
  s18_t               add_i, add_q, sub_i, sub_q;

  assign s1_i   = $signed(rdata[107:90]);
  assign s1_q   = $signed(rdata[89:72]);
  assign sum_hi = 19'(s1_i) + 19'(o4_i) + 19'sd1;
  assign sum_hq = 19'(s1_q) + 19'(o4_q) + 19'sd1;
  assign dif_hi = 19'(s1_i) - 19'(o4_i);
  assign dif_hq = 19'(s1_q) - 19'(o4_q);
  assign add_i  = 18'(sum_hi >>> 1);
  assign add_q  = 18'(sum_hq >>> 1);
  assign sub_i  = 18'(dif_hi >>> 1);
  assign sub_q  = 18'(dif_hq >>> 1);

  logic         h_valid, h_last, h_final;
  logic [10:0]  h_addr;
  logic [143:0] h_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      h_valid <= 1'b0;
      h_last  <= 1'b0;
    end else begin
      h_valid <= o4_valid;
      h_last  <= o4_last;
    end
  end

  always_ff @(posedge clk) begin
    h_addr            <= o4_used;
    h_final           <= o4_mode == 2'b11;
    h_word[143:108]   <= rdata[71:36];
    case (o4_mode)
      2'b00:   h_word[107:72] <= {o4_i, o4_q};
      2'b01:   h_word[107:72] <= rdata[107:72];
      default: h_word[107:72] <= rdata[35:0];
    endcase
    h_word[71:36]     <= {add_i, add_q};
    h_word[35:0]      <= o4_mode == 2'b01 ? {o4_i, o4_q} : {sub_i, sub_q};
  end

  // H WORD FORMAT
  // The exponent is the number of bits above 13 that the widest of the
  // eight components needs, 0 to 5.
  function automatic logic wider(input logic [17:0] x, input int bits);
    logic [17:0] top;
    top = x >> (bits - 1);
    return !(top == '0 || top == (18'h3FFFF >> (bits - 1)));
  endfunction

  logic [5:1]   needs;
  logic         e_valid, e_last, e_final;
  logic [10:0]  e_addr;
  logic [143:0] e_word;
  logic [2:0]   e_exp;

  always_comb begin
    needs = '0;
    for (int k = 0; k < 8; k++)
      for (int b = 1; b <= 5; b++)
        needs[b] = needs[b] | wider(h_word[143 - 18*k -: 18], 12 + b);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e_valid <= 1'b0;
      e_last  <= 1'b0;
    end else begin
      e_valid <= h_valid;
      e_last  <= h_last;
    end
  end

  always_ff @(posedge clk) begin
    e_addr  <= h_addr;
    e_word  <= h_word;
    e_final <= h_final;
    e_exp   <= needs[5] ? 3'd5 : needs[4] ? 3'd4 : needs[3] ? 3'd3 : needs[2] ? 3'd2 : needs[1] ? 3'd1 : 3'd0;
  end

  // Mantissa: shift to one bit below the LSB and round. The exponent leaves
  // 14 bits, so only +4095.5 carries out, and that result is set to +4095.
  logic [103:0] mantissas;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [13:0] half;
      logic [12:0] rounded;
      half    = 14'($signed({e_word[143 - 18*k -: 18], 1'b0}) >>> e_exp);
      rounded = half[13:1] + 13'(half[0]);
      mantissas[103 - 13*k -: 13] = !half[13] && rounded[12] ? 13'h0FFF : rounded;
    end
  end

  // est_done follows the last write by one cycle, with est_req falling
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      est_we   <= 1'b0;
      finish   <= 1'b0;
      est_done <= 1'b0;
    end else begin
      est_we   <= e_valid;
      finish   <= e_last;
      est_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    est_addr  <= e_addr;
    est_wdata <= e_final ? {mantissas, 1'b0, e_exp} : e_word[107:0];
  end

endmodule
