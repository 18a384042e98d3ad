// Training pair detection, frame tracking and symbol classification.
module est_frame import darter_pkg::*; #(
  parameter logic [1:0] SECTOR = 2'd0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [5:0]  cfg_n,
  input  logic [1:0]  cfg_mod,

  input  logic        done0,
  input  logic [7:0]  done0_seq,
  input  logic        done0_training,
  input  logic [2:0]  done0_shift,
  input  logic        done1,
  input  logic [7:0]  done1_seq,
  input  logic        done1_training,
  input  logic [2:0]  done1_shift,

  output logic        sync_valid,
  output logic [7:0]  sync_seq,
  output logic [5:0]  sync_n,

  output logic        cls_valid,
  output logic [7:0]  cls_seq,
  output logic        cls_data,
  output sym_header_t cls_header,

  output logic        start_t1,             // the symbol just classified may be a T1
  output logic        start_t2,             // it completes the pair with the last T1
  output logic [5:0]  start_shift           // {antenna 1, antenna 0} input shifts
);

  // INPUT REGISTERS
  // The capture units sit with their block RAMs, away from this logic, so
  // their done words are registered here before the pairing compares them.
  // Every output moves one cycle later, in step.
  logic       in0, in1;
  logic [7:0] in0_seq, in1_seq;
  logic       in0_training, in1_training;
  logic [2:0] in0_shift, in1_shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in0 <= 1'b0;
      in1 <= 1'b0;
    end else begin
      in0 <= done0;
      in1 <= done1;
    end

  always_ff @(posedge clk) begin
    in0_seq      <= done0_seq;
    in0_training <= done0_training;
    in0_shift    <= done0_shift;
    in1_seq      <= done1_seq;
    in1_training <= done1_training;
    in1_shift    <= done1_shift;
  end

  // ANTENNA PAIRING
  logic       pend0, pend1;
  logic [7:0] pend0_seq, pend1_seq;
  logic       pend0_training, pend1_training;
  logic [2:0] pend0_shift, pend1_shift;

  logic       sym_valid;
  logic [7:0] sym_seq;
  logic       sym_training;
  logic [5:0] sym_shift;

  always_comb begin
    sym_valid    = 1'b0;
    sym_seq      = in0_seq;
    sym_training = 1'b0;
    sym_shift    = {in1_shift, in0_shift};
    if (in0 && in1 && in0_seq == in1_seq) begin
      sym_valid    = 1'b1;
      sym_training = in0_training && in1_training;
    end else if (in0 && !in1 && pend1 && pend1_seq == in0_seq) begin
      sym_valid    = 1'b1;
      sym_training = in0_training && pend1_training;
      sym_shift    = {pend1_shift, in0_shift};
    end else if (in1 && !in0 && pend0 && pend0_seq == in1_seq) begin
      sym_valid    = 1'b1;
      sym_seq      = in1_seq;
      sym_training = pend0_training && in1_training;
      sym_shift    = {in1_shift, pend0_shift};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pend0 <= 1'b0;
      pend1 <= 1'b0;
    end else if (sym_valid) begin
      pend0 <= 1'b0;
      pend1 <= 1'b0;
    end else begin
      if (in0) pend0 <= 1'b1;
      if (in1) pend1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in0) begin
      pend0_seq      <= in0_seq;
      pend0_training <= in0_training;
      pend0_shift    <= in0_shift;
    end
    if (in1) begin
      pend1_seq      <= in1_seq;
      pend1_training <= in1_training;
      pend1_shift    <= in1_shift;
    end
  end

  // paired symbol, registered before classification
  logic       cur_valid;
  logic [7:0] cur_seq;
  logic       cur_training;
  logic [5:0] cur_shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) cur_valid <= 1'b0;
    else     cur_valid <= sym_valid;

  always_ff @(posedge clk) begin
    cur_seq      <= sym_seq;
    cur_training <= sym_training;
    cur_shift    <= sym_shift;
  end

  // FRAME STATE
  // While locked, ref_seq holds T1's count and ref_end that count plus N, so
  // the symbol index and the index less N each take one subtraction. While
  // searching, ref_seq follows the candidate's count. A candidate seen while
  // locked is always the expected T1 at index N + 2, so a pair is found at
  // index N + 3 when locked and at the next count when not.
  logic        locked;
  logic [7:0]  ref_seq, ref_end;
  logic [1:0]  frame_mod;
  logic [13:0] frame;
  logic        cand_valid;
  logic [7:0]  cand_seq, cand_end;
  logic [5:0]  cand_n;
  logic [1:0]  cand_mod;

  logic [7:0]  index, past;                 // index in the frame, index - N
  logic        is_data;
  logic        keep_lock;
  logic        pair;

  assign index     = cur_seq - ref_seq;
  assign past      = cur_seq - ref_end;
  assign is_data   = locked && index[7:1] != '0 && (index[7:6] == '0 || index == 8'd64)
                  && (past[7] || past[7:1] == '0);
  assign keep_lock = past == 8'd2 && cur_training;
  assign pair      = cand_valid && cur_training && (locked ? past == 8'd3 : index == 8'd1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      locked     <= 1'b0;
      ref_seq    <= '0;
      ref_end    <= '0;
      frame_mod  <= '0;
      frame      <= '1;
      cand_valid <= 1'b0;
      cand_seq   <= '0;
      cand_end   <= '0;
      cand_n     <= '0;
      cand_mod   <= '0;
      sync_valid <= 1'b0;
      cls_valid  <= 1'b0;
      start_t1   <= 1'b0;
      start_t2   <= 1'b0;
    end else begin
      sync_valid <= 1'b0;
      cls_valid  <= 1'b0;
      start_t1   <= 1'b0;
      start_t2   <= 1'b0;
      if (cur_valid) begin
        cls_valid <= 1'b1;
        if (!is_data) begin
          if (pair) begin
            locked     <= 1'b1;
            ref_seq    <= cand_seq;
            ref_end    <= cand_end;
            frame_mod  <= cand_mod;
            frame      <= frame + 1'b1;
            cand_valid <= 1'b0;
            sync_valid <= 1'b1;
            start_t2   <= 1'b1;
          end else begin
            if (!(locked && keep_lock)) begin
              locked  <= 1'b0;
              ref_seq <= cur_seq;
            end
            cand_valid <= cur_training;
            cand_seq   <= cur_seq;
            cand_end   <= cur_seq + {2'b00, cfg_n};
            cand_n     <= cfg_n;
            cand_mod   <= cfg_mod;
            start_t1   <= cur_training;
          end
        end
      end
    end
  end

  // OUTPUT WORDS
  always_ff @(posedge clk) begin
    if (cur_valid) begin
      cls_seq    <= cur_seq;
      cls_data   <= is_data;
      start_shift <= cur_shift;
      cls_header <= '0;
      if (is_data)
        cls_header <= '{sector: SECTOR, modulation: frame_mod, symbol: index[5:0],
                        frame: frame, status: 8'd0};
      if (pair) begin
        sync_seq <= cand_seq;
        sync_n   <= cand_n;
      end
    end
  end

endmodule
