// Tracking unit of one sector: symbol store, H and W stores, pass control and the equalized-symbol stream.
module tracker
  import darter_pkg::*;
  import trk_tables::*;
#(
  parameter int MU_SHIFT = 3,
  parameter bit NOISE    = 1'b0          // noise-variance field, sent in quads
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
  // Every store is a low part of 2^n words and a high part of half as many,
  // read through the output registers of its block RAMs (trk_store).
  logic         sw_valid [2];
  logic [11:0]  sw_addr [2];                 // slot times 1,536 plus u
  logic [35:0]  sw_data [2];

  logic [10:0]  read_used, h_read_used, w_read_used;
  logic         read_slot;
  logic [35:0]  y0_word, y1_word;
  logic [107:0] h_word, w_word;
  logic         h_we, w_we;
  logic [10:0]  h_waddr, w_waddr;
  logic [107:0] h_wdata, w_wdata;
  logic [25:0]  noise_word;                  // two 13-bit states, layer 0 on top
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]  noise_read_used;             // unused without the noise field
  logic         noise_we;
  logic [10:0]  noise_waddr;
  logic [25:0]  noise_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [11:0]  sym_raddr;

  // slot 1 starts at 1,536, so only the bank bits see the slot
  assign sym_raddr = {read_slot ? 3'(read_used[10:9]) + 3'd3 : 3'(read_used[10:9]), read_used[8:0]};

  trk_store #(.WIDTH(36), .LOW_BITS(11)) sym0_store (
    .clk, .we(sw_valid[0]), .waddr(sw_addr[0]), .wdata(sw_data[0]), .raddr(sym_raddr), .rdata(y0_word)
  );

  trk_store #(.WIDTH(36), .LOW_BITS(11)) sym1_store (
    .clk, .we(sw_valid[1]), .waddr(sw_addr[1]), .wdata(sw_data[1]), .raddr(sym_raddr), .rdata(y1_word)
  );

  // The estimator owns both H ports while granted, and its read and write
  // addresses are separate because it reads one bin while writing another.
  logic [10:0] h_raddr;

  assign h_raddr = est_gnt ? est_raddr : h_read_used;

