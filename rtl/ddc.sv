// Mixer and decimator of one antenna: fs/4 mix, two halfband stages, decimate by 4.
module ddc (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [11:0] in_sample,
  output logic               out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  // STAGE 2 COEFFICIENTS (scale 2^17, innermost pair first)
  localparam logic signed [17:0] C0 = 18'sd41280;
  localparam logic signed [17:0] C1 = -18'sd12274;
  localparam logic signed [17:0] C2 = 18'sd5850;
  localparam logic signed [17:0] C3 = -18'sd2890;
  localparam logic signed [17:0] C4 = 18'sd1300;
  localparam logic signed [17:0] C5 = -18'sd498;

  // MIXER
  // The IF sits in an even Nyquist zone, so multiplying by j^n (not j^-n)
  // brings the inverted image to baseband the right way up.
  logic [1:0] phase;                        // input sample index mod 4
  logic signed [12:0] mixed;

  always_ff @(posedge clk or posedge rst)
    if (rst) phase <= 2'd0;
    else if (in_valid) phase <= phase + 2'd1;

  assign mixed = phase[1] ? -13'(in_sample) : 13'(in_sample);

  // STAGE 1 DELAY LINES
  logic signed [12:0] i_line [3];           // even samples, I
  logic signed [12:0] q_line [6];           // odd samples, Q
  logic stage1_go;                          // a stage-1 output is due
  logic stage1_odd;                         // and its index is odd

  // The delay lines are cleared so that the first outputs after reset match
  // a filter started from rest.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < 3; k++) i_line[k] <= '0;
      for (int k = 0; k < 6; k++) q_line[k] <= '0;
    end else begin
      if (in_valid && !phase[0]) begin
        i_line[0] <= mixed;
        i_line[1] <= i_line[0];
        i_line[2] <= i_line[1];
      end
      if (in_valid && phase[0]) begin
        q_line[0] <= mixed;
        for (int k = 1; k < 6; k++) q_line[k] <= q_line[k-1];
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1_go  <= 1'b0;
      stage1_odd <= 1'b0;
    end else begin
      stage1_go  <= in_valid && phase[0];
      stage1_odd <= phase[1];
    end

  // STAGE 1 FILTER
  // Taps 9, -58, 305 over 1024 in shift-add form, two-input adds only, one
  // level per register. I takes only the centre tap. The rounding constant
  // 64 rides in as the carry into 5 p2 + 1, so 305 p2 + 64 needs no extra add.
  logic signed [13:0] pre0, pre1, pre2, pre1_b, pre1_c, pre1_d;
  logic signed [12:0] centre_even, centre_b, centre_c, centre_d;
  logic signed [17:0] five_p2;              // 5 p2 + 1
  logic signed [18:0] fifteen_p2, nine_p0, seven_p1;
  logic signed [21:0] high_part, low_part, sum1;
  logic signed [14:0] u_i, u_q;             // magnitude at most 11904
  logic [4:1] go_d, odd_d;

  always_ff @(posedge clk) begin
    if (stage1_go) begin
      pre0        <= 14'(q_line[0]) + 14'(q_line[5]);
      pre1        <= 14'(q_line[1]) + 14'(q_line[4]);
      pre2        <= 14'(q_line[2]) + 14'(q_line[3]);
      centre_even <= i_line[2];
    end

    five_p2    <= 18'((19'($signed({pre2, 3'b001})) + 19'($signed({pre2, 1'b1}))) >>> 1);
    fifteen_p2 <= (19'(pre2) <<< 4) - 19'(pre2);
    nine_p0    <= (19'(pre0) <<< 3) + 19'(pre0);
    seven_p1   <= (19'(pre1) <<< 3) - 19'(pre1);
    pre1_b     <= pre1;
    centre_b   <= centre_even;

    high_part  <= (22'(five_p2) <<< 6) - 22'(fifteen_p2);
    low_part   <= 22'(nine_p0) - (22'(seven_p1) <<< 3);
    pre1_c     <= pre1_b;
    centre_c   <= centre_b;

    sum1       <= high_part + low_part;
    pre1_d     <= pre1_c;
    centre_d   <= centre_c;

    if (go_d[4]) begin
      u_q <= 15'((sum1 - (22'(pre1_d) <<< 1)) >>> 7);
      u_i <= 15'(centre_d) <<< 2;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      go_d  <= '0;
      odd_d <= '0;
    end else begin
      go_d  <= {go_d[3:1], stage1_go};
      odd_d <= {odd_d[3:1], stage1_odd};
    end

  logic u_valid, u_odd;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      u_valid <= 1'b0;
      u_odd   <= 1'b0;
    end else begin
      u_valid <= go_d[4];
      u_odd   <= odd_d[4];
    end

  // STAGE 2 DELAY LINES
  logic signed [14:0] pair_i [12], pair_q [12];   // odd stage-1 outputs
  logic signed [14:0] mid_i, mid_q;               // even stage-1 output, six back

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < 12; k++) begin
        pair_i[k] <= '0;
        pair_q[k] <= '0;
      end
    end else begin
      if (u_valid && u_odd) begin
        pair_i[0] <= u_i;
        pair_q[0] <= u_q;
        for (int k = 1; k < 12; k++) begin
          pair_i[k] <= pair_i[k-1];
          pair_q[k] <= pair_q[k-1];
        end
      end
    end

  // The even outputs are read only six entries on, so they wait in a
  // distributed RAM ring whose pointer counts modulo 6. Until six entries
  // have been written after reset the centre register takes zero, as from
  // the cleared line, through its own reset, so no RAM word that reset did
  // not clear is ever used.
  logic [29:0] mid_ring [6];
  logic [2:0]  mid_head;
  logic        mid_full;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mid_head <= '0;
      mid_full <= 1'b0;
    end else if (u_valid && !u_odd) begin
      mid_head <= mid_head == 3'd5 ? '0 : mid_head + 3'd1;
      if (mid_head == 3'd5) mid_full <= 1'b1;
    end

  always_ff @(posedge clk)
    if (u_valid && !u_odd) mid_ring[mid_head] <= {u_i, u_q};

  assign {mid_i, mid_q} = mid_ring[mid_head];

  // STAGE 2 SCHEDULE
  // Three multipliers over four cycles: I pairs 0-2, I pairs 3-5, Q pairs 0-2,
  // Q pairs 3-5. The pair line holds still for the four cycles because the
  // next odd stage-1 output needs four more input samples.
  logic       mac_run, run_p, run_m, run_s, run_a, run_b;
  logic [1:0] mac_step, step_p, step_m, step_s, step_a, step_b;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mac_run  <= 1'b0;
      mac_step <= 2'd0;
    end else if (u_valid && u_odd) begin
      mac_run  <= 1'b1;
      mac_step <= 2'd0;
    end else if (mac_run) begin
      mac_step <= mac_step + 2'd1;
      if (mac_step == 2'd3) mac_run <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_p  <= 1'b0;
      run_m  <= 1'b0;
      run_s  <= 1'b0;
      run_a  <= 1'b0;
      run_b  <= 1'b0;
      step_p <= 2'd0;
      step_m <= 2'd0;
      step_s <= 2'd0;
      step_a <= 2'd0;
      step_b <= 2'd0;
    end else begin
      run_p  <= mac_run;
      step_p <= mac_step;
      run_m  <= run_p;
      step_m <= step_p;
      run_s  <= run_m;
      step_s <= step_m;
      run_a  <= run_s;
      step_a <= step_s;
      run_b  <= run_a;
      step_b <= step_a;
    end

  // operand select, pre-add and coefficient select
  // The selected operands are registered before the pre-add, which lets the
  // four-way selects map into fewer LUTs.
  logic signed [14:0] inner [3], outer [3], inner_held [3], outer_held [3];
  logic signed [15:0] pa [3];
  logic signed [17:0] coef [3];

  always_comb
    for (int k = 0; k < 3; k++)
      case (mac_step)
        2'd0: begin
          inner[k] = pair_i[5-k];
          outer[k] = pair_i[6+k];
        end
        2'd1: begin
          inner[k] = pair_i[2-k];
          outer[k] = pair_i[9+k];
        end
        2'd2: begin
          inner[k] = pair_q[5-k];
          outer[k] = pair_q[6+k];
        end
        default: begin
          inner[k] = pair_q[2-k];
          outer[k] = pair_q[9+k];
        end
      endcase

  always_ff @(posedge clk) begin
    inner_held <= inner;
    outer_held <= outer;
  end

  // The pre-add and coefficient registers are the operand registers of the
  // multipliers below, loaded while run_p is set.
  always_comb begin
    for (int k = 0; k < 3; k++) pa[k] = 16'(inner_held[k]) + 16'(outer_held[k]);
    coef[0] = step_p[0] ? C3 : C0;
    coef[1] = step_p[0] ? C4 : C1;
    coef[2] = step_p[0] ? C5 : C2;
  end

  // The centre sample follows the products down the pipeline, because the
  // next output's schedule starts before this one's accumulation ends. The
  // output rounding constant 2^18 is added to it as 4 at bit 16.
  logic signed [14:0] centre_i, centre_q, centre_s_i, centre_s_q, centre_t_i, centre_t_q;
  logic signed [15:0] centre_round;

  always_ff @(posedge clk) begin
    if (u_valid && u_odd) begin
      centre_i <= mid_full ? mid_i : '0;
      centre_q <= mid_full ? mid_q : '0;
    end
    if (run_m && step_m == 2'd0) begin
      centre_s_i <= centre_i;
      centre_s_q <= centre_q;
    end
    if (run_s && step_s == 2'd0) begin
      centre_t_i <= centre_s_i;
      centre_t_q <= centre_s_q;
    end
    centre_round <= 16'(step_a[1] ? centre_t_q : centre_t_i) + 16'sd4;
  end

  // multiply and sum, one two-input add per register
  logic signed [33:0] prod [3];
  logic signed [33:0] prod_pair, prod_last;
  logic signed [33:0] sum3;                       // |result| < 2^32

  for (genvar k = 0; k < 3; k++) begin : g_mult
    dsp_mult #(.A_WIDTH(16), .P_WIDTH(34)) mult (.clk, .enable(run_p), .a(pa[k]), .b(coef[k]), .p(prod[k]));
  end

  always_ff @(posedge clk) begin
    prod_pair <= prod[0] + prod[1];
    prod_last <= prod[2];
    sum3      <= prod_pair + prod_last;
  end

  // ACCUMULATE, ROUND, SATURATE
  logic signed [33:0] acc;
  logic signed [33:0] result;
  logic signed [14:0] rounded;
  logic signed [11:0] held_i;
  logic               result_valid, result_q;

  always_ff @(posedge clk) begin
    if (run_b && !step_b[0])
      acc <= sum3 + (34'(centre_round) <<< 16);
    if (run_b && step_b[0])
      result <= acc + sum3;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result_valid <= 1'b0;
      result_q     <= 1'b0;
    end else begin
      result_valid <= run_b && step_b[0];
      result_q     <= step_b[1];
    end

  assign rounded = 15'(result >>> 19);

  // The range checks look at the top four bits, so they need no carry chain.
  function automatic logic signed [11:0] sat12(input logic signed [14:0] v);
    if (!v[14] && v[13:11] != 3'b000) return 12'sd2047;
    if (v[14] && v[13:11] != 3'b111) return -12'sd2048;
    return v[11:0];
  endfunction

  always_ff @(posedge clk)
    if (result_valid && !result_q) held_i <= sat12(rounded);

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= result_valid && result_q;

  always_ff @(posedge clk)
    if (result_valid && result_q) begin
      out_i <= held_i;
      out_q <= sat12(rounded);
    end

endmodule
