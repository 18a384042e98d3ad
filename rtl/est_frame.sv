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

  input  logic        relock,               // the timing unit locked again
  input  logic [7:0]  relock_seq,           // count of its first symbol after the lock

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
  // With the classification register below, every output moves two cycles
  // later, in step.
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
  // A report waits in its antenna's holding register until the other
  // antenna reports the same count. A pair always leaves its count, training
  // flags and shifts in the two holding registers, so they are read there on
  // the next cycle instead of through a select.
  logic       pend0, pend1;
  logic [7:0] pend0_seq, pend1_seq;
  logic       pend0_training, pend1_training;
  logic [2:0] pend0_shift, pend1_shift;
  logic       sym_valid;

  assign sym_valid = (in0 && in1 && in0_seq == in1_seq)
                  || (in0 && !in1 && pend1 && pend1_seq == in0_seq)
                  || (in1 && !in0 && pend0 && pend0_seq == in1_seq);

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

  // paired symbol
  logic       cur_valid;
  logic [7:0] cur_seq;
  logic       cur_training;
  logic [5:0] cur_shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) cur_valid <= 1'b0;
    else     cur_valid <= sym_valid;

  assign cur_seq      = pend0_seq;
  assign cur_training = pend0_training && pend1_training;
  assign cur_shift    = {pend1_shift, pend0_shift};

  // RELOCK
  // A lock of the timing unit is held until the first symbol at its count or
  // up to 127 counts later is classified, so that a transform the engine
  // dropped cannot leave it pending. Symbols from before the lock, still in
  // the transforms, lie a few counts below and keep their frame. A later
  // relock replaces a pending one.
  logic       relock_pending;
  logic [7:0] relock_at;
  logic       fresh;                        // first symbol after the lock

  assign fresh = relock_pending && 8'(cur_seq - relock_at) < 8'd128;

  always_ff @(posedge clk or posedge rst)
    if (rst)                     relock_pending <= 1'b0;
    else if (relock)             relock_pending <= 1'b1;
    else if (cur_valid && fresh) relock_pending <= 1'b0;

  always_ff @(posedge clk)
    if (relock) relock_at <= relock_seq;

  // FRAME STATE
  // While locked, ref_seq holds T1's count and ref_end that count plus N, so
  // the symbol index and the index less N each take one subtraction. While
  // searching, ref_seq follows the candidate's count. A candidate seen while
  // locked is always the expected T1 at index N + 2, so a pair is found at
  // index N + 3 when locked and at the next count when not. The first symbol
  // after a relock is tested as if searching with no candidate, so the frame
  // state takes it as in any other loss of sync.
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
  assign is_data   = locked && !fresh && index[7:1] != '0 && (index[7:6] == '0 || index == 8'd64)
                  && (past[7] || past[7:1] == '0);
  assign keep_lock = !fresh && past == 8'd2 && cur_training;
  assign pair      = cand_valid && !fresh && cur_training && (locked ? past == 8'd3 : index == 8'd1);

  // CLASSIFICATION
  // The tests are registered before the frame state takes them. A pair comes
  // at most once per transform, so the state they read does not change in
  // between (asserted below).
  logic       dec_valid, dec_training, dec_data, dec_keep, dec_pair;
  logic [7:0] dec_seq;
  logic [5:0] dec_symbol, dec_shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) dec_valid <= 1'b0;
    else     dec_valid <= cur_valid;

  always_ff @(posedge clk) begin
    dec_seq      <= cur_seq;
    dec_training <= cur_training;
    dec_shift    <= cur_shift;
    dec_data     <= is_data;
    dec_keep     <= keep_lock;
    dec_pair     <= pair;
    dec_symbol   <= index[5:0];
  end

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
      if (dec_valid) begin
        cls_valid <= 1'b1;
        if (!dec_data) begin
          if (dec_pair) begin
            locked     <= 1'b1;
            ref_seq    <= cand_seq;
            ref_end    <= cand_end;
            frame_mod  <= cand_mod;
            frame      <= frame + 1'b1;
            cand_valid <= 1'b0;
            sync_valid <= 1'b1;
            start_t2   <= 1'b1;
          end else begin
            if (!(locked && dec_keep)) begin
              locked  <= 1'b0;
              ref_seq <= dec_seq;
            end
            cand_valid <= dec_training;
            cand_seq   <= dec_seq;
            cand_end   <= dec_seq + {2'b00, cfg_n};
            cand_n     <= cfg_n;
            cand_mod   <= cfg_mod;
            start_t1   <= dec_training;
          end
        end
      end
    end
  end

  // OUTPUT WORDS
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      cls_seq     <= dec_seq;
      cls_data    <= dec_data;
      start_shift <= dec_shift;
      cls_header  <= '0;
      if (dec_data)
        cls_header <= '{sector: SECTOR, modulation: frame_mod, symbol: dec_symbol,
                        frame: frame, status: 8'd0};
      if (dec_pair) begin
        sync_seq <= cand_seq;
        sync_n   <= cand_n;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    assert (!(cur_valid && dec_valid))
      else $error("est_frame: pairs on consecutive cycles, the registered tests read a stale frame state");
`endif

endmodule