`ifndef SYNTHESIS
  // The estimator registers est_rdata two cycles after est_raddr, so the
  // address select must pass est_raddr on every cycle the estimator reads.
  always_ff @(posedge clk)
    if (!unit_rst && est_re)
      assert (est_gnt)
        else $error("tracker: H store read by the estimator without the grant, est_rdata is then the word of the unit's own address (used %0d)",
                    est_raddr);
`endif

  trk_store #(.WIDTH(108), .LOW_BITS(10)) h_store (
    .clk, .we(est_gnt ? est_we : h_we), .waddr(est_gnt ? est_addr : h_waddr), .wdata(est_gnt ? est_wdata : h_wdata),
    .raddr(h_raddr), .rdata(h_word)
  );

  trk_store #(.WIDTH(108), .LOW_BITS(10)) w_store (
    .clk, .we(w_we), .waddr(w_waddr), .wdata(w_wdata), .raddr(w_read_used), .rdata(w_word)
  );

  // NOISE STORE
  // Addressed by used index, so the pilot words are unused. Its word is
  // checked as X0 moves to X1, and the W word read for the noise field as
  // it lands on phase 1 of X1.
  if (NOISE) begin : g_noise_store
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] state_word;
    /* verilator lint_on UNUSEDSIGNAL */

    trk_store #(.WIDTH(36), .LOW_BITS(10)) noise_store (
      .clk, .we(noise_we), .waddr(noise_waddr), .wdata(36'(noise_wdata)), .raddr(noise_read_used), .rdata(state_word)
    );

    assign noise_word = state_word[25:0];

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!unit_rst) begin
        if (datapath.adv && datapath.meta[0].valid && datapath.meta[0].mode == MODE_MAIN && datapath.meta[0].data)
          assert (!noise_store.rdata_undefined)
            else $error("tracker: noise store word of used %0d read and written on one cycle, the read returns an undefined word in hardware",
                        datapath.meta[0].used);
        if (datapath.store_phase == 2'd1 && datapath.meta[1].valid && datapath.meta[1].mode == MODE_MAIN)
          assert (!w_store.rdata_undefined)
            else $error("tracker: W store word of used %0d read for the noise field and written on one cycle, the read returns an undefined word in hardware",
                        datapath.meta[1].used);
      end
`endif
  end else begin : g_noise_store
    assign noise_word = '0;
  end

  // The datapath takes each word on a known phase, so the store words feed
  // its registers directly.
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
  logic        overrun_flag, overrun_clear, over_q;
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
      over_q        <= 1'b0;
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
        overrun_flag <= 1'b1;
      end else if (overrun_clear) begin
        overrun_flag <= 1'b0;
      end
      over_q <= over;
    end

  // The count follows the flag a cycle later, so its sixteen enables are
  // driven by one register instead of the slot decode.
  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) overrun_count <= '0;
    else if (over_q) overrun_count <= overrun_count + 16'd1;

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
  /* verilator lint_off UNUSEDSIGNAL */
  logic        noise_valid;                  // unused without the noise field
  logic [47:0] noise_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fit_clear, busy;
  logic signed [47:0] sum_re, sum_im, slope_re, slope_im;

  // The pass control keeps its own slot ring, so its adv is not the
  // datapath's high-fanout one.
  logic [3:0] ring;

  always_ff @(posedge clk or posedge unit_rst)
    if (unit_rst) ring <= 4'b0001;
    else          ring <= {ring[2:0], ring[3]};

  assign adv = ring[3];

  trk_datapath #(.MU_SHIFT(MU_SHIFT), .NOISE(NOISE)) datapath (
    .clk, .rst(unit_rst), .phase,
    .issue_valid, .issue_mode, .issue_used, .issue_code, .issue_odd, .issue_theta, .modulation,
    .read_used, .h_read_used, .w_read_used, .noise_read_used, .y0_word, .y1_word, .h_word, .w_word, .noise_word,
    .h_we, .h_waddr, .h_wdata, .w_we, .w_waddr, .w_wdata, .noise_we, .noise_waddr, .noise_wdata,
    .out_valid, .out_last, .out_data, .out_clip, .w_clamp(w_clamp_pulse), .noise_valid, .noise_data,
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
  logic       room, issue_main;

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
      MAIN_ISSUE: issue_valid = issue_main;
      INV_ISSUE: begin
        issue_valid = 1'b1;
        issue_mode  = MODE_INV;
        issue_used  = {position[9:0], 1'b0};
      end
      default: ;
    endcase
  end

  // QUAD ISSUE AND FIFO PUSH
  // With the noise field the first data bin of a quad is issued only when
  // the FIFO has room for the noise word and all four bin words, and the
  // rest of the quad follows in consecutive slots, because the noise word
  // must be complete before the first bin word reaches the FIFO. The push
  // uses the control's own slot ring, not the datapath's adv.
  if (NOISE) begin : g_push
    logic [1:0] quad_count;                 // data bins of the open quad issued
    logic       quad_start;

    assign quad_start = position[2:0] != 3'd4 && quad_count == '0;
    assign issue_main = !quad_start || reserved <= 5'(FIFO_DEPTH - 5);

    always_ff @(posedge clk or posedge unit_rst)
      if (unit_rst) quad_count <= '0;
      else if (pass == HEADER) quad_count <= '0;
      else if (adv && pass == MAIN_ISSUE && issue_main && position[2:0] != 3'd4) quad_count <= quad_count + 2'd1;

    // a noise word is pushed on phase 1, never with a header or bin word
    assign fifo_push = (adv && (pass == HEADER ? room : out_valid)) || noise_valid;
    assign fifo_in   = pass == HEADER ? {2'b10, 16'd0, header_status}
                       : noise_valid ? {2'b00, noise_data} : {1'b0, out_last, out_data};

    always_ff @(posedge clk or posedge unit_rst)
      if (unit_rst) reserved <= '0;
      else reserved <= reserved
                       + (adv && pass == HEADER && room ? 5'd1 : 5'd0)
                       + (adv && pass == MAIN_ISSUE && quad_start && issue_main ? 5'd5 : 5'd0)
                       - 5'(fifo_pop);
  end else begin : g_push
    assign issue_main = room;
    assign fifo_push  = adv && (pass == HEADER ? room : out_valid);
    assign fifo_in    = pass == HEADER ? {2'b10, 16'd0, header_status} : {1'b0, out_last, out_data};

    always_ff @(posedge clk or posedge unit_rst)
      if (unit_rst) reserved <= '0;
      else reserved <= reserved
                       + 5'(adv && ((pass == HEADER && room)
                                    || (pass == MAIN_ISSUE && room && position[2:0] != 3'd4)))
                       - 5'(fifo_pop);
  end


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
          if (adv && issue_main) begin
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
            if (position == 11'd767) pass <= INV_DRAIN;
          end

        INV_DRAIN:
          if (adv && !busy) begin
            clamp_flag <= clamp_acc;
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
  // STORE WORDS IN USE
  // Each store word is checked on the cycle a bin takes it: the symbol words
  // as X0 moves to X1, H for X0, X8, X12 and X27 on their phases, W for X3,
  // and the estimator's word two cycles after est_re. The noise store's
  // checks sit with that store.
  logic [1:0] est_read_delay;

  always_ff @(posedge clk)
    est_read_delay <= {est_read_delay[0], est_re};

  always_ff @(posedge clk)
    if (!unit_rst) begin
      if (datapath.adv && datapath.meta[0].valid && datapath.meta[0].mode != MODE_INV)
        assert (!sym0_store.rdata_undefined && !sym1_store.rdata_undefined)
          else $error("tracker: symbol store word of used %0d read and written on one cycle, the read returns an undefined word in hardware",
                      datapath.meta[0].used);
      if ((datapath.pilot_phase == 2'd0 && datapath.meta[1].valid) || (datapath.adv && datapath.meta[8].valid)
          || (datapath.update_phase == 2'd1 && datapath.meta[13].valid)
          || (datapath.inverse_phase == 2'd2 && datapath.meta[27].valid))
        assert (!h_store.rdata_undefined)
          else $error("tracker: H store word read and written on one cycle and taken by a bin, the read returns an undefined word in hardware");
      if (datapath.adv && datapath.meta[3].valid)
        assert (!w_store.rdata_undefined)
          else $error("tracker: W store word of used %0d read and written on one cycle, the read returns an undefined word in hardware",
                      datapath.meta[3].used);
      if (est_read_delay[1])
        assert (!h_store.rdata_undefined)
          else $error("tracker: H store word read by the estimator and written on one cycle, the read returns an undefined word in hardware");
    end

  // R10: the estimator never writes H while a data symbol reads it
  always_ff @(posedge clk)
    if (!unit_rst && est_we)
      assert (!h_busy)
        else $error("tracker: H written by the estimator while a data symbol reads it (used %0d)", est_addr);
`endif

endmodule

// Store of one write and one read port, read two cycles after the address.
/* verilator lint_off DECLFILENAME */
module trk_store #(
  parameter int WIDTH    = 36,               // a multiple of 36
  parameter int LOW_BITS = 10                // 10 or 11
) (
  input  logic                clk,
  input  logic                we,
  input  logic [LOW_BITS:0]   waddr,
  input  logic [WIDTH-1:0]    wdata,
  input  logic [LOW_BITS:0]   raddr,
  output logic [WIDTH-1:0]    rdata
);
  /* verilator lint_on DECLFILENAME */

  localparam int HIGH_BITS = LOW_BITS - 1;

  // Words from 2^LOW_BITS up sit in the high part, which holds half as many.
  // A write above its last word is dropped, and a read there returns an
  // alias, which no user of the stores reads.
  logic             low_we, high_we, high_1, high_2;
  logic [WIDTH-1:0] low_q, high_q;

  assign low_we  = we && !waddr[LOW_BITS];
  assign high_we = we && waddr[LOW_BITS] && !waddr[HIGH_BITS];

  always_ff @(posedge clk) begin
    high_1 <= raddr[LOW_BITS];
    high_2 <= high_1;
  end

  assign rdata = high_2 ? high_q : low_q;

