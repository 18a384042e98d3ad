// Top level of the three-sector hub receiver.
module darter_top
  import darter_pkg::*;
#(
  parameter int GRADE = 8,             // speed grade, selects the proc_clk PLL
  parameter bit NOISE = 1'b0           // noise-variance field in the tracking units and format 1 cells
) (
  input  logic       ref_clk,          // 44.8 MHz board reference
  input  logic       reset_n,

  // host port
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output logic       host_irq_n,

  // converter configuration bus
  output logic       cfg_sclk,
  inout  wire        cfg_sdio,
  output logic [2:0] cfg_cs_n,

  // converters, true legs of the LVDS pairs
  input  logic       adc0_dco,
  input  logic       adc0_fco,
  input  logic [3:0] adc0_d,
  input  logic       adc1_dco,
  input  logic       adc1_fco,
  input  logic [3:0] adc1_d,
  input  logic       adc2_dco,
  input  logic       adc2_fco,
  input  logic [3:0] adc2_d,

  // output link, true legs of the LVDS pairs
  output logic       link_clk,
  output logic [4:0] link_d
);

  // CLOCKS AND RESETS
  logic proc_clk, proc_lock, proc_rst;
  logic link_bit_clk, link_bit90_clk, link_gear_clk, link_lock, link_rst, link_eclk_stop, link_div_rst;
  logic por_rst, ctrl_rst;
  logic [NSECTOR-1:0] sector_rst;
  logic [NSECTOR-1:0] word_clk, gear_clk, word_rst, gear_rst, word_monitor_rst;
  logic [NSECTOR-1:0] conv_eclk_stop, conv_div_rst, conv_dll_freeze;
  logic [NSECTOR-1:0] soft_reset;
  logic [6:0]         reset_request;
  logic proc_locked, link_locked, proc_in_reset, link_in_reset;
  logic [NSECTOR-1:0] sector_in_reset, converter_in_reset, clock_good, clock_lost, clock_restored;

  clocks #(.GRADE(GRADE)) clock_network (
    .ref_clk, .pll_rst(por_rst),
    .proc_clk, .proc_lock,
    .link_bit_clk, .link_bit90_clk, .link_gear_clk, .link_lock, .link_eclk_stop, .link_div_rst
  );

  reset_ctrl reset_control (
    .clk(ref_clk), .reset_n,
    .por_rst, .ctrl_rst,
    .reset_request, .soft_reset,
    .proc_clk, .proc_lock, .proc_rst, .sector_rst,
    .link_gear_clk, .link_lock, .link_rst, .link_eclk_stop, .link_div_rst,
    .word_clk, .gear_clk, .word_rst, .gear_rst, .word_monitor_rst,
    .conv_eclk_stop, .conv_div_rst, .conv_dll_freeze,
    .proc_locked, .link_locked, .proc_in_reset, .link_in_reset,
    .sector_in_reset, .converter_in_reset, .clock_good, .clock_lost, .clock_restored
  );

  // PROC RESET COPIES
  // Every proc unit below takes its own copy of proc_rst and of the sector
  // resets it uses, one synchronizer stage after them. Each copy drives a
  // single unit, so it is placed with that unit instead of the reset
  // controller reaching across the device. keep stops Yosys merging the
  // copies back into one flip-flop. The sector copies are set by proc_rst,
  // so that a sector held in reset stays held while its synchronizer refills
  // after a proc reset.
  logic                     link_proc_rst;
  logic [NSECTOR-1:0]       link_sector_rst;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      link_proc_rst   <= 1'b1;
      link_sector_rst <= '1;
    end else begin
      link_proc_rst   <= 1'b0;
      link_sector_rst <= sector_rst;
    end

  // HOST PORT
  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;
  logic       cfg_sdio_out, cfg_sdio_oe;
  logic       host_irq;

  logic [NSECTOR-1:0]       sector_enable;
  logic [NSECTOR-1:0][1:0]  sector_modulation;
  logic [NSECTOR-1:0][5:0]  sector_symbols;
  logic                     link_enable;
  logic [NSECTOR-1:0][31:0] sector_status;
  logic [31:0]              link_status;
  logic [NSECTOR-1:0][15:0] sample_drops;
  logic [NSECTOR-1:0]       train_req, capture_aligned;
  logic [NSECTOR-1:0][7:0]  capture_realign_gray;
  logic [NSECTOR-1:0][11:0] capture_offsets;

  logic [NSECTOR-1:0][31:0]           cells_sent;
  logic [NSECTOR-1:0][NANT-1:0][15:0] transform_drops, transform_overflows;
  logic [NSECTOR-1:0][15:0]           store_overruns;
  logic [15:0]                        link_cuts;

  assign qspi_io    = qspi_io_oe ? qspi_io_out : 4'bz;
  assign cfg_sdio   = cfg_sdio_oe ? cfg_sdio_out : 1'bz;
  assign host_irq_n = !host_irq;

  host_top host (
    .clk(ref_clk), .rst(ctrl_rst), .por_rst,
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe, .host_irq,
    .cfg_sclk, .cfg_cs_n, .cfg_sdio_out, .cfg_sdio_oe, .cfg_sdio_in(cfg_sdio),
    .proc_clk, .proc_rst, .sector_enable, .sector_modulation, .sector_symbols, .link_enable,
    .sector_status, .link_status,
    .word_clk, .word_rst, .sample_drops,
    .cells_sent, .transform_drops, .transform_overflows, .store_overruns,
    .link_gear_clk, .link_rst, .link_cuts,
    .soft_reset, .reset_request, .proc_lock(proc_locked), .link_lock(link_locked),
    .proc_in_reset, .link_in_reset, .sector_in_reset, .converter_in_reset,
    .clock_good, .clock_lost, .clock_restored,
    .gear_clk, .gear_rst, .train_req, .capture_aligned, .capture_realign_gray, .capture_offsets
  );

  // CONVERTER PINS
  logic [NSECTOR-1:0]      adc_dco, adc_fco;
  logic [NSECTOR-1:0][3:0] adc_lanes;

  assign adc_dco   = {adc2_dco, adc1_dco, adc0_dco};
  assign adc_fco   = {adc2_fco, adc1_fco, adc0_fco};
  assign adc_lanes = {adc2_d, adc1_d, adc0_d};

  // SECTOR FRONT ENDS
  logic [NSECTOR-1:0]        ts_valid, ts_first;
  logic [NSECTOR-1:0][12:0]  ts_i0, ts_q0, ts_i1, ts_q1;
  sym_tag_t [NSECTOR-1:0]    ts_tag;
  logic [NSECTOR-1:0]        timing_locked, timing_synced;

  logic [NSECTOR-1:0]        sync_valid;
  logic [NSECTOR-1:0][7:0]   sync_seq;
  logic [NSECTOR-1:0][5:0]   sync_n;
  logic [NSECTOR-1:0]        relock;
  logic [NSECTOR-1:0][7:0]   relock_seq;

  for (genvar k = 0; k < NSECTOR; k++) begin : g_front
    logic                     capture_valid;
    logic signed [11:0]       capture_sample0, capture_sample1;
    logic                     ddc_valid0, ddc_valid1;
    logic signed [11:0]       ddc_i0, ddc_q0, ddc_i1, ddc_q1;
    logic                     fifo_ready;
    logic                     fifo_valid, timing_ready;
    logic [47:0]              fifo_data;
    logic                     timing_rst, timing_sector_rst;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        timing_rst        <= 1'b1;
        timing_sector_rst <= 1'b1;
      end else begin
        timing_rst        <= 1'b0;
        timing_sector_rst <= sector_rst[k];
      end

    // Converter 1 takes its bit clock through the left edge clock bridge, so
    // the packer gives it bank 6 ECLK1 and CLKDIV1 next to converter 0.
    capture #(.EDGE_BRIDGE(k == 1)) capture_unit (
      .dco(adc_dco[k]), .fco(adc_fco[k]), .lane(adc_lanes[k]),
      .eclk_stop(conv_eclk_stop[k]), .div_rst(conv_div_rst[k]),
      .gear_clk(gear_clk[k]), .word_clk(word_clk[k]),
      .gear_rst(gear_rst[k]), .word_rst(word_rst[k]), .toggle_rst(word_monitor_rst[k]),
      .aligned(capture_aligned[k]), .train_req(train_req[k]), .realign_count_gray(capture_realign_gray[k]),
      .lane_offsets(capture_offsets[k]),
      .cap_valid(capture_valid), .cap_ch0(capture_sample0), .cap_ch1(capture_sample1)
    );

    ddc mixer0 (
      .clk(word_clk[k]), .rst(word_rst[k]),
      .in_valid(capture_valid), .in_sample(capture_sample0),
      .out_valid(ddc_valid0), .out_i(ddc_i0), .out_q(ddc_q0)
    );

    ddc mixer1 (
      .clk(word_clk[k]), .rst(word_rst[k]),
      .in_valid(capture_valid), .in_sample(capture_sample1),
      .out_valid(ddc_valid1), .out_i(ddc_i1), .out_q(ddc_q1)
    );

    // Both decimators run in step from one valid, so antenna 1's valid is
    // the same cycle as antenna 0's. The FIFO is held clear while the sector
    // is held, so that no pair from before or during the hold reaches the
    // timing unit after it.
    cdc_fifo #(.WIDTH(48), .DEPTH_LOG2(6)) sample_fifo (
      .wr_clk(word_clk[k]), .wr_rst(word_rst[k]),
      .wr_valid(ddc_valid0), .wr_ready(fifo_ready), .wr_data({ddc_i0, ddc_q0, ddc_i1, ddc_q1}),
      .rd_clk(proc_clk), .rd_rst(timing_sector_rst),
      .rd_valid(fifo_valid), .rd_ready(timing_ready), .rd_data(fifo_data)
    );

    logic [15:0] drop_count;

    always_ff @(posedge word_clk[k] or posedge word_rst[k])
      if (word_rst[k])                    drop_count <= '0;
      else if (ddc_valid0 && !fifo_ready) drop_count <= drop_count + 1'b1;

    assign sample_drops[k] = drop_count;

    timing #(.SECTOR(2'(k))) timing_unit (
      .clk(proc_clk), .rst(timing_rst), .soft_rst(timing_sector_rst),
      .rd_valid(fifo_valid), .rd_ready(timing_ready), .rd_data(fifo_data),
      .sync_valid(sync_valid[k]), .sync_seq(sync_seq[k]), .sync_n(sync_n[k]),
      .ts_valid(ts_valid[k]), .ts_first(ts_first[k]),
      .ts_i0(ts_i0[k]), .ts_q0(ts_q0[k]), .ts_i1(ts_i1[k]), .ts_q1(ts_q1[k]), .ts_tag(ts_tag[k]),
      .relock(relock[k]), .relock_seq(relock_seq[k]),
      .locked(timing_locked[k]), .synced(timing_synced[k])
    );
  end

  // TRANSFORM ENGINES
  // Engine 0 serves A0 A1 B0 and engine 1 serves B1 C0 C1.
  logic [NENGINE-1:0][NSTREAM-1:0]       engine_ts_valid, engine_ts_first, engine_sector_request;
  logic [NENGINE-1:0][NSTREAM-1:0][12:0] engine_ts_i, engine_ts_q;
  sym_tag_t [NENGINE-1:0][NSTREAM-1:0]   engine_ts_tag;

  logic [NENGINE-1:0]                    bin_valid, bin_first, bin_last;
  logic [NENGINE-1:0][10:0]              bin_index;
  logic [NENGINE-1:0][17:0]              bin_i, bin_q;
  sym_tag_t [NENGINE-1:0]                bin_tag;
  logic [NENGINE-1:0][1:0]               bin_stream;
  logic [NENGINE-1:0][NSTREAM-1:0][15:0] engine_overflows, engine_drops;

  for (genvar k = 0; k < NSECTOR; k++) begin : g_stream_sector
    for (genvar a = 0; a < NANT; a++) begin : g_stream_antenna
      localparam int E = engine_of(k, a);
      localparam int S = stream_of(k, a);

      assign engine_ts_valid[E][S]       = ts_valid[k];
      assign engine_ts_first[E][S]       = ts_first[k];
      assign engine_ts_i[E][S]           = a == 0 ? ts_i0[k] : ts_i1[k];
      assign engine_ts_q[E][S]           = a == 0 ? ts_q0[k] : ts_q1[k];
      assign engine_ts_tag[E][S]         = ts_tag[k];
      assign engine_sector_request[E][S] = sector_rst[k];
    end
  end

  for (genvar e = 0; e < NENGINE; e++) begin : g_engine
    logic               engine_rst;
    logic [NSTREAM-1:0] engine_sector_rst;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        engine_rst        <= 1'b1;
        engine_sector_rst <= '1;
      end else begin
        engine_rst        <= 1'b0;
        engine_sector_rst <= engine_sector_request[e];
      end

    fft_engine engine (
      .clk(proc_clk), .rst(engine_rst),
      .ts_valid(engine_ts_valid[e]), .ts_first(engine_ts_first[e]),
      .ts_i(engine_ts_i[e]), .ts_q(engine_ts_q[e]), .ts_tag(engine_ts_tag[e]),
      .sector_rst(engine_sector_rst),
      .bin_valid(bin_valid[e]), .bin_first(bin_first[e]), .bin_last(bin_last[e]),
      .bin_index(bin_index[e]), .bin_i(bin_i[e]), .bin_q(bin_q[e]), .bin_tag(bin_tag[e]),
      .bin_stream(bin_stream[e]),
      .overflow_count(engine_overflows[e]), .drop_count(engine_drops[e]), .high_water(), .frame_error()
    );
  end

  // ESTIMATION AND TRACKING
  logic [NSECTOR-1:0]       eq_valid, eq_ready, eq_first, eq_last;
  logic [NSECTOR-1:0][31:0] eq_header;
  logic [NSECTOR-1:0][47:0] eq_data;

  for (genvar k = 0; k < NSECTOR; k++) begin : g_sector
    localparam int E0 = engine_of(k, 0);
    localparam int S0 = stream_of(k, 0);
    localparam int E1 = engine_of(k, 1);
    localparam int S1 = stream_of(k, 1);

    logic               cls_valid, cls_data;
    logic [7:0]         cls_seq;
    sym_header_t        cls_header;
    logic               est_req, est_gnt, est_we, est_re, est_done;
    logic [10:0]        est_addr, est_raddr;
    logic [107:0]       est_wdata, est_rdata;
    logic               estimator_rst, estimator_sector_rst, tracker_rst, tracker_sector_rst;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        estimator_rst        <= 1'b1;
        estimator_sector_rst <= 1'b1;
      end else begin
        estimator_rst        <= 1'b0;
        estimator_sector_rst <= sector_rst[k];
      end

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        tracker_rst        <= 1'b1;
        tracker_sector_rst <= 1'b1;
      end else begin
        tracker_rst        <= 1'b0;
        tracker_sector_rst <= sector_rst[k];
      end

    // BIN COPIES
    // Each unit takes its own register of both antennas' bins, so that the
    // route from the engine ends in a flip-flop placed with the unit, and
    // decodes the stream from that copy. The units then share no logic on
    // the bins. keep stops Yosys merging the two copies back into one. Of
    // the tag only the sequence number is copied, because no unit reads the
    // sector field.
    logic [NANT-1:0]       estimator_bin_valid, estimator_bin_first, estimator_bin_last;
    logic [NANT-1:0][1:0]  estimator_bin_stream;
    logic [NANT-1:0][10:0] estimator_bin_index;
    logic [NANT-1:0][17:0] estimator_bin_i, estimator_bin_q;
    logic [NANT-1:0][7:0]  estimator_bin_seq;
    logic [NANT-1:0]       tracker_bin_valid, tracker_bin_first, tracker_bin_last;
    logic [NANT-1:0][1:0]  tracker_bin_stream;
    logic [NANT-1:0][10:0] tracker_bin_index;
    logic [NANT-1:0][17:0] tracker_bin_i, tracker_bin_q;
    logic [NANT-1:0][7:0]  tracker_bin_seq;

    (* keep *) always_ff @(posedge proc_clk or posedge estimator_rst)
      if (estimator_rst) begin
        estimator_bin_valid <= '0;
        estimator_bin_first <= '0;
        estimator_bin_last  <= '0;
      end else begin
        estimator_bin_valid <= {bin_valid[E1], bin_valid[E0]};
        estimator_bin_first <= {bin_first[E1], bin_first[E0]};
        estimator_bin_last  <= {bin_last[E1], bin_last[E0]};
      end

    (* keep *) always_ff @(posedge proc_clk) begin
      estimator_bin_stream <= {bin_stream[E1], bin_stream[E0]};
      estimator_bin_index  <= {bin_index[E1], bin_index[E0]};
      estimator_bin_i      <= {bin_i[E1], bin_i[E0]};
      estimator_bin_q      <= {bin_q[E1], bin_q[E0]};
      estimator_bin_seq    <= {bin_tag[E1].seq, bin_tag[E0].seq};
    end

    (* keep *) always_ff @(posedge proc_clk or posedge tracker_rst)
      if (tracker_rst) begin
        tracker_bin_valid <= '0;
        tracker_bin_first <= '0;
        tracker_bin_last  <= '0;
      end else begin
        tracker_bin_valid <= {bin_valid[E1], bin_valid[E0]};
        tracker_bin_first <= {bin_first[E1], bin_first[E0]};
        tracker_bin_last  <= {bin_last[E1], bin_last[E0]};
      end

    (* keep *) always_ff @(posedge proc_clk) begin
      tracker_bin_stream <= {bin_stream[E1], bin_stream[E0]};
      tracker_bin_index  <= {bin_index[E1], bin_index[E0]};
      tracker_bin_i      <= {bin_i[E1], bin_i[E0]};
      tracker_bin_q      <= {bin_q[E1], bin_q[E0]};
      tracker_bin_seq    <= {bin_tag[E1].seq, bin_tag[E0].seq};
    end

    estimator #(.SECTOR(2'(k))) estimator_unit (
      .clk(proc_clk), .rst(estimator_rst), .soft_rst(estimator_sector_rst),
      .cfg_n(sector_symbols[k]), .cfg_mod(sector_modulation[k]),
      .bin0_valid(estimator_bin_valid[0] && estimator_bin_stream[0] == 2'(S0)),
      .bin0_first(estimator_bin_first[0]), .bin0_last(estimator_bin_last[0]), .bin0_index(estimator_bin_index[0]),
      .bin0_i(estimator_bin_i[0]), .bin0_q(estimator_bin_q[0]), .bin0_tag('{sector: 2'(k), seq: estimator_bin_seq[0]}),
      .bin1_valid(estimator_bin_valid[1] && estimator_bin_stream[1] == 2'(S1)),
      .bin1_first(estimator_bin_first[1]), .bin1_last(estimator_bin_last[1]), .bin1_index(estimator_bin_index[1]),
      .bin1_i(estimator_bin_i[1]), .bin1_q(estimator_bin_q[1]), .bin1_tag('{sector: 2'(k), seq: estimator_bin_seq[1]}),
      .relock(relock[k]), .relock_seq(relock_seq[k]),
      .sync_valid(sync_valid[k]), .sync_seq(sync_seq[k]), .sync_n(sync_n[k]),
      .cls_valid, .cls_seq, .cls_data, .cls_header,
      .est_req, .est_gnt, .est_addr, .est_we, .est_wdata, .est_re, .est_raddr, .est_rdata, .est_done
    );

    tracker #(.NOISE(NOISE)) tracker_unit (
      .clk(proc_clk), .rst(tracker_rst), .sector_rst(tracker_sector_rst),
      .bin0_valid(tracker_bin_valid[0] && tracker_bin_stream[0] == 2'(S0)),
      .bin0_first(tracker_bin_first[0]), .bin0_last(tracker_bin_last[0]), .bin0_index(tracker_bin_index[0]),
      .bin0_i(tracker_bin_i[0]), .bin0_q(tracker_bin_q[0]), .bin0_tag('{sector: 2'(k), seq: tracker_bin_seq[0]}),
      .bin1_valid(tracker_bin_valid[1] && tracker_bin_stream[1] == 2'(S1)),
      .bin1_first(tracker_bin_first[1]), .bin1_last(tracker_bin_last[1]), .bin1_index(tracker_bin_index[1]),
      .bin1_i(tracker_bin_i[1]), .bin1_q(tracker_bin_q[1]), .bin1_tag('{sector: 2'(k), seq: tracker_bin_seq[1]}),
      .cls_valid, .cls_seq, .cls_data, .cls_header,
      .est_req, .est_gnt, .est_addr, .est_we, .est_wdata,
      .est_re, .est_raddr, .est_rdata, .est_done,
      .eq_valid(eq_valid[k]), .eq_ready(eq_ready[k]), .eq_first(eq_first[k]), .eq_last(eq_last[k]),
      .eq_header(eq_header[k]), .eq_data(eq_data[k]),
      .overrun_count(store_overruns[k])
    );
  end

  // OUTPUT LINK
  logic [NSECTOR-1:0][15:0] link_sector_drops;
  logic [15:0]              link_format_drops, link_side_drops;

  link #(.NOISE(NOISE)) link_unit (
    .clk_proc(proc_clk), .rst_proc(link_proc_rst), .sector_rst(link_sector_rst), .link_enable,
    .eq_valid, .eq_ready, .eq_first, .eq_last, .eq_header, .eq_data,
    .cnt_sent(cells_sent), .cnt_drop_sector(link_sector_drops), .cnt_drop_format(link_format_drops),
    .cnt_drop_link(link_side_drops),
    .clk_gear(link_gear_clk), .rst_gear(link_rst), .clk_edge(link_bit_clk), .cnt_cut(link_cuts),
    .link_lane(link_d)
  );

  // The forwarded clock runs on its own edge clock, a quarter bit after the
  // data. Its name must sort ahead of the link's lane cells, so that the
  // packer gives it bank 2 ECLK0 and the lanes ECLK1 (see the clock plan).
  ODDRX2F forward_clock (
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .SCLK(link_gear_clk), .ECLK(link_bit90_clk), .RST(link_rst),
    .Q(link_clk)
  );

  // STATUS
  assign link_status = {link_side_drops, link_format_drops};

  for (genvar k = 0; k < NSECTOR; k++) begin : g_status
    assign sector_status[k] = {timing_locked[k], timing_synced[k], 14'b0, link_sector_drops[k]};

    for (genvar a = 0; a < NANT; a++) begin : g_antenna
      assign transform_drops[k][a]     = engine_drops[engine_of(k, a)][stream_of(k, a)];
      assign transform_overflows[k][a] = engine_overflows[engine_of(k, a)][stream_of(k, a)];
    end
  end

endmodule
