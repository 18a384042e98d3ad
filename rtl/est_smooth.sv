// Delay-domain smoothing of the training pair and H store writes.
module est_smooth (
  input  logic          clk,
  input  logic          rst,

  input  logic          start_t1,
  input  logic          start_t2,
  input  logic [5:0]    start_shift,

  // LS buffers of both antennas by bin, data two cycles after the address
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

  function automatic logic is_used(input logic [10:0] n);
    return (n != 0) && (low_band(n) || (n[10] && n[9:8] != 2'b00));
  endfunction

  // used bins 0 to 15 and 1520 to 1535 keep the raw value
  function automatic logic is_edge(input logic [6:0] u_top);
    return u_top == 7'h00 || u_top == 7'h5F;
  endfunction

  // the same bins by bin, 753 to 768 and 1280 to 1295
  function automatic logic is_edge_bin(input logic [10:0] n);
    return n[10:4] == 7'h50 || (n[10:4] == 7'h2F && n[3:0] != '0) || n == 11'd768;
  endfunction

  // taps -128 to 383 by bin, kept at bin modulo 512
  function automatic logic in_window(input logic [10:7] n);
    return (n[10:9] == 2'b00 && n[8:7] != 2'b11) || n == 4'b1111;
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

  // INVERSE PASS INPUT
  // Used bins and DC are multiplied by 2^16/sqrt 2. Guard bin j takes d times
  // the scaled smoothstep, plus the scaled u(1535) from the stream. Both are
  // rounded once, by 16 bits plus the input shift s. One carry chain adds the
  // product from bit 15 on, 2^s for the rounding and in the guard twice the
  // anchor. The anchor's own sum holds the last two, and its rounding is
  // completed by the carry in, because 2 round(p / 2) = p + (p & 1).
  localparam logic signed [17:0] INV_SQRT2 = 18'sd46341;

  logic        f1_valid, f2_valid, f3_valid, f4_valid, f5_valid;
  logic        f1_first, f2_first, f3_first, f4_first, f5_first;
  logic [1:0]  f1_kind, f2_kind;            // 0 used, 1 DC, 2 guard
  logic        f1_ant, f2_ant, f3_ant, f4_ant, f5_ant;
  logic        f1_edge, f2_edge, f3_edge, f4_edge;
  logic        f1_anchor, f2_anchor, f3_anchor, f4_anchor;
  logic        f3_guard;
  logic [41:0] step_f;                      // 46341 (768 j^2 - j^3) + 2^24
  logic [33:0] step_d1;
  logic signed [27:0] step_d2;
  logic [10:0] pre_addr;
  s18_t        ls2_i, ls2_q;
  s18_t        aux_i, aux_q;                // first pre-read, DC, then d
  s18_t        mul_i, mul_q, mul_b;         // ahead of the multiplier registers
  logic [2:0]  f3_shift, f4_shift;
  logic signed [35:0] prod_i, prod_q;
  logic signed [19:0] edge_round_i, edge_round_q;
  s18_t        edge_i, edge_q;
  logic signed [19:0] base_i, base_q;       // 2^s, or the anchor sum in the guard
  logic        base_odd_i, base_odd_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [42:0]        sums;                 // bit 21 separates the sums
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] sum_i, sum_q;
  logic signed [19:0] f5_i, f5_q;           // sum >> 1, 3 or 5
  logic        f5_half;                     // one more bit to shift
  s18_t        in_i, in_q;
  logic        in_valid, in_first, in_inverse;
  logic [3:0]  in_user;

  always_comb begin
    ls_addr   = state == PRE ? pre_addr : pos;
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

  always_ff @(posedge clk) begin
    f1_first      <= pos == 11'd0;
    f1_ant        <= ant;
    f1_kind       <= {pos != 11'd0 && !is_used(pos), pos == 11'd0};
    f1_anchor     <= pos == 11'd768;
    f1_edge       <= is_edge_bin(pos);

    // Smoothstep by exact third differences on a quarter of 92682 (1536 j^2 -
    // 2 j^3). With the offset of 2^24 the top 17 bits are S(j) rounded, so no
    // adder rounds.
    if (f1_anchor) begin
      step_f  <= 42'd16777216;
      step_d1 <= 34'd35543547;
      step_d2 <= 28'sd70901730;
    end else if (f1_kind == 2'd2) begin
      step_f  <= step_f + 42'(step_d1);
      step_d1 <= step_d1 + 34'(step_d2);
      step_d2 <= step_d2 - 28'sd278046;
    end

    f2_first      <= f1_first;
    f2_ant        <= f1_ant;
    f2_kind       <= f1_kind;
    f2_anchor     <= f1_anchor;
    f2_edge       <= f1_edge;

    // multiplier operands
    f3_first      <= f2_first;
    f3_ant        <= f2_ant;
    f3_guard      <= f2_kind == 2'd2;
    f3_anchor     <= f2_anchor;
    f3_edge       <= f2_edge;
    f3_shift      <= job_sym ? (f2_ant ? shift_t2[5:3] : shift_t2[2:0])
                             : (f2_ant ? shift_t1[5:3] : shift_t1[2:0]);

    f4_first      <= f3_first;
    f4_ant        <= f3_ant;
    f4_anchor     <= f3_anchor;
    f4_edge       <= f3_edge;
    f4_shift      <= f3_shift;

    // the anchor sum is ready for the first guard bin
    if (f4_anchor) begin
      base_i     <= 20'(sum_i);
      base_q     <= 20'(sum_q);
      base_odd_i <= prod_i[15];
      base_odd_q <= prod_q[15];
    end else if (!f3_guard) begin
      base_i     <= 20'sd1 <<< f3_shift;
      base_q     <= 20'sd1 <<< f3_shift;
      base_odd_i <= 1'b0;
      base_odd_q <= 1'b0;
    end

    // shift by 1 + s in two steps, the second at the core input
    f5_first <= f4_first;
    f5_ant   <= f4_ant;
    f5_half  <= f4_shift[0];
    if (!f4_valid) begin
      f5_i <= '0;
      f5_q <= '0;
    end else begin
      case (f4_shift[2:1])
        2'd0:    begin f5_i <= 20'(sum_i >>> 1); f5_q <= 20'(sum_q >>> 1); end
        2'd1:    begin f5_i <= 20'(sum_i >>> 3); f5_q <= 20'(sum_q >>> 3); end
        default: begin f5_i <= 20'(sum_i >>> 5); f5_q <= 20'(sum_q >>> 5); end
      endcase
    end
  end

  // MULTIPLIERS
  // The operand registers and the product registers are those of the two
  // MULT18X18D, and mul_b is loaded into both.
  assign mul_i = f2_kind == 2'd0 ? ls2_i : aux_i;
  assign mul_q = f2_kind == 2'd0 ? ls2_q : aux_q;
  assign mul_b = f2_kind == 2'd2 ? $signed({1'b0, step_f[41:25]}) : INV_SQRT2;

  dsp_mult mult_i (.clk, .enable(1'b1), .a(mul_i), .b(mul_b), .p(prod_i));
  dsp_mult mult_q (.clk, .enable(1'b1), .a(mul_q), .b(mul_b), .p(prod_q));

  // Both sums share one carry chain. The bit between them has both inputs
  // set to the carry in of the upper sum, which passes it on and stops the
  // carry of the lower one.
  assign sums  = {21'(prod_q >>> 15), base_odd_q, 21'(prod_i >>> 15)}
               + {21'(base_q), base_odd_q, 21'(base_i)} + 43'(base_odd_i);
  assign sum_i = sums[20:0];
  assign sum_q = sums[42:22];

  // used bins scaled to the H scale, for the raw edges
  assign edge_round_i = 20'(prod_i >>> 15) + 20'sd1;
  assign edge_round_q = 20'(prod_q >>> 15) + 20'sd1;
  assign edge_i       = 18'(edge_round_i >>> 1);
  assign edge_q       = 18'(edge_round_q >>> 1);

  // EDGE VALUES
  // Pre-read u(1535), u(0), u(768) and u(767) of the antenna about to run, at
  // bins 768, 1280, 1 and 2047. The second read of each pair completes d, half
  // the step from u(1535) to u(0), and then DC, the rounded mean of the other
  // two. The first read of each pair waits in the multiplier's second source,
  // inverted for the difference, so that one carry chain each forms both.
  // DC stays there for the first bin of the pass, and d takes its place after
  // it.
  logic [1:0]  pre_slot, pre_issue_slot;
  logic        pre_read, pre_issue;
  s18_t        d_i, d_q;
  logic signed [18:0] pre_sum_i, pre_sum_q;

  always_comb begin
    case (pre_count[1:0])
      2'd0:    pre_addr = 11'd768;
      2'd1:    pre_addr = 11'd1280;
      2'd2:    pre_addr = 11'd1;
      default: pre_addr = 11'd2047;
    endcase
  end

  // The antenna reaches f2_ant before the first pre-read returns.
  assign {ls2_i, ls2_q} = f2_ant ? ls_data1 : ls_data0;
  assign pre_sum_i      = 19'(ls2_i) + 19'(aux_i) + 19'sd1;
  assign pre_sum_q      = 19'(ls2_q) + 19'(aux_q) + 19'sd1;

  // LS reads return two cycles after the address
  always_ff @(posedge clk) begin
    pre_issue      <= state == PRE && !pre_count[2];
    pre_issue_slot <= pre_count[1:0];
    pre_read       <= pre_issue;
    pre_slot       <= pre_issue_slot;
    if (pre_read) begin
      case (pre_slot)
        2'd0: begin
          aux_i <= ~ls2_i;
          aux_q <= ~ls2_q;
        end
        2'd1: begin
          d_i <= 18'(pre_sum_i >>> 1);
          d_q <= 18'(pre_sum_q >>> 1);
        end
        2'd2: begin
          aux_i <= ls2_i;
          aux_q <= ls2_q;
        end
        default: begin
          aux_i <= 18'(pre_sum_i >>> 1);
          aux_q <= 18'(pre_sum_q >>> 1);
        end
      endcase
    end else if (f2_valid && f2_kind == 2'd1) begin
      aux_i <= d_i;
      aux_q <= d_q;
    end
  end

  // EDGE RAM
  // Raw LS values of the outer bins in the H scale, by antenna and used
  // index, {u >= 1024, u modulo 16}. A T2 job starts only when the T1 job
  // has written its last word, so the two symbols share the entries. The
  // inverse pass runs without gaps, so the bin at the fourth register is
  // pos - 4, and its used index modulo 16 is that of pos - 4 in the upper
  // band and of pos - 5 in the lower. The RAM is one DP16KD read through its
  // own data register, so the read is addressed from the second register of
  // the forward result and its word meets the third.
  (* ram_style = "block", no_rw_check *)
  logic [35:0] edge_ram [64];
  logic        edge_we;
  logic [5:0]  edge_waddr, edge_raddr;
  logic [35:0] edge_rdata;

  assign edge_we    = f4_valid && f4_edge;
  assign edge_waddr = {f4_ant, !pos[10], pos[3:0] - (pos[10] ? 4'd4 : 4'd5)};

  always_ff @(posedge clk)
    if (edge_we)
      edge_ram[edge_waddr] <= {edge_i, edge_q};

  always_ff @(posedge clk)
    edge_rdata <= edge_ram[edge_raddr];

`ifndef SYNTHESIS
  // the write address is right only if pos has moved by exactly four since the bin left pos
  logic [10:0] f1_pos, f2_pos, f3_pos, f4_pos;

  always_ff @(posedge clk) begin
    f1_pos <= pos;
    f2_pos <= f1_pos;
    f3_pos <= f2_pos;
    f4_pos <= f3_pos;
  end

  always_ff @(posedge clk)
    if (edge_we)
      assert (pos == f4_pos + 11'd4)
        else $error("est_smooth: edge RAM write of bin %0d at pos %0d, the inverse pass had a gap, so the address from pos - 4 or pos - 5 is wrong",
                    f4_pos, pos);
`endif

  // FORWARD PASS INPUT
  // Taps -128 to 383 of each antenna sit in the window buffer at their bin
  // modulo 512. The forward pass of an antenna reads only taps that are
  // complete. The read address is registered first, and a read outside the
  // window or while idle is cleared by the block RAM's own synchronous reset.
  (* no_rw_check *)
  logic [35:0] window_ram [1024];
  logic        w1_valid, w1_first, w1_inside;
  logic [9:0]  w1_addr;                     // {antenna, bin modulo 512}
  logic        w2_valid, w2_first, w2_ant;
  logic [35:0] w2_data;                     // zero outside the window and when idle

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
    w1_inside <= in_window(pos[10:7]);
    w1_addr   <= {ant, pos[8:0]};
    w2_first  <= w1_first;
    w2_ant    <= w1_addr[9];
    if (!(w1_valid && w1_inside))
      w2_data <= '0;
    else
      w2_data <= window_ram[w1_addr];
  end

  // CORE INPUT
  // The inverse and forward inputs never overlap and each is zero when idle,
  // so the data need no select.
  always_ff @(posedge clk or posedge rst)
    if (rst) in_valid <= 1'b0;
    else     in_valid <= f5_valid || w2_valid;

  always_ff @(posedge clk) begin
    if (f5_valid) begin
      in_first   <= f5_first;
      in_inverse <= 1'b1;
      in_user    <= {job_id, job_sym, f5_ant};
    end else begin
      in_first   <= w2_first;
      in_inverse <= 1'b0;
      in_user    <= {job_id, job_sym, w2_ant};
    end
    in_i <= 18'(f5_half ? f5_i >>> 1 : f5_i) | $signed(w2_data[35:18]);
    in_q <= 18'(f5_half ? f5_q >>> 1 : f5_q) | $signed(w2_data[17:0]);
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
  logic        out_current, window_we;
  logic [9:0]  window_waddr;

  assign out_current  = out_valid && out_user[3:2] == job_id;
  assign window_we    = out_current && out_inverse && in_window(out_index[10:7]);
  assign window_waddr = {out_user[0], out_index[8:0]};

  always_ff @(posedge clk)
    if (window_we)
      window_ram[window_waddr] <= {out_i, out_q};

`ifndef SYNTHESIS
  rw_check #(.NAME("est_smooth: window"), .WIDTH(10)) window_check (
    .clk, .read(w1_valid && w1_inside), .write(window_we), .read_address(w1_addr), .write_address(window_waddr)
  );
`endif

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
  // read for the same bin is issued with the second register. Its data takes
  // two cycles in the store and one in the read register here, and meets the
  // result registered a fifth time.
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
    end else begin
      o1_valid     <= out_forward && is_used(out_index);
      o1_last      <= out_forward && out_last && out_user[1:0] == 2'b11;
      job_out_done <= out_forward && out_last && out_user[0];
    end
  end

  always_ff @(posedge clk) begin
    // n - 1280 is n + 768 modulo 2048, so one adder serves both bands
    o1_used       <= out_index + 11'd767 + 11'(!low_band(out_index));
    o1_mode       <= out_user[1:0];
    o1_i          <= out_i;
    o1_q          <= out_q;
    o1_shift      <= out_shift;
  end

  // offset table and edge RAM read from registered addresses
  logic signed [6:0] bias_i, bias_q;

  est_bias_rom u_bias (
    .clk    (clk),
    .used   (o1_used),
    .bias_i (bias_i),
    .bias_q (bias_q)
  );

  logic        o2_valid, o2_last, o2_edge;
  logic [1:0]  o2_mode;
  logic [2:0]  o2_shift;
  s18_t        o2_i, o2_q;
  logic        o3_valid, o3_last, o3_edge;
  logic [1:0]  o3_mode;
  logic [10:0] o3_used;
  logic [1:0]  o3_fine;
  s18_t        o3_part_i, o3_part_q;        // shifted by 0 or 2
  logic        o3_sign_i, o3_sign_q;
  logic        o3_force_i, o3_force_q;      // saturated or raw edge
  logic signed [19:0] wide_i, wide_q;
  s18_t        fine_i, fine_q;
  logic        o4_valid, o4_last;
  logic [1:0]  o4_mode;
  logic [10:0] o4_used;
  s18_t        o4_i, o4_q;
  logic        o5_valid, o5_last;
  logic [1:0]  o5_mode;
  logic [10:0] o5_used;
  s18_t        o5_i, o5_q;

  assign edge_raddr = {o2_mode[0], est_raddr[10], est_raddr[3:0]};
  assign wide_i     = (20'(o2_i) <<< 1) - 20'(bias_i);
  assign wide_q     = (20'(o2_q) <<< 1) - 20'(bias_q);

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
      est_re   <= 1'b0;
      o4_valid <= 1'b0;
      o4_last  <= 1'b0;
      o5_valid <= 1'b0;
      o5_last  <= 1'b0;
    end else begin
      est_re   <= o1_valid && o1_mode != 2'b00;
      o2_valid <= o1_valid;
      o2_last  <= o1_last;
      o3_valid <= o2_valid;
      o3_last  <= o2_last;
      o4_valid <= o3_valid;
      o4_last  <= o3_last;
      o5_valid <= o4_valid;
      o5_last  <= o4_last;
    end
  end

  always_ff @(posedge clk) begin
    est_raddr     <= o1_used;
    o2_mode       <= o1_mode;
    o2_edge       <= is_edge(o1_used[10:4]);
    o2_shift      <= o1_shift;
    o2_i          <= o1_i;
    o2_q          <= o1_q;

    // The left shift by s in two steps, coarse by 0 or 2 and fine by 0 to 2.
    // The bits the coarse shift clears are cleared by an AND, so that they
    // need no reset net of their own.
    o3_used       <= est_raddr;
    o3_mode       <= o2_mode;
    o3_edge       <= o2_edge;
    o3_fine       <= o2_shift >= 3'd3 ? 2'(o2_shift - 3'd2) : 2'(o2_shift);
    o3_part_i     <= {o2_shift >= 3'd3 ? wide_i[15:0] : wide_i[17:2], wide_i[1:0] & {2{o2_shift < 3'd3}}};
    o3_part_q     <= {o2_shift >= 3'd3 ? wide_q[15:0] : wide_q[17:2], wide_q[1:0] & {2{o2_shift < 3'd3}}};
    o3_sign_i     <= wide_i[19];
    o3_sign_q     <= wide_q[19];
    o3_force_i    <= o2_edge || over(wide_i[19:13], o2_shift);
    o3_force_q    <= o2_edge || over(wide_q[19:13], o2_shift);

    o4_used <= o3_used;
    o4_mode <= o3_mode;
    o4_i    <= !o3_force_i ? fine_i
             : o3_edge ? $signed(edge_rdata[35:18]) : {o3_sign_i, {17{~o3_sign_i}}};
    o4_q    <= !o3_force_q ? fine_q
             : o3_edge ? $signed(edge_rdata[17:0]) : {o3_sign_q, {17{~o3_sign_q}}};

    o5_used <= o4_used;
    o5_mode <= o4_mode;
    o5_i    <= o4_i;
    o5_q    <= o4_q;
  end

`ifndef SYNTHESIS
  // an edge word is used only for an edge bin of the forward result
  rw_check #(.NAME("est_smooth: edge RAM"), .WIDTH(6)) edge_check (
    .clk, .read(o2_valid && o2_edge), .write(edge_we), .read_address(edge_raddr), .write_address(edge_waddr)
  );
`endif

  always_comb begin
    case (o3_fine)
      2'd0:    begin fine_i = o3_part_i;        fine_q = o3_part_q;        end
      2'd1:    begin fine_i = o3_part_i <<< 1;  fine_q = o3_part_q <<< 1;  end
      default: begin fine_i = o3_part_i <<< 2;  fine_q = o3_part_q <<< 2;  end
    endcase
  end

  // STORE WRITER
  // Scratch words hold three 36-bit fields. T1 antenna 0 writes S1_0 into the
  // bottom field, T1 antenna 1 moves it to the top and writes S1_1 into the
  // bottom, T2 antenna 0 writes {S1_1, h00, h01} and T2 antenna 1 the final
  // word. Every pass thus copies the bottom field it reads to the top, and the
  // top field holds the S1 that a T2 pass combines with. The read word is
  // registered on entry with no logic ahead of it, because the route from
  // the tracking unit's store crosses the memory columns.

  // (S1 + S2) / 2 rounds half up, (S1 - S2) / 2 rounds down. Neither
  // overflows, and each takes one carry chain.
  logic [107:0]       store_word;
  s18_t               s1_i, s1_q;
  logic signed [18:0] sum_hi, sum_hq, dif_hi, dif_hq;
  s18_t               add_i, add_q, sub_i, sub_q;

  always_ff @(posedge clk)
    store_word <= est_rdata;

  assign s1_i   = $signed(store_word[107:90]);
  assign s1_q   = $signed(store_word[89:72]);
  assign sum_hi = 19'(s1_i) + 19'(o5_i) + 19'sd1;
  assign sum_hq = 19'(s1_q) + 19'(o5_q) + 19'sd1;
  assign dif_hi = 19'(s1_i) - 19'(o5_i);
  assign dif_hq = 19'(s1_q) - 19'(o5_q);
  assign add_i  = 18'(sum_hi >>> 1);
  assign add_q  = 18'(sum_hq >>> 1);
  assign sub_i  = 18'(dif_hi >>> 1);
  assign sub_q  = 18'(dif_hq >>> 1);

  // H WORD FORMAT
  // The exponent e is the number of bits above 13 that the widest of the
  // eight components needs, 0 to 5. Each component then fits in 13 + e bits,
  // so its sign is the top bit of the shifted value and only 12 bits and the
  // rounding bit need a shift. That shift is split into a coarse one by 0 or
  // 3 and a fine one by 0 to 2, registered in between, because three-input
  // selects map to two LUTs and wider ones to four. The bits that set e are
  // found as the word is formed, so the coarse shift follows on the next
  // cycle.
  logic         h_valid, h_last, h_final;
  logic [10:0]  h_addr;
  logic [143:0] h_next, h_word;
  logic [16:12] stored_spread, sum_spread; // some component differs from its sign here
  logic [16:12] h_stored_spread, h_sum_spread, h_spread;
  logic [5:1]   needs;                      // e is at least the index
  logic         coarse;

  assign h_next = {store_word[71:0], add_i, add_q, o5_mode[1] ? {sub_i, sub_q} : {o5_i, o5_q}};

  function automatic logic differs(input logic [143:0] word, input int k, input int b);
    return word[126 - 18*k + b] ^ word[143 - 18*k];
  endfunction

  // The components read from the store and those from the carry chains are
  // tested apart and joined after the register. Each half keeps its own OR
  // tree behind the store read, and only the join leaves that path.
  always_comb begin
    stored_spread = '0;
    sum_spread    = '0;
    for (int k = 0; k < 8; k++)
      for (int b = 12; b <= 16; b++)
        if (k < 4) stored_spread[b] = stored_spread[b] | differs(h_next, k, b);
        else       sum_spread[b]    = sum_spread[b] | differs(h_next, k, b);
  end

  assign h_spread = h_stored_spread | h_sum_spread;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      h_valid <= 1'b0;
      h_last  <= 1'b0;
    end else begin
      h_valid <= o5_valid;
      h_last  <= o5_last;
    end
  end

  always_ff @(posedge clk) begin
    h_addr   <= o5_used;
    h_final  <= o5_mode == 2'b11;
    h_word   <= h_next;
    h_stored_spread <= stored_spread;
    h_sum_spread    <= sum_spread;
  end

  always_comb begin
    needs[5] = h_spread[16];
    needs[4] = |h_spread[16:15];
    needs[3] = |h_spread[16:14];
    needs[2] = |h_spread[16:13];
    needs[1] = |h_spread[16:12];
    coarse   = h_final && needs[3];
  end

  // coarse shift, final words only, keeping the rounding bit below
  logic         f_valid, f_last, f_final;
  logic [10:0]  f_addr;
  logic [143:0] f_word;                     // bit 14 of a final component holds its rounding bit
  logic [2:0]   f_exp;
  logic [1:0]   f_fine;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [17:0] x;
      x = h_word[143 - 18*k -: 18];
      f_word[143 - 18*k -: 18] <= coarse ? {x[17:15], x[2], x[16:3]} : h_final ? {x[17:15], 1'b0, x[13:0]} : x;
    end
    f_addr  <= h_addr;
    f_final <= h_final;
    // needs is a thermometer code, e the number of its bits set
    f_exp   <= {needs[4], needs[2] && !needs[4], (needs[1] && !needs[2]) || (needs[3] && !needs[4]) || needs[5]};
    f_fine  <= needs[3] ? {needs[5], needs[4] && !needs[5]} : {needs[2], needs[1] && !needs[2]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      f_valid <= 1'b0;
      f_last  <= 1'b0;
    end else begin
      f_valid <= h_valid;
      f_last  <= h_last;
    end
  end

  // Mantissa: fine shift to one bit below the LSB and round. Only +4095.5
  // carries out, and that result is set to +4095.
  logic [103:0] mantissas;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic        sign;
      logic [14:0] half;                    // twice the value after the coarse shift
      logic [12:0] low, rounded;
      sign = f_word[143 - 18*k];
      half = {f_word[139 - 18*k -: 14], f_word[140 - 18*k]};
      case (f_fine)
        2'd0:    low = half[12:0];
        2'd1:    low = half[13:1];
        default: low = half[14:2];
      endcase
      rounded = {sign, low[12:1]} + 13'(low[0]);
      mantissas[103 - 13*k -: 13] = !sign && rounded[12] ? 13'h0FFF : rounded;
    end
  end

  // est_done follows the last write by one cycle, with est_req falling
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      est_we   <= 1'b0;
      finish   <= 1'b0;
      est_done <= 1'b0;
    end else begin
      est_we   <= f_valid;
      finish   <= f_last;
      est_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    est_addr  <= f_addr;
    // bit 3 of a final word is zero, cleared by an AND for the same reason
    est_wdata[107:4] <= f_final ? mantissas : f_word[107:4];
    est_wdata[3]     <= f_word[3] && !f_final;
    est_wdata[2:0]   <= f_final ? f_exp : f_word[2:0];
  end

`ifndef SYNTHESIS
  // the core input ORs the two passes, so neither may carry data while the other runs
  logic checking;

  always_ff @(posedge clk or posedge rst)
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking)
      assert (!(f5_valid && w2_valid) && (f5_valid || (f5_i == '0 && f5_q == '0)) && (w2_valid || w2_data == '0))
        else $error("est_smooth: inverse and forward pass inputs overlap");
`endif

endmodule