`ifdef SYNTHESIS
  // BLOCK RAMS
  // One block RAM per slice of the word, so the port widths follow the
  // depths: 1,024 x 18 and 512 x 36, or 2,048 x 9 and 1,024 x 18.
  localparam int LOW_WIDTH  = LOW_BITS == 10 ? 18 : 9;
  localparam int HIGH_WIDTH = 2 * LOW_WIDTH;

  for (genvar s = 0; s < WIDTH / LOW_WIDTH; s++) begin : g_low
    trk_bram #(.WIDTH(LOW_WIDTH)) bram (
      .clk, .we(low_we), .waddr(waddr[LOW_BITS-1:0]), .wdata(wdata[LOW_WIDTH * s +: LOW_WIDTH]),
      .raddr(raddr[LOW_BITS-1:0]), .rdata(low_q[LOW_WIDTH * s +: LOW_WIDTH])
    );
  end

  for (genvar s = 0; s < WIDTH / HIGH_WIDTH; s++) begin : g_high
    trk_bram #(.WIDTH(HIGH_WIDTH)) bram (
      .clk, .we(high_we), .waddr(waddr[HIGH_BITS-1:0]), .wdata(wdata[HIGH_WIDTH * s +: HIGH_WIDTH]),
      .raddr(raddr[HIGH_BITS-1:0]), .rdata(high_q[HIGH_WIDTH * s +: HIGH_WIDTH])
    );
  end
`else
  // BEHAVIOURAL MODEL
  (* no_rw_check *) logic [WIDTH-1:0] low [2 ** LOW_BITS];
  (* no_rw_check *) logic [WIDTH-1:0] high [2 ** HIGH_BITS];
  logic [WIDTH-1:0] low_word, high_word;

  always_ff @(posedge clk) begin
    if (low_we) low[waddr[LOW_BITS-1:0]] <= wdata;
    if (high_we) high[waddr[HIGH_BITS-1:0]] <= wdata;
    low_word  <= low[raddr[LOW_BITS-1:0]];
    high_word <= high[raddr[HIGH_BITS-1:0]];
    low_q     <= low_word;
    high_q    <= high_word;
  end

  // A read that meets a write of its own word is flagged until its data
  // leaves, because the address sits on idle words and meets writes there.
  // The tracking unit checks the flag wherever a bin takes the word.
  logic clash_1, rdata_undefined;

  always_ff @(posedge clk) begin
    clash_1         <= raddr[LOW_BITS] ? high_we && waddr[HIGH_BITS-1:0] == raddr[HIGH_BITS-1:0]
                                       : low_we && waddr[LOW_BITS-1:0] == raddr[LOW_BITS-1:0];
    rdata_undefined <= clash_1;
  end
