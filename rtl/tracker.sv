// Tracking unit of one sector: symbol store, H and W stores, pass control and the equalized-symbol stream.
module tracker
  import darter_pkg::*;
  import trk_tables::*;
#(
  parameter int MU_SHIFT = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         sector_rst,

  // antenna 0 bins
  input  logic         bin0_valid,
  input  logic         bin0_first,
  input  logic         bin0_last,
  input  logic [10:0]  bin0_index,
  input  logic [17:0]  bin0_i,
  input  logic [17:0]  bin0_q,
  input  sym_tag_t     bin0_tag,

  // antenna 1 bins
  input  logic         bin1_valid,
  input  logic         bin1_first,
  input  logic         bin1_last,
  input  logic [10:0]  bin1_index,
  input  logic [17:0]  bin1_i,
  input  logic [17:0]  bin1_q,
  input  sym_tag_t     bin1_tag,

  // classification
  input  logic         cls_valid,
  input  logic [7:0]   cls_seq,
  input  logic         cls_data,
  input  logic [31:0]  cls_header,

  // H store port of the estimator
  input  logic         est_req,
  output logic         est_gnt,
  input  logic [10:0]  est_addr,          // write address
  input  logic         est_we,
  input  logic [107:0] est_wdata,
  input  logic         est_re,
  input  logic [10:0]  est_raddr,
  output logic [107:0] est_rdata,
  input  logic         est_done,

  // equalized symbols
  output logic         eq_valid,
  input  logic         eq_ready,
  output logic         eq_first,
  output logic         eq_last,
  output logic [31:0]  eq_header,
  output logic [47:0]  eq_data,

  output logic [15:0]  overrun_count
);

  localparam logic [1:0] MODE_MAIN  = 2'd0;
  localparam logic [1:0] MODE_PILOT = 2'd1;
  localparam logic [1:0] MODE_INV   = 2'd2;
  localparam int FIFO_DEPTH = 16;

  // UNIT RESET
  // sector_rst comes from a proc register, so the OR changes only after a
  // clock edge and the unit takes a transfer on the first cycle after it falls.
  logic unit_rst;

  assign unit_rst = rst | sector_rst;

  // USED INDEX OF A TRANSFORM INDEX
  function automatic logic [11:0] used_of(input logic [10:0] index);
    logic signed [11:0] k;
    k = index[10] ? 12'(signed'({1'b1, index})) : 12'({1'b0, index});
    if (k == 0 || k > 12'sd768 || k < -12'sd768) return 12'h800;
    return k < 0 ? 12'(k + 12'sd768) : 12'(k + 12'sd767);
  endfunction

  // STORES
  // The H and W stores are built from 512-deep banks and the symbol store
  // from 1,024-deep ones. Bank outputs are registered before the bank
  // multiplexer, because a block RAM output has no time left for a
  // multiplexer in the same cycle.
  logic         sw_valid [2];
  logic [11:0]  sw_addr [2];                 // slot times 1,536 plus u, bank in 11:10
  logic [35:0]  sw_data [2];

  logic [10:0]  read_used, h_read_used, w_read_used;
  logic         read_slot;
  logic [35:0]  y0_word, y1_word;
  logic [107:0] h_word, w_word;
  logic         h_we, w_we;
  logic [10:0]  h_waddr, w_waddr;
  logic [107:0] h_wdata, w_wdata;

  logic [11:0]  sym_raddr;
  logic [1:0]   sym_bank, sym_bank_d;
  logic [35:0]  sym0_out [3], sym1_out [3];

  // slot 1 starts at 1,536, so only the bank bits see the slot
  assign sym_raddr = {read_slot ? 3'(read_used[10:9]) + 3'd3 : 3'(read_used[10:9]), read_used[8:0]};
  assign sym_bank  = sym_raddr[11:10];

  for (genvar b = 0; b < 3; b++) begin : g_sym
    (* no_rw_check *) logic [35:0] bank0 [1024];
    (* no_rw_check *) logic [35:0] bank1 [1024];
    logic [35:0] word0, word1;

    always_ff @(posedge clk) begin
      if (sw_valid[0] && sw_addr[0][11:10] == 2'(b)) bank0[sw_addr[0][9:0]] <= sw_data[0];
      if (sw_valid[1] && sw_addr[1][11:10] == 2'(b)) bank1[sw_addr[1][9:0]] <= sw_data[1];
      word0 <= bank0[sym_raddr[9:0]];
      word1 <= bank1[sym_raddr[9:0]];
      sym0_out[b] <= sym_bank_d == 2'(b) ? word0 : '0;
      sym1_out[b] <= sym_bank_d == 2'(b) ? word1 : '0;
    end
  end

  // The estimator owns both H ports while granted, and its read and write
  // addresses are separate because it reads one bin while writing another.
  logic [1:0]   h_bank, w_bank;
  logic [10:0]  h_raddr;
  logic [107:0] h_out [3], w_out [3];

  assign h_raddr = est_gnt ? est_raddr : h_read_used;

  for (genvar b = 0; b < 3; b++) begin : g_hw
    (* no_rw_check *) logic [107:0] hbank [512];
    (* no_rw_check *) logic [107:0] wbank [512];
    logic [107:0] hword, wword;

    always_ff @(posedge clk) begin
      if (est_gnt ? est_we && est_addr[10:9] == 2'(b) : h_we && h_waddr[10:9] == 2'(b))
        hbank[est_gnt ? est_addr[8:0] : h_waddr[8:0]] <= est_gnt ? est_wdata : h_wdata;
      if (w_we && w_waddr[10:9] == 2'(b)) wbank[w_waddr[8:0]] <= w_wdata;
      hword <= hbank[h_raddr[8:0]];
      wword <= wbank[w_read_used[8:0]];
      h_out[b] <= h_bank == 2'(b) ? hword : '0;
      w_out[b] <= w_bank == 2'(b) ? wword : '0;
    end
  end

  // Bank selects follow the data from the address cycle to the RAM register.
  // A bank output register that is not selected is cleared through its
  // synchronous reset, so the bank multiplexer is an OR.
  always_ff @(posedge clk) begin
    sym_bank_d <= sym_bank;
    h_bank     <= h_raddr[10:9];
    w_bank     <= w_read_used[10:9];
  end

  // The datapath takes each word on a known phase, so the H and W words feed
  // its registers directly. The symbol words are taken only at the end of
  // the slot, so they get one more register to relieve the block RAM path.
  always_ff @(posedge clk) begin
    y0_word <= sym0_out[0] | sym0_out[1] | sym0_out[2];
    y1_word <= sym1_out[0] | sym1_out[1] | sym1_out[2];
  end

  assign h_word    = h_out[0] | h_out[1] | h_out[2];
  assign w_word    = w_out[0] | w_out[1] | w_out[2];
  assign est_rdata = h_word;

  // SYMBOL SLOTS
  typedef enum logic [2:0] {SLOT_FREE, SLOT_FILL, SLOT_FULL, SLOT_DATA, SLOT_BUSY} slot_state_t;

  slot_state_t slot_state [2];
  logic [7:0]  slot_seq [2];
  logic [1:0]  slot_done [2];
  logic        slot_epoch [2];
  logic [31:0] slot_header [2];
  logic        port_active [2];
  logic        port_slot [2];
  logic        overrun_flag, overrun_clear;
  logic        take_valid, take_slot, release_valid, release_slot;
  logic        cur_epoch, grant_free;

  // registered bin and classification inputs
  logic        bv [2], bf [2], bl [2];
  logic [11:0] bu [2];
  logic [35:0] bd [2];
  logic [7:0]  bs [2];
  logic        cv, cd;
  logic [7:0]  cs;
  logic [31:0] ch;

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      for (int a = 0; a < 2; a++) begin
        bv[a] <= 1'b0; bf[a] <= 1'b0; bl[a] <= 1'b0;
      end
      cv <= 1'b0;
    end else begin
      bv[0] <= bin0_valid; bf[0] <= bin0_first; bl[0] <= bin0_last;
      bv[1] <= bin1_valid; bf[1] <= bin1_first; bl[1] <= bin1_last;
      cv <= cls_valid;
    end

  always_ff @(posedge clk) begin
    bu[0] <= used_of(bin0_index); bd[0] <= {bin0_i, bin0_q}; bs[0] <= bin0_tag.seq;
    bu[1] <= used_of(bin1_index); bd[1] <= {bin1_i, bin1_q}; bs[1] <= bin1_tag.seq;
    cs <= cls_seq;
    cd <= cls_data;
    ch <= cls_header;
  end

  // Every decision below reads the registered slot state, so events of one
  // cycle do not chain. A slot freed on a cycle is allocated from the next.
  logic join_hit [2][2];
  logic starts [2], joins [2], target [2], granted [2];
  logic free_any, free_first;
  logic drop_valid, dropped [2];            // the other antenna of a dropped symbol
  logic [7:0] drop_seq;

  always_comb begin
    free_any   = slot_state[0] == SLOT_FREE || slot_state[1] == SLOT_FREE;
    free_first = slot_state[0] != SLOT_FREE;
    for (int a = 0; a < 2; a++) begin
      starts[a] = bv[a] && bf[a];
      for (int t = 0; t < 2; t++)
        join_hit[a][t] = slot_state[t] == SLOT_FILL && slot_seq[t] == bs[a] && !slot_done[t][a];
      joins[a]   = join_hit[a][0] || join_hit[a][1];
      dropped[a] = drop_valid && drop_seq == bs[a] && !joins[a];
    end

    // port 0 joins or takes the first free slot
    target[0]  = joins[0] ? !join_hit[0][0] : free_first;
    granted[0] = joins[0] || (free_any && !dropped[0]);

    // port 1 joins, shares port 0's new slot, or takes the other free slot
    if (joins[1]) begin
      target[1]  = !join_hit[1][0];
      granted[1] = 1'b1;
    end else if (dropped[1]) begin
      target[1]  = free_first;
      granted[1] = 1'b0;
    end else if (starts[0] && !joins[0] && free_any && bs[0] == bs[1]) begin
      target[1]  = target[0];
      granted[1] = granted[0];
    end else if (starts[0] && !joins[0] && free_any) begin
      target[1]  = !target[0];
      granted[1] = slot_state[0] == SLOT_FREE && slot_state[1] == SLOT_FREE;
    end else begin
      target[1]  = free_first;
      granted[1] = free_any;
    end
  end

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[s]  <= SLOT_FREE;
        slot_seq[s]    <= '0;
        slot_done[s]   <= '0;
        slot_epoch[s]  <= 1'b0;
        slot_header[s] <= '0;
        port_active[s] <= 1'b0;
        port_slot[s]   <= 1'b0;
        sw_valid[s]    <= 1'b0;
        sw_addr[s]     <= '0;
        sw_data[s]     <= '0;
      end
      overrun_flag  <= 1'b0;
      overrun_count <= '0;
      drop_valid    <= 1'b0;
      drop_seq      <= '0;
    end else begin
      logic over;
      over = 1'b0;

      for (int a = 0; a < 2; a++) begin
        logic active, slot;
        active = starts[a] ? granted[a] : port_active[a];
        slot   = starts[a] ? target[a] : port_slot[a];
        // a symbol counts once, whichever antenna finds no slot first
        if (starts[a] && !granted[a] && !dropped[a]) over = 1'b1;
        if (starts[a] && !granted[a]) begin
          drop_valid <= 1'b1;
          drop_seq   <= bs[a];
        end else if (starts[a] && !joins[a]) begin
          drop_valid <= 1'b0;
        end

        sw_valid[a] <= bv[a] && active && !bu[a][11];
        sw_addr[a]  <= {slot ? 3'(bu[a][10:9]) + 3'd3 : 3'(bu[a][10:9]), bu[a][8:0]};
        sw_data[a]  <= bd[a];

        port_active[a] <= active && !(bv[a] && bl[a]);
        port_slot[a]   <= slot;
      end

      for (int s = 0; s < 2; s++) begin
        logic hit, alloc, abandon;
        logic [1:0] done;
        hit     = cv && (slot_state[s] == SLOT_FILL || slot_state[s] == SLOT_FULL) && slot_seq[s] == cs;
        alloc   = slot_state[s] == SLOT_FREE
                  && ((starts[0] && !joins[0] && granted[0] && target[0] == 1'(s))
                      || (starts[1] && !joins[1] && granted[1] && target[1] == 1'(s)));
        abandon = 1'b0;
        done    = alloc ? 2'b00 : slot_done[s];
        for (int a = 0; a < 2; a++) begin
          logic active, slot;
          active = starts[a] ? granted[a] : port_active[a];
          slot   = starts[a] ? target[a] : port_slot[a];
          // a transform cut short leaves its slot
          if (starts[a] && port_active[a] && port_slot[a] == 1'(s) && slot_state[s] == SLOT_FILL)
            abandon = 1'b1;
          if (bv[a] && bl[a] && active && slot == 1'(s)) done[a] = 1'b1;
        end
        slot_done[s] <= done;

        // Header and epoch are taken on every classification of the slot.
        // They matter only when it becomes a data slot, and the load enable
        // stays off the state decode.
        if (hit) begin
          slot_header[s] <= ch;
          slot_epoch[s]  <= cur_epoch;
        end

        // each state has its own events, so they are decoded in parallel
        case (slot_state[s])
          SLOT_FREE:
            if (alloc) begin
              slot_state[s] <= SLOT_FILL;
              slot_seq[s]   <= starts[0] && target[0] == 1'(s) && !joins[0] ? bs[0] : bs[1];
            end
          SLOT_FILL:
            if (hit) begin
              if (cd && slot_done[s] == 2'b11) begin
                slot_state[s] <= SLOT_DATA;
              end else begin
                slot_state[s] <= SLOT_FREE;
              end
            end else if (abandon) begin
              slot_state[s] <= SLOT_FREE;
            end else if (slot_done[s] == 2'b11) begin
              slot_state[s] <= SLOT_FULL;
            end
          SLOT_FULL:
            if (hit) begin
              if (cd) begin
                slot_state[s] <= SLOT_DATA;
              end else begin
                slot_state[s] <= SLOT_FREE;
              end
            end
          SLOT_DATA:
            if (take_valid && take_slot == 1'(s)) slot_state[s] <= SLOT_BUSY;
            else if (grant_free && slot_epoch[s] != cur_epoch) slot_state[s] <= SLOT_FREE;
          SLOT_BUSY:
            if (release_valid && release_slot == 1'(s)) slot_state[s] <= SLOT_FREE;
          default: slot_state[s] <= SLOT_FREE;
        endcase
      end

      if (over) begin
        overrun_flag  <= 1'b1;
        overrun_count <= overrun_count + 16'd1;
      end else if (overrun_clear) begin
        overrun_flag <= 1'b0;
      end
    end

  // DATAPATH
  logic [1:0]  phase;
  logic        adv;
  logic        issue_valid, issue_odd;
  logic [1:0]  issue_mode;
  logic [10:0] issue_used;
  logic [2:0]  issue_code;
  logic [23:0] issue_theta;
  logic [1:0]  modulation;
  logic        out_valid, out_last, out_clip, w_clamp_pulse;
  logic [47:0] out_data;
  logic        fit_clear, busy;
  logic signed [47:0] sum_re, sum_im, slope_re, slope_im;

  // The pass control keeps its own slot ring, so its adv is not the
  // datapath's high-fanout one.
  logic [3:0] ring;

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) ring <= 4'b0001;
    else          ring <= {ring[2:0], ring[3]};

  assign adv = ring[3];

  trk_datapath #(.MU_SHIFT(MU_SHIFT)) datapath (
    .clk, .rst(unit_rst), .phase,
    .issue_valid, .issue_mode, .issue_used, .issue_code, .issue_odd, .issue_theta, .modulation,
    .read_used, .h_read_used, .w_read_used, .y0_word, .y1_word, .h_word, .w_word,
    .h_we, .h_waddr, .h_wdata, .w_we, .w_waddr, .w_wdata,
    .out_valid, .out_last, .out_data, .out_clip, .w_clamp(w_clamp_pulse),
    .fit_clear, .sum_re, .sum_im, .slope_re, .slope_im, .busy
  );

  // PILOT FIT ANGLES
  logic               cordic_start, cordic_done;
  logic signed [47:0] cordic_x, cordic_y;
  logic [23:0]        cordic_angle;

  trk_cordic cordic (.clk, .rst(unit_rst), .start(cordic_start), .x_in(cordic_x), .y_in(cordic_y),
                     .done(cordic_done), .angle(cordic_angle));

  // OUTPUT FIFO
  logic [49:0] fifo [FIFO_DEPTH];
  logic [3:0]  fifo_wr, fifo_rd;
  logic [4:0]  fifo_count, reserved;
  logic        fifo_push, fifo_pop;
  logic [49:0] fifo_in;

  assign fifo_pop = eq_valid && eq_ready;

  always_ff @(posedge clk)
    if (fifo_push) fifo[fifo_wr] <= fifo_in;

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) fifo_wr <= fifo_wr + 4'd1;
      if (fifo_pop) fifo_rd <= fifo_rd + 4'd1;
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
    end

  assign eq_valid  = fifo_count != 0;
  // The FIFO storage has no reset, so the framing flags are gated to stay
  // known while the FIFO is empty.
  assign eq_first  = eq_valid && fifo[fifo_rd][49];
  assign eq_last   = eq_valid && fifo[fifo_rd][48];
  assign eq_data   = fifo[fifo_rd][47:0];
  assign eq_header = fifo[fifo_rd][31:0];

  // PASS CONTROL
  typedef enum logic [3:0] {
    IDLE, PILOT_ISSUE, PILOT_DRAIN, FIT_SUM, FIT_SLOPE, SCALE_PARTS, SCALE_SUM, FIT_APPLY,
    FIT_SETTLE, HEADER, MAIN_ISSUE, MAIN_DRAIN, INV_ISSUE, INV_DRAIN, RESTART
  } pass_t;

  pass_t       pass;
  logic [10:0] position;
  logic [4:0]  drain;
  logic [23:0] phase_sum, slope, theta, theta_pair;
  logic [23:0] sum_angle;
  logic        busy_slot;
  logic [31:0] header, header_status;
  logic        w_valid, w_epoch, est_req_q;
  logic        clip_acc, clamp_acc, clip_flag, clamp_flag, new_h;
  logic        old_pending, h_busy;
  logic        eligible [2], older0;

  always_comb begin
    old_pending = 1'b0;
    for (int s = 0; s < 2; s++)
      old_pending |= (slot_state[s] == SLOT_DATA || slot_state[s] == SLOT_BUSY) && slot_epoch[s] != cur_epoch;
  end

  // Eligibility and age are registered to keep the slot decode off the
  // enables of the pass registers, so a slot is taken one cycle after it
  // qualifies. A stale value is harmless: a take leaves IDLE for thousands of
  // cycles, and the grant that clears w_valid also blocks the take.
  // Slot 0 is older when slot 1's seq is ahead by less than half the count.
  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      eligible <= '{1'b0, 1'b0};
      older0   <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++)
        eligible[s] <= slot_state[s] == SLOT_DATA && slot_epoch[s] == w_epoch && w_valid;
      older0 <= 8'(slot_seq[1] - slot_seq[0]) < 8'd128;
    end

  assign take_valid = pass == IDLE && !est_gnt && (eligible[0] || eligible[1]);
  assign take_slot  = eligible[0] && eligible[1] ? !older0 : eligible[1];
  assign h_busy     = pass inside {PILOT_ISSUE, PILOT_DRAIN, FIT_SUM, FIT_SLOPE, SCALE_PARTS, SCALE_SUM,
                                   FIT_APPLY, FIT_SETTLE, HEADER, MAIN_ISSUE, MAIN_DRAIN};

  // issue of one bin per slot
  logic [7:0] pilot_m;
  logic       room;

  assign pilot_m = 8'(position[10:1]) + (position[0] ? 8'd96 : 8'd0);
  assign room    = reserved < 5'(FIFO_DEPTH);

  always_comb begin
    issue_valid = 1'b0;
    issue_mode  = MODE_MAIN;
    issue_used  = position;
    issue_code  = pilot_code(pass == PILOT_ISSUE ? pilot_m : 8'(position[10:3]));
    issue_odd   = 1'b0;
    issue_theta = theta;
    case (pass)
      PILOT_ISSUE: begin
        issue_valid = 1'b1;
        issue_mode  = MODE_PILOT;
        issue_used  = {pilot_m, 3'd4};
        issue_odd   = position[0];
        issue_theta = position[0] ? theta_pair : theta;
      end
      MAIN_ISSUE: issue_valid = room;
      INV_ISSUE: begin
        issue_valid = 1'b1;
        issue_mode  = MODE_INV;
      end
      default: ;
    endcase
  end

  // the push uses the control's own slot ring, not the datapath's adv
  assign fifo_push = adv && (pass == HEADER ? room : out_valid);
  assign fifo_in   = pass == HEADER ? {2'b10, 16'd0, header_status} : {1'b0, out_last, out_data};

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) reserved <= '0;
    else reserved <= reserved
                     + 5'(adv && ((pass == HEADER && room)
                                  || (pass == MAIN_ISSUE && room && position[2:0] != 3'd4)))
                     - 5'(fifo_pop);

  // start phases, settled a few cycles after phase_sum or slope changes
  logic [23:0] slope_768, slope_769, pilot_start, main_start;
  logic signed [35:0] scale_11, scale_1364;

  always_ff @(posedge clk) begin
    slope_768   <= (slope << 9) + (slope << 8);
    slope_769   <= slope_768 + slope;
    main_start  <= phase_sum - slope_768;
    pilot_start <= main_start + (slope << 2);
  end

  // slope plus round(span 2^-20), the rounding bit riding on an extra low bit
  function automatic logic [23:0] add_span(input logic [23:0] slope_in, input logic signed [35:0] span);
    logic [24:0] t;
    t = {slope_in, 1'b1} + {24'(span >>> 20), span[19]};
    return 24'(t >> 1);
  endfunction

  assign cordic_x = pass == FIT_SUM ? sum_re : slope_re;
  assign cordic_y = pass == FIT_SUM ? sum_im : slope_im;

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) begin
      pass          <= IDLE;
      position      <= '0;
      drain         <= '0;
      phase_sum     <= '0;
      slope         <= '0;
      theta         <= '0;
      theta_pair    <= '0;
      sum_angle     <= '0;
      busy_slot     <= 1'b0;
      header        <= '0;
      modulation    <= '0;
      w_valid       <= 1'b0;
      w_epoch       <= 1'b0;
      cur_epoch     <= 1'b0;
      est_req_q     <= 1'b0;
      est_gnt       <= 1'b0;
      grant_free    <= 1'b0;
      clip_acc      <= 1'b0;
      clamp_acc     <= 1'b0;
      clip_flag     <= 1'b0;
      clamp_flag    <= 1'b0;
      new_h         <= 1'b0;
      cordic_start  <= 1'b0;
      fit_clear     <= 1'b0;
      release_valid <= 1'b0;
      release_slot  <= 1'b0;
      overrun_clear <= 1'b0;
    end else begin
      cordic_start  <= 1'b0;
      fit_clear     <= 1'b0;
      release_valid <= 1'b0;
      overrun_clear <= 1'b0;
      grant_free    <= 1'b0;

      // grant between frames
      est_req_q <= est_req;
      if (est_req && !est_req_q) cur_epoch <= !cur_epoch;
      if (!est_req) begin
        est_gnt <= 1'b0;
      end else if (!est_gnt && pass == IDLE && !take_valid && !(est_req && !est_req_q)
                   && (!old_pending || !w_valid)) begin
        est_gnt    <= 1'b1;
        w_valid    <= 1'b0;
        grant_free <= 1'b1;
      end

      if (adv && out_clip) clip_acc <= 1'b1;
      if (w_clamp_pulse) clamp_acc <= 1'b1;

      case (pass)
        IDLE: begin
          if (est_gnt && est_done) begin
            est_gnt   <= 1'b0;
            position  <= '0;
            clamp_acc <= 1'b0;
            pass      <= INV_ISSUE;
          end else if (take_valid) begin
            busy_slot  <= take_slot;
            header     <= slot_header[take_slot];
            modulation <= slot_header[take_slot][29:28];
            fit_clear  <= 1'b1;
            position   <= '0;
            // pilot m at k = 8m - 764, its pair at k + 769
            theta      <= pilot_start;
            theta_pair <= pilot_start + slope_769;
            pass       <= PILOT_ISSUE;
          end
        end

        PILOT_ISSUE:
          if (adv) begin
            position <= position + 11'd1;
            if (position[0]) begin
              theta      <= theta + (slope << 3);
              theta_pair <= theta_pair + (slope << 3);
            end
            if (position == 11'd191) begin
              drain <= '0;
              pass  <= PILOT_DRAIN;
            end
          end

        // the fit sums are complete once the last pilot leaves the error stage
        PILOT_DRAIN:
          if (adv) begin
            drain <= drain + 5'd1;
            if (drain == 5'd12) begin
              cordic_start <= 1'b1;
              pass         <= FIT_SUM;
            end
          end

        FIT_SUM:
          if (cordic_done) begin
            sum_angle    <= cordic_angle;
            cordic_start <= 1'b1;
            pass         <= FIT_SLOPE;
          end

        FIT_SLOPE:
          if (cordic_done) pass <= SCALE_PARTS;

        // span times 2^20 / 769, as shifts: 1364 = 4 x 11 x 31
        SCALE_PARTS: begin
          scale_11 <= (36'(signed'(cordic_angle)) <<< 3) + (36'(signed'(cordic_angle)) <<< 1)
                      + 36'(signed'(cordic_angle));
          pass     <= SCALE_SUM;
        end

        SCALE_SUM: begin
          scale_1364 <= (scale_11 <<< 7) - (scale_11 <<< 2);
          pass       <= FIT_APPLY;
        end

        FIT_APPLY: begin
          phase_sum <= phase_sum + sum_angle;
          slope     <= add_span(slope, scale_1364);
          drain     <= '0;
          pass      <= FIT_SETTLE;
        end

        FIT_SETTLE: begin
          drain <= drain + 5'd1;
          if (drain == 5'd3) begin
            theta     <= main_start;
            position  <= '0;
            clip_acc  <= 1'b0;
            clamp_acc <= 1'b0;
            pass      <= HEADER;
          end
        end

        HEADER:
          if (adv && room) begin
            overrun_clear <= 1'b1;
            new_h         <= 1'b0;
            pass          <= MAIN_ISSUE;
          end

        MAIN_ISSUE:
          if (adv && room) begin
            position <= position + 11'd1;
            theta    <= theta + (position == 11'd767 ? slope << 1 : slope);
            if (position == 11'd1535) pass <= MAIN_DRAIN;
          end

        MAIN_DRAIN:
          if (adv && !busy) begin
            clip_flag     <= clip_acc;
            clamp_flag    <= clamp_acc;
            release_valid <= 1'b1;
            release_slot  <= busy_slot;
            pass          <= IDLE;
          end

        INV_ISSUE:
          if (adv) begin
            position <= position + 11'd1;
            if (position == 11'd1535) pass <= INV_DRAIN;
          end

        INV_DRAIN:
          if (adv && !busy) begin
            clamp_flag <= clamp_acc;
            clip_flag  <= 1'b0;
            new_h      <= 1'b1;
            w_valid    <= 1'b1;
            w_epoch    <= cur_epoch;
            phase_sum  <= '0;
            slope      <= '0;
            drain      <= '0;
            pass       <= RESTART;
          end

        // A symbol already waiting is taken on the next IDLE cycle, so the
        // start phases must first settle from the cleared phase and slope.
        RESTART: begin
          drain <= drain + 5'd1;
          if (drain == 5'd3) pass <= IDLE;
        end

        default: pass <= IDLE;
      endcase
    end

  assign read_slot = busy_slot;

  // header status: overrun, W clamped, clipped previous symbol, new estimate
  always_comb begin
    header_status = header;
    header_status[7:0] = {4'b0000, new_h, clip_flag, clamp_flag, overrun_flag};
  end

`ifndef SYNTHESIS
  // R10: the estimator never writes H while a data symbol reads it
  always_ff @(posedge clk)
    if (!unit_rst && est_we)
      assert (!h_busy)
        else $error("tracker: H written by the estimator while a data symbol reads it (used %0d)", est_addr);
`endif

endmodule
