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
  // Taps 9, -58, 305 over 1024 in shift-add form. I takes only the centre tap.
  logic signed [13:0] pre0, pre1, pre2;
  logic signed [12:0] centre_even;
  logic signed [21:0] sum1;
  logic signed [14:0] u_i, u_q;             // magnitude at most 11904
  logic signed [12:0] centre_i_d;
  logic go_d1, go_d2, odd_d1, odd_d2;

  always_ff @(posedge clk) begin
    if (stage1_go) begin
      pre0        <= 14'(q_line[0]) + 14'(q_line[5]);
      pre1        <= 14'(q_line[1]) + 14'(q_line[4]);
      pre2        <= 14'(q_line[2]) + 14'(q_line[3]);
      centre_even <= i_line[2];
    end
    if (go_d1) begin
      sum1 <= (22'(pre0) <<< 3) + 22'(pre0)
            - (22'(pre1) <<< 6) + (22'(pre1) <<< 3) - (22'(pre1) <<< 1)
            + (22'(pre2) <<< 8) + (22'(pre2) <<< 5) + (22'(pre2) <<< 4) + 22'(pre2);
      centre_i_d <= centre_even;
    end
    if (go_d2) begin
      u_q <= 15'((sum1 + 22'sd64) >>> 7);
      u_i <= 15'(centre_i_d) <<< 2;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      go_d1  <= 1'b0;
      go_d2  <= 1'b0;
      odd_d1 <= 1'b0;
      odd_d2 <= 1'b0;
    end else begin
      go_d1  <= stage1_go;
      go_d2  <= go_d1;
      odd_d1 <= stage1_odd;
      odd_d2 <= odd_d1;
    end

  logic u_valid, u_odd;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      u_valid <= 1'b0;
      u_odd   <= 1'b0;
    end else begin
      u_valid <= go_d2;
      u_odd   <= odd_d2;
    end

  // STAGE 2 DELAY LINES
  logic signed [14:0] pair_i [12], pair_q [12];   // odd stage-1 outputs
  logic signed [14:0] mid_i [6], mid_q [6];       // even stage-1 outputs

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < 12; k++) begin
        pair_i[k] <= '0;
        pair_q[k] <= '0;
      end
      for (int k = 0; k < 6; k++) begin
        mid_i[k] <= '0;
        mid_q[k] <= '0;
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
      if (u_valid && !u_odd) begin
        mid_i[0] <= u_i;
        mid_q[0] <= u_q;
        for (int k = 1; k < 6; k++) begin
          mid_i[k] <= mid_i[k-1];
          mid_q[k] <= mid_q[k-1];
        end
      end
    end

  // STAGE 2 SCHEDULE
  // Three multipliers over four cycles: I pairs 0-2, I pairs 3-5, Q pairs 0-2,
  // Q pairs 3-5. The pair line holds still for the four cycles because the
  // next odd stage-1 output needs four more input samples.
  logic       mac_run, run_p, run_m, run_s;
  logic [1:0] mac_step, step_p, step_m, step_s;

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
      step_p <= 2'd0;
      step_m <= 2'd0;
      step_s <= 2'd0;
    end else begin
      run_p  <= mac_run;
      step_p <= mac_step;
      run_m  <= run_p;
      step_m <= step_p;
      run_s  <= run_m;
      step_s <= step_m;
    end

  // pre-add and coefficient select
  logic signed [14:0] inner [3], outer [3];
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

  always_ff @(posedge clk)
    if (mac_run) begin
      for (int k = 0; k < 3; k++) pa[k] <= 16'(inner[k]) + 16'(outer[k]);
      coef[0] <= mac_step[0] ? C3 : C0;
      coef[1] <= mac_step[0] ? C4 : C1;
      coef[2] <= mac_step[0] ? C5 : C2;
    end

  // The centre sample follows the products down the pipeline, because the
  // next output's schedule starts before this one's accumulation ends.
  logic signed [14:0] centre_i, centre_q, centre_s_i, centre_s_q;

  always_ff @(posedge clk) begin
    if (u_valid && u_odd) begin
      centre_i <= mid_i[5];
      centre_q <= mid_q[5];
    end
    if (run_m && step_m == 2'd0) begin
      centre_s_i <= centre_i;
      centre_s_q <= centre_q;
    end
  end

  // multiply
  logic signed [33:0] prod [3];
  logic signed [33:0] sum3;                       // |result| < 2^32

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) prod[k] <= pa[k] * coef[k];
    sum3 <= prod[0] + prod[1] + prod[2];
  end

  // ACCUMULATE, ROUND, SATURATE
  logic signed [33:0] acc;
  logic signed [33:0] result;
  logic signed [14:0] rounded;
  logic signed [11:0] held_i;
  logic               result_valid, result_q;

  always_ff @(posedge clk) begin
    if (run_s && !step_s[0])
      acc <= sum3 + (34'(step_s[1] ? centre_s_q : centre_s_i) <<< 16);
    if (run_s && step_s[0])
      result <= acc + sum3;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result_valid <= 1'b0;
      result_q     <= 1'b0;
    end else begin
      result_valid <= run_s && step_s[0];
      result_q     <= step_s[1];
    end

  assign rounded = 15'((result + 34'sd262144) >>> 19);

  function automatic logic signed [11:0] sat12(input logic signed [14:0] v);
    if (v > 15'sd2047) return 12'sd2047;
    if (v < -15'sd2048) return -12'sd2048;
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