`endif

endmodule

`ifdef SYNTHESIS
// Block RAM with its read word in the output register, port A writing and port B reading.
module trk_bram #(
  parameter  int WIDTH = 18,                 // 9, 18 or 36
  localparam int LOW   = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : 3
) (
  input  logic             clk,
  input  logic             we,
  input  logic [13-LOW:0]  waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [13-LOW:0]  raddr,
  output logic [WIDTH-1:0] rdata
);

  // The address bits below the word address are the byte enables of a
  // write at 18 and 36 bits and unused at 9. A 36-bit read leaves half its
  // word on the DOA pins, so both ports select the output register to keep
  // that half registered whichever port's setting the device applies.
  logic [13:0] port_a, port_b;
  logic [35:0] data_in, data_out;

  assign port_a  = {waddr, (LOW)'(WIDTH == 36 ? {4{we}} : WIDTH == 18 ? {2{we}} : 3'b000)};
  assign port_b  = {raddr, (LOW)'(0)};
  assign data_in = 36'(wdata);
  assign rdata   = WIDTH == 36 ? data_out[WIDTH-1:0] : data_out[18 +: WIDTH];

  DP16KD #(
    .DATA_WIDTH_A        (WIDTH),
    .DATA_WIDTH_B        (WIDTH),
    .REGMODE_A           (WIDTH == 36 ? "OUTREG" : "NOREG"),
    .REGMODE_B           ("OUTREG"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .GSR                 ("DISABLED")
  ) ram (
    .DIA0 (data_in[0]),  .DIA1 (data_in[1]),  .DIA2 (data_in[2]),  .DIA3 (data_in[3]),  .DIA4 (data_in[4]),
    .DIA5 (data_in[5]),  .DIA6 (data_in[6]),  .DIA7 (data_in[7]),  .DIA8 (data_in[8]),  .DIA9 (data_in[9]),
    .DIA10(data_in[10]), .DIA11(data_in[11]), .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]),
    .DIA15(data_in[15]), .DIA16(data_in[16]), .DIA17(data_in[17]),
    .DIB0 (data_in[18]), .DIB1 (data_in[19]), .DIB2 (data_in[20]), .DIB3 (data_in[21]), .DIB4 (data_in[22]),
    .DIB5 (data_in[23]), .DIB6 (data_in[24]), .DIB7 (data_in[25]), .DIB8 (data_in[26]), .DIB9 (data_in[27]),
    .DIB10(data_in[28]), .DIB11(data_in[29]), .DIB12(data_in[30]), .DIB13(data_in[31]), .DIB14(data_in[32]),
    .DIB15(data_in[33]), .DIB16(data_in[34]), .DIB17(data_in[35]),
    .ADA0 (port_a[0]),  .ADA1 (port_a[1]),  .ADA2 (port_a[2]),  .ADA3 (port_a[3]),  .ADA4 (port_a[4]),
    .ADA5 (port_a[5]),  .ADA6 (port_a[6]),  .ADA7 (port_a[7]),  .ADA8 (port_a[8]),  .ADA9 (port_a[9]),
    .ADA10(port_a[10]), .ADA11(port_a[11]), .ADA12(port_a[12]), .ADA13(port_a[13]),
    .ADB0 (port_b[0]),  .ADB1 (port_b[1]),  .ADB2 (port_b[2]),  .ADB3 (port_b[3]),  .ADB4 (port_b[4]),
    .ADB5 (port_b[5]),  .ADB6 (port_b[6]),  .ADB7 (port_b[7]),  .ADB8 (port_b[8]),  .ADB9 (port_b[9]),
    .ADB10(port_b[10]), .ADB11(port_b[11]), .ADB12(port_b[12]), .ADB13(port_b[13]),
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(we), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .RSTA(1'b0),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0), .RSTB(1'b0),
    .DOA0 (data_out[0]),  .DOA1 (data_out[1]),  .DOA2 (data_out[2]),  .DOA3 (data_out[3]),  .DOA4 (data_out[4]),
    .DOA5 (data_out[5]),  .DOA6 (data_out[6]),  .DOA7 (data_out[7]),  .DOA8 (data_out[8]),  .DOA9 (data_out[9]),
    .DOA10(data_out[10]), .DOA11(data_out[11]), .DOA12(data_out[12]), .DOA13(data_out[13]), .DOA14(data_out[14]),
    .DOA15(data_out[15]), .DOA16(data_out[16]), .DOA17(data_out[17]),
    .DOB0 (data_out[18]), .DOB1 (data_out[19]), .DOB2 (data_out[20]), .DOB3 (data_out[21]), .DOB4 (data_out[22]),
    .DOB5 (data_out[23]), .DOB6 (data_out[24]), .DOB7 (data_out[25]), .DOB8 (data_out[26]), .DOB9 (data_out[27]),
    .DOB10(data_out[28]), .DOB11(data_out[29]), .DOB12(data_out[30]), .DOB13(data_out[31]), .DOB14(data_out[32]),
    .DOB15(data_out[33]), .DOB16(data_out[34]), .DOB17(data_out[35])
  );

endmodule
// Black box of the device cell for read_slang, which synth_ecp5 replaces with its own.
(* blackbox *)
module DP16KD #(
  parameter integer DATA_WIDTH_A        = 18,
  parameter integer DATA_WIDTH_B        = 18,
  parameter         REGMODE_A           = "NOREG",
  parameter         REGMODE_B           = "NOREG",
  parameter         RESETMODE           = "SYNC",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         CSDECODE_A          = "0b000",
  parameter         CSDECODE_B          = "0b000",
  parameter         WRITEMODE_A         = "NORMAL",
  parameter         WRITEMODE_B         = "NORMAL",
  parameter         GSR                 = "ENABLED"
) (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
endmodule
`endif
