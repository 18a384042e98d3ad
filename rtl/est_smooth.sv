// Delay-domain smoothing of the training pair and H store writes.
module est_smooth (
  input  logic          clk,
  input  logic          rst,

  input  logic          start_t1,
  input  logic          start_t2,
  input  logic [5:0]    start_shift,

  // LS buffers of both antennas, data one cycle after the address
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
  localparam int          EDGE_RAW    = 16;

  typedef logic signed [17:0] s18_t;

  function automatic s18_t sat18(input logic signed [23:0] x);
    if (x > 24'sd131071)
      return 18'sd131071;
    if (x < -24'sd131072)
      return -18'sd131072;
    return x[17:0];
  endfunction

  function automatic logic [10:0] used_of(input logic [10:0] n);
    if (n <= 11'd768)
      return n + 11'd767;
    return n - 11'd1280;
  endfunction

  function automatic logic is_used(input logic [10:0] n);
    return (n != 0) && (n <= 11'd768 || n >= 11'd1280);
  endfunction

  // JOB CONTROL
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
              pre_count  <= '0;
            end
          PRE: begin
            pre_count <= pre_count + 1'b1;
            if (pre_count == 3'd7) begin
              state <= INV;
              ant   <= 1'b0;
              pos   <= '0;
            end
          end
          INV: begin
            pos <= pos + 1'b1;
            if (stream_end) begin
              ant <= !ant;
              if (ant)
                state <= restart ? IDLE : WAIT_FWD;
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
  // Pre-read z(767), z(768), z(1535) and z(0) of both antennas for DC and the
  // guard bridge.
  logic [10:0] pre_addr;
  logic [1:0]  pre_slot;
  logic        pre_read;
  s18_t        z_lo_i [2], z_lo_q [2], z_hi_i [2], z_hi_q [2];
  s18_t        z_a_i [2], z_a_q [2], z_b_i [2], z_b_q [2];
  s18_t        dc_i [2], dc_q [2], d_i [2], d_q [2];

  always_comb begin
    case (pre_count[1:0])
      2'd0:    pre_addr = 11'd767;
      2'd1:    pre_addr = 11'd768;
      2'd2:    pre_addr = 11'd1535;
      default: pre_addr = 11'd0;
    endcase
  end

  logic       pre_issue [2];
  logic [1:0] pre_issue_slot [2];

  // LS reads return three cycles after the address
  always_ff @(posedge clk) begin
    pre_issue[0]      <= state == PRE && pre_count < 3'd4;
    pre_issue_slot[0] <= pre_count[1:0];
    pre_issue[1]      <= pre_issue[0];
    pre_issue_slot[1] <= pre_issue_slot[0];
    pre_read          <= pre_issue[1];
    pre_slot          <= pre_issue_slot[1];
    if (pre_read) begin
      for (int a = 0; a < 2; a++) begin
        case (pre_slot)
          2'd0: {z_lo_i[a], z_lo_q[a]} <= a == 1 ? ls_data1 : ls_data0;
          2'd1: {z_hi_i[a], z_hi_q[a]} <= a == 1 ? ls_data1 : ls_data0;
          2'd2: {z_a_i[a], z_a_q[a]}   <= a == 1 ? ls_data1 : ls_data0;
          default: {z_b_i[a], z_b_q[a]} <= a == 1 ? ls_data1 : ls_data0;
        endcase
      end
    end
    for (int a = 0; a < 2; a++) begin
      dc_i[a] <= 18'((19'(z_lo_i[a]) + 19'(z_hi_i[a]) + 19'sd1) >>> 1);
      dc_q[a] <= 18'((19'(z_lo_q[a]) + 19'(z_hi_q[a]) + 19'sd1) >>> 1);
      d_i[a]  <= 18'((19'(z_b_i[a]) - 19'(z_a_i[a])) >>> 1);
      d_q[a]  <= 18'((19'(z_b_q[a]) - 19'(z_a_q[a])) >>> 1);
    end
  end

  // INVERSE PASS INPUT
  // Used bins come from the LS buffer, DC is the mean of its neighbours and
  // the guard bins bridge z(1535) to z(0) along a smoothstep.
  logic        f1_valid, f2_valid, f3_valid, f4_valid, f5_valid;
  logic        f1_first, f2_first, f3_first, f4_first, f5_first;
  logic [1:0]  f1_kind, f2_kind, f3_kind;   // 0 used, 1 DC, 2 guard
  logic        f1_ant, f2_ant, f3_ant, f4_ant, f5_ant;
  logic        f1_edge, f2_edge, f3_edge;
  logic [4:0]  f1_edge_index, f2_edge_index, f3_edge_index;
  logic [10:0] f0_used;
  logic signed [29:0] step_f, step_d1, step_d2, step_next;
  s18_t        step1, d1_i, d1_q;
  s18_t        ls3_i, ls3_q;
  logic signed [35:0] bridge2_i, bridge2_q;
  logic signed [19:0] bridge3_i, bridge3_q;
  s18_t        x3_i, x3_q, x4_i, x4_q, f6_i, f6_q;
  logic signed [18:0] f5_i, f5_q;
  logic        f6_valid, f6_first, f6_ant;
  logic [2:0]  f3_shift, f4_shift;
  s18_t        in_i, in_q;
  logic        in_valid, in_first, in_inverse;
  logic [3:0]  in_user;

  assign f0_used   = used_of(pos);
  assign step_next = step_f + step_d1;

  always_comb begin
    ls_addr   = state == PRE ? pre_addr : f0_used;
    ls_smooth = 2'b00;
    if (state == PRE)
      ls_smooth = 2'b11;
    else if (state == INV)
      ls_smooth = ant ? 2'b10 : 2'b01;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
      f6_valid <= 1'b0;
    end else begin
      f1_valid <= state == INV;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
      f5_valid <= f4_valid;
      f6_valid <= f5_valid;
    end
  end

  assign {ls3_i, ls3_q} = f3_ant ? ls_data1 : ls_data0;

  always_ff @(posedge clk) begin
    f1_first      <= pos == 11'd0;
    f1_ant        <= ant;
    f1_kind       <= pos == 11'd0 ? 2'd1 : is_used(pos) ? 2'd0 : 2'd2;
    f1_edge       <= is_used(pos) && (f0_used < 11'(EDGE_RAW) || f0_used >= 11'(1536 - EDGE_RAW));
    f1_edge_index <= f0_used < 11'(EDGE_RAW) ? 5'(f0_used) : 5'(f0_used - 11'(1536 - 2 * EDGE_RAW));

    // smoothstep 3t^2 - 2t^3 at t = j/512 by third differences
    if (pos == 11'd768) begin
      step_f  <= 30'sd0;
      step_d1 <= 30'sd1534;
      step_d2 <= 30'sd3060;
    end else if (pos > 11'd768 && pos < 11'd1280) begin
      step_f  <= step_next;
      step_d1 <= step_d1 + step_d2;
      step_d2 <= step_d2 - 30'sd12;
    end
    step1 <= 18'((step_next + 30'sd512) >>> 10);
    d1_i  <= d_i[ant];
    d1_q  <= d_q[ant];

    f2_first      <= f1_first;
    f2_ant        <= f1_ant;
    f2_kind       <= f1_kind;
    f2_edge       <= f1_edge;
    f2_edge_index <= f1_edge_index;
    bridge2_i     <= d1_i * step1;
    bridge2_q     <= d1_q * step1;

    f3_first  <= f2_first;
    f3_ant    <= f2_ant;
    f3_kind   <= f2_kind;
    f3_shift  <= job_sym ? (f2_ant ? shift_t2[5:3] : shift_t2[2:0])
                         : (f2_ant ? shift_t1[5:3] : shift_t1[2:0]);
    f3_edge       <= f2_edge;
    f3_edge_index <= f2_edge_index;
    bridge3_i <= 20'((bridge2_i + 36'sd32768) >>> 16);
    bridge3_q <= 20'((bridge2_q + 36'sd32768) >>> 16);

    f4_first <= f3_first;
    f4_ant   <= f3_ant;
    f4_shift <= f3_shift;
    x4_i     <= x3_i;
    x4_q     <= x3_q;

    // preshift as a shift to one bit below the LSB, then a rounding add
    f5_first <= f4_first;
    f5_ant   <= f4_ant;
    f5_i     <= $signed({x4_i, 1'b0}) >>> f4_shift;
    f5_q     <= $signed({x4_q, 1'b0}) >>> f4_shift;

    f6_first <= f5_first;
    f6_ant   <= f5_ant;
    f6_i     <= 18'((f5_i + 19'sd1) >>> 1);
    f6_q     <= 18'((f5_q + 19'sd1) >>> 1);
  end

  always_comb begin
    case (f3_kind)
      2'd0:    begin x3_i = ls3_i;        x3_q = ls3_q;        end
      2'd1:    begin x3_i = dc_i[f3_ant]; x3_q = dc_q[f3_ant]; end
      default: begin
        x3_i = sat18(24'(z_a_i[f3_ant]) + 24'(bridge3_i));
        x3_q = sat18(24'(z_a_q[f3_ant]) + 24'(bridge3_q));
      end
    endcase
  end

  // EDGE RAM
  // Raw LS values of the outer bins, by training symbol and antenna.
  (* ram_style = "distributed" *)
  logic [35:0] edge_ram [128];
  logic [6:0]  edge_raddr;
  logic [35:0] edge_rdata;

  always_ff @(posedge clk)
    if (f3_valid && f3_kind == 2'd0 && f3_edge)
      edge_ram[{job_sym, f3_ant, f3_edge_index}] <= {ls3_i, ls3_q};

  always_ff @(posedge clk)
    edge_rdata <= edge_ram[edge_raddr];

  // FORWARD PASS INPUT
  // Taps -128 to 383 of each antenna sit in the window buffer at tap + 128.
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
    else     in_valid <= f6_valid || w2_valid;

  always_ff @(posedge clk) begin
    if (f6_valid) begin
      in_first   <= f6_first;
      in_inverse <= 1'b1;
      in_user    <= {job_id, job_sym, f6_ant};
      in_i       <= f6_i;
      in_q       <= f6_q;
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
    else if (state == PRE)
      inv_done <= '0;
    else if (out_current && out_inverse && out_last)
      inv_done[out_user[0]] <= 1'b1;
  end

  // FORWARD RESULT
  // Less its rounding offset, back to the H scale, outer bins raw.
  logic        o1_valid, o1_last, o1_sym, o1_ant;
  logic [10:0] o1_used;
  s18_t        o1_i, o1_q;
  logic [2:0]  o1_shift;
  logic [2:0]  out_shift;
  logic [10:0] out_used;

  assign out_used  = used_of(out_index);
  assign out_shift = out_user[1] ? (out_user[0] ? shift_t2[5:3] : shift_t2[2:0])
                                 : (out_user[0] ? shift_t1[5:3] : shift_t1[2:0]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      o1_valid     <= 1'b0;
      o1_last      <= 1'b0;
      job_out_done <= 1'b0;
    end else begin
      o1_valid     <= out_current && !out_inverse && is_used(out_index);
      o1_last      <= out_current && !out_inverse && out_last && out_user[1:0] == 2'b11;
      job_out_done <= out_current && !out_inverse && out_last && out_user[0];
    end
  end

  always_ff @(posedge clk) begin
    o1_used  <= out_used;
    o1_sym   <= out_user[1];
    o1_ant   <= out_user[0];
    o1_i     <= out_i;
    o1_q     <= out_q;
    o1_shift <= out_shift;
  end

  // offset table and edge RAM, both read from registered addresses
  logic signed [6:0] bias_i, bias_q;

  est_bias_rom u_bias (
    .clk    (clk),
    .used   (o1_used),
    .bias_i (bias_i),
    .bias_q (bias_q)
  );

  assign edge_raddr = {o1_sym, o1_ant,
                       o1_used < 11'(EDGE_RAW) ? 5'(o1_used) : 5'(o1_used - 11'(1536 - 2 * EDGE_RAW))};

  logic        o2_valid, o2_last, o2_sym, o2_ant, o2_edge;
  logic [10:0] o2_used;
  logic [2:0]  o2_shift;
  s18_t        o2_i, o2_q;
  logic        o3_valid, o3_last, o3_sym, o3_ant, o3_edge;
  logic [10:0] o3_used;
  logic [2:0]  o3_shift;
  logic signed [19:0] o3_wide_i, o3_wide_q;
  logic [35:0] o3_edge_data;
  logic        o4_valid, o4_last, o4_sym, o4_ant, o4_edge;
  logic [10:0] o4_used;
  logic signed [23:0] o4_wide_i, o4_wide_q;
  logic [35:0] o4_edge_data;
  logic        o5_valid, o5_last, o5_sym, o5_ant;
  logic [10:0] o5_used;
  s18_t        o5_i, o5_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      o2_valid <= 1'b0;
      o2_last  <= 1'b0;
      o3_valid <= 1'b0;
      o3_last  <= 1'b0;
      o4_valid <= 1'b0;
      o4_last  <= 1'b0;
      o5_valid <= 1'b0;
      o5_last  <= 1'b0;
    end else begin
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
    o2_used  <= o1_used;
    o2_sym   <= o1_sym;
    o2_ant   <= o1_ant;
    o2_edge  <= o1_used < 11'(EDGE_RAW) || o1_used >= 11'(1536 - EDGE_RAW);
    o2_shift <= o1_shift;
    o2_i     <= o1_i;
    o2_q     <= o1_q;

    o3_used      <= o2_used;
    o3_sym       <= o2_sym;
    o3_ant       <= o2_ant;
    o3_edge      <= o2_edge;
    o3_shift     <= o2_shift;
    o3_edge_data <= edge_rdata;
    o3_wide_i    <= (20'(o2_i) <<< 1) - 20'(bias_i);
    o3_wide_q    <= (20'(o2_q) <<< 1) - 20'(bias_q);

    o4_used      <= o3_used;
    o4_sym       <= o3_sym;
    o4_ant       <= o3_ant;
    o4_edge      <= o3_edge;
    o4_edge_data <= o3_edge_data;
    o4_wide_i    <= 24'(o3_wide_i) <<< o3_shift;
    o4_wide_q    <= 24'(o3_wide_q) <<< o3_shift;

    o5_used <= o4_used;
    o5_sym  <= o4_sym;
    o5_ant  <= o4_ant;
    o5_i    <= o4_edge ? $signed(o4_edge_data[35:18]) : sat18(o4_wide_i);
    o5_q    <= o4_edge ? $signed(o4_edge_data[17:0]) : sat18(o4_wide_q);
  end

  // STORE WRITER
  // Scratch words: {S1_0, 0, 0} after T1 antenna 0, {S1_0, S1_1, 0} after
  // antenna 1, {h00, h01, S1_1} after T2 antenna 0, then the final H word.
  logic [1:0]  r_mode [1:4];
  logic        r_valid [1:4];
  logic        r_last [1:4];
  logic [10:0] r_addr [1:4];
  s18_t        r_i [1:4], r_q [1:4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      est_re <= 1'b0;
      for (int k = 1; k <= 4; k++) begin
        r_valid[k] <= 1'b0;
        r_last[k]  <= 1'b0;
      end
    end else begin
      est_re     <= o5_valid && {o5_sym, o5_ant} != 2'b00;
      r_valid[1] <= o5_valid;
      r_last[1]  <= o5_last;
      for (int k = 2; k <= 4; k++) begin
        r_valid[k] <= r_valid[k-1];
        r_last[k]  <= r_last[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    est_raddr <= o5_used;
    r_mode[1] <= {o5_sym, o5_ant};
    r_addr[1] <= o5_used;
    r_i[1]    <= o5_i;
    r_q[1]    <= o5_q;
    for (int k = 2; k <= 4; k++) begin
      r_mode[k] <= r_mode[k-1];
      r_addr[k] <= r_addr[k-1];
      r_i[k]    <= r_i[k-1];
      r_q[k]    <= r_q[k-1];
    end
  end

  // combine with the word read back, registered on arrival
  logic [107:0] rdata;

  always_ff @(posedge clk)
    rdata <= est_rdata;

  // S1 +- S2 plus the rounding half, then halved and saturated
  function automatic s18_t halve(input logic signed [19:0] x);
    logic signed [19:0] half;
    half = x >>> 1;
    return sat18(24'(half));
  endfunction

  logic        c_valid, c_last;
  logic [1:0]  c_mode;
  logic [10:0] c_addr;
  s18_t        c_i, c_q;
  logic [71:0] c_keep;
  logic signed [19:0] c_sum_i, c_sum_q, c_dif_i, c_dif_q;
  s18_t        s1_i, s1_q;

  assign s1_i = r_mode[4][0] ? $signed(rdata[35:18]) : $signed(rdata[107:90]);
  assign s1_q = r_mode[4][0] ? $signed(rdata[17:0]) : $signed(rdata[89:72]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_last  <= 1'b0;
    end else begin
      c_valid <= r_valid[4];
      c_last  <= r_last[4];
    end
  end

  always_ff @(posedge clk) begin
    c_mode  <= r_mode[4];
    c_addr  <= r_addr[4];
    c_i     <= r_i[4];
    c_q     <= r_q[4];
    c_keep  <= r_mode[4] == 2'b01 ? {rdata[107:72], 36'd0} : rdata[107:36];
    c_sum_i <= 20'(s1_i) + 20'(r_i[4]) + 20'sd1;
    c_sum_q <= 20'(s1_q) + 20'(r_q[4]) + 20'sd1;
    c_dif_i <= 20'(s1_i) - 20'(r_i[4]) + 20'sd1;
    c_dif_q <= 20'(s1_q) - 20'(r_q[4]) + 20'sd1;
  end

  logic        h_valid, h_last, h_final;
  logic [10:0] h_addr;
  logic [143:0] h_word;
  s18_t        h_value [8];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      h_valid <= 1'b0;
      h_last  <= 1'b0;
    end else begin
      h_valid <= c_valid;
      h_last  <= c_last;
    end
  end

  always_ff @(posedge clk) begin
    h_addr  <= c_addr;
    h_final <= c_mode == 2'b11;
    case (c_mode)
      2'b00: h_word <= {c_i, c_q, 108'd0};
      2'b01: h_word <= {c_keep[71:36], c_i, c_q, 72'd0};
      2'b10: h_word <= {halve(c_sum_i), halve(c_sum_q), halve(c_dif_i), halve(c_dif_q),
                        c_keep[35:0], 36'd0};
      default: h_word <= {c_keep, halve(c_sum_i), halve(c_sum_q), halve(c_dif_i), halve(c_dif_q)};
    endcase
  end

  for (genvar k = 0; k < 8; k++) begin : g_value
    assign h_value[k] = $signed(h_word[143 - 18*k -: 18]);
  end

  // H WORD FORMAT
  logic        e_valid, e_last, e_final;
  logic [10:0] e_addr;
  logic [143:0] e_word;
  logic [3:0]  e_exp;
  logic [16:0] orred;
  logic [4:0]  top;

  logic        g_valid, g_last, g_final;
  logic [10:0] g_addr;
  logic [143:0] g_word;
  logic [16:0] g_orred;

  always_comb begin
    orred = '0;
    for (int k = 0; k < 8; k++)
      orred |= h_value[k][17] ? ~h_value[k][16:0] : h_value[k][16:0];
    top = 5'd0;
    for (int b = 0; b < 17; b++)
      if (g_orred[b])
        top = 5'(b);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      g_valid <= 1'b0;
      g_last  <= 1'b0;
      e_valid <= 1'b0;
      e_last  <= 1'b0;
    end else begin
      g_valid <= h_valid;
      g_last  <= h_last;
      e_valid <= g_valid;
      e_last  <= g_last;
    end
  end

  always_ff @(posedge clk) begin
    g_addr  <= h_addr;
    g_word  <= h_word;
    g_final <= h_final;
    g_orred <= orred;
    e_addr  <= g_addr;
    e_word  <= g_word;
    e_final <= g_final;
    e_exp   <= top >= 5'd12 ? 4'(top - 5'd11) : 4'd0;
  end

  // mantissa: shift to one bit below the LSB, then round and saturate
  logic        m_valid, m_last, m_final;
  logic [10:0] m_addr;
  logic [107:0] m_word;
  logic [3:0]  m_exp;
  logic signed [18:0] m_half [8];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m_valid <= 1'b0;
      m_last  <= 1'b0;
    end else begin
      m_valid <= e_valid;
      m_last  <= e_last;
    end
  end

  always_ff @(posedge clk) begin
    m_addr  <= e_addr;
    m_word  <= e_word[143:36];
    m_final <= e_final;
    m_exp   <= e_exp;
    for (int k = 0; k < 8; k++)
      m_half[k] <= $signed({e_word[143 - 18*k -: 18], 1'b0}) >>> e_exp;
  end

  // rounded value, then saturation to 13 bits
  logic        n_valid, n_last, n_final;
  logic [10:0] n_addr;
  logic [107:0] n_word;
  logic [3:0]  n_exp;
  logic signed [17:0] n_round [8];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      n_valid <= 1'b0;
      n_last  <= 1'b0;
    end else begin
      n_valid <= m_valid;
      n_last  <= m_last;
    end
  end

  always_ff @(posedge clk) begin
    n_addr  <= m_addr;
    n_word  <= m_word;
    n_final <= m_final;
    n_exp   <= m_exp;
    for (int k = 0; k < 8; k++)
      n_round[k] <= 18'((m_half[k] + 19'sd1) >>> 1);
  end

  function automatic logic [12:0] sat13(input logic signed [17:0] x);
    if (x > 18'sd4095)
      return 13'h0FFF;
    if (x < -18'sd4096)
      return 13'h1000;
    return x[12:0];
  endfunction

  logic [103:0] mantissas;
  always_comb
    for (int k = 0; k < 8; k++)
      mantissas[103 - 13*k -: 13] = sat13(n_round[k]);

  // est_done follows the last write by one cycle, with est_req falling
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      est_we   <= 1'b0;
      finish   <= 1'b0;
      est_done <= 1'b0;
    end else begin
      est_we   <= n_valid;
      finish   <= n_last;
      est_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    est_addr  <= n_addr;
    est_wdata <= n_final ? {mantissas, n_exp} : n_word;
  end

endmodule
