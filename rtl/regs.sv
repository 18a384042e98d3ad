// Register file of the host port, with the configuration handshakes to proc.
module regs
  import darter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,               // ctrl reset
  input  logic        por_rst,           // power-on reset, ctrl clock

  // host bus
  input  logic        bus_read,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  output logic        bus_busy,
  output logic        bus_unmapped,

  // configuration in proc
  input  logic        proc_clk,
  input  logic        proc_rst,
  output logic [NSECTOR-1:0]       sector_enable,
  output logic [NSECTOR-1:0][1:0]  sector_modulation,
  output logic [NSECTOR-1:0][5:0]  sector_symbols,
  output logic        link_enable,

  // status from proc and the converter word domains
  input  logic [NSECTOR-1:0][31:0] sector_status,
  input  logic [31:0]              link_status,
  input  logic [NSECTOR-1:0]       word_clk,
  input  logic [NSECTOR-1:0]       word_rst,
  input  logic [NSECTOR-1:0][15:0] sample_drops,

  // counters from proc and the link gear domain
  input  logic [NSECTOR-1:0][31:0]           cells_sent,
  input  logic [NSECTOR-1:0][NANT-1:0][15:0] transform_drops,
  input  logic [NSECTOR-1:0][NANT-1:0][15:0] transform_overflows,
  input  logic [NSECTOR-1:0][15:0]           store_overruns,      // cleared by the sector reset
  input  logic                               link_gear_clk,
  input  logic                               link_rst,
  input  logic [15:0]                        link_cuts,

  // reset control, ctrl clock
  output logic [NSECTOR-1:0]       soft_reset,        // power-on reset only
  output logic [6:0]               reset_request,     // one cycle: ctrl, proc, link, -, converter 0..2
  input  logic                     proc_lock,
  input  logic                     link_lock,
  input  logic                     proc_in_reset,
  input  logic                     link_in_reset,
  input  logic [NSECTOR-1:0]       sector_in_reset,
  input  logic [NSECTOR-1:0]       converter_in_reset,
  input  logic [NSECTOR-1:0]       clock_good,
  input  logic [NSECTOR-1:0]       clock_lost,        // one cycle
  input  logic [NSECTOR-1:0]       clock_restored,    // one cycle

  // configuration bus master
  output logic        cfg_command_valid,
  output logic [31:0] cfg_command,
  input  logic        cfg_command_ready,
  input  logic        cfg_pending,
  input  logic        cfg_owner_sequencer,
  input  logic [7:0]  cfg_read_data,
  input  logic        cfg_done,           // one cycle, host transfer finished

  // capture training
  input  logic [NSECTOR-1:0]       training,          // power-on reset only
  input  logic [NSECTOR-1:0]       trained,
  input  logic [NSECTOR-1:0][7:0]  retrain_count,
  input  logic [NSECTOR-1:0]       gear_clk,
  input  logic [NSECTOR-1:0]       gear_rst,
  input  logic [NSECTOR-1:0]       capture_aligned,   // gear domains
  input  logic [NSECTOR-1:0][7:0]  capture_realign_gray,
  input  logic [NSECTOR-1:0][11:0] capture_offsets,

  output logic        host_irq
);

  localparam logic [31:0] IDENTIFICATION = 32'h4452_4551;
  localparam logic [31:0] VERSION        = 32'h0001_0000;
  localparam logic [13:0] SECTOR_DEFAULT = {6'd46, 2'b00, MOD_QPSK, 3'b000, 1'b1};

  // ADDRESS DECODE
  logic       global_block, sector_block;
  logic [1:0] sector;
  logic [3:0] offset;

  assign global_block = bus_addr[15:4] == 12'h000;
  assign sector       = 2'(bus_addr[5:4] - 2'd1);
  assign sector_block = bus_addr[15:6] == 10'h000 && bus_addr[5:4] != 2'd0;
  assign offset       = bus_addr[3:0];

  // Bits outside the listed fields are not stored, so they read as zero
  localparam logic [13:0] SECTOR_FIELDS = 14'h3F31;     // 13:8 N, 5:4 modulation, 0 enable
  localparam logic [31:0] CFG_FIELDS    = 32'hE01F_FFFF;

  // SECTOR CONFIGURATION
  // The holding registers and their transfers sit on the power-on reset, so a
  // ctrl reset neither loses a transfer in flight nor changes the readback.
  logic [NSECTOR-1:0]       sector_load, sector_busy;
  logic [NSECTOR-1:0][13:0] sector_held, sector_live;

  for (genvar k = 0; k < NSECTOR; k++) begin : g_sector
    assign sector_load[k] = bus_write && sector_block && sector == 2'(k) && offset == 4'h0 && !sector_busy[k];

    cdc_handshake #(.WIDTH(14), .DEFAULT(SECTOR_DEFAULT)) config_transfer (
      .src_clk(clk), .src_rst(por_rst),
      .src_load(sector_load[k]), .src_ready(),
      .src_data(bus_wdata[13:0] & SECTOR_FIELDS), .src_dst_hold(proc_in_reset),
      .src_held(sector_held[k]), .src_busy(sector_busy[k]),
      .dst_clk(proc_clk), .dst_rst(proc_rst),
      .dst_valid(), .dst_data(sector_live[k])
    );

    assign sector_enable[k]     = sector_live[k][0];
    assign sector_modulation[k] = sector_live[k][5:4];
    assign sector_symbols[k]    = sector_live[k][13:8];
  end

  // LINK CONFIGURATION
  logic link_load, link_busy, link_held;

  assign link_load = bus_write && global_block && offset == 4'h6 && !link_busy;

  cdc_handshake #(.WIDTH(1), .DEFAULT(1'b1)) link_transfer (
    .src_clk(clk), .src_rst(por_rst),
    .src_load(link_load), .src_ready(),
    .src_data(bus_wdata[0]), .src_dst_hold(proc_in_reset), .src_held(link_held), .src_busy(link_busy),
    .dst_clk(proc_clk), .dst_rst(proc_rst),
    .dst_valid(), .dst_data(link_enable)
  );

  // SOFT RESETS
  // A disabled sector is held in its soft reset.
  logic [NSECTOR-1:0] soft_reset_bit;

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) soft_reset_bit <= '0;
    else
      for (int k = 0; k < NSECTOR; k++)
        if (bus_write && sector_block && sector == 2'(k) && offset == 4'h1)
          soft_reset_bit[k] <= bus_wdata[0];

  // A sector is also held from power-on and from a reset or clock loss of
  // its converter until the converter is trained, so that its timing unit
  // never searches on the test pattern that the converter sends while it
  // trains.
  logic [NSECTOR-1:0] converter_restarting, converter_was_in_reset;

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) begin
      converter_restarting   <= '1;
      converter_was_in_reset <= '1;
    end else begin
      converter_was_in_reset <= converter_in_reset;
      for (int k = 0; k < NSECTOR; k++)
        if (converter_in_reset[k] && !converter_was_in_reset[k]) converter_restarting[k] <= 1'b1;
        else if (trained[k] && !converter_in_reset[k])           converter_restarting[k] <= 1'b0;
    end

  for (genvar k = 0; k < NSECTOR; k++) begin : g_soft_reset
    assign soft_reset[k] = soft_reset_bit[k] || !sector_held[k][0] || converter_restarting[k];
  end

  // STATUS FROM OTHER DOMAINS
  // Every status word crosses on a repeating handshake. A copy is answered
  // only once a word has landed since its source last left reset, so a read
  // never returns a value from before that reset or the ctrl default.
  localparam int COUNTER_BITS = 32 + 4 * 16 + 16;

  logic [NSECTOR-1:0][31:0]             sector_status_copy;
  logic [NSECTOR-1:0][15:0]             sample_drops_copy;
  logic [NSECTOR-1:0][COUNTER_BITS-1:0] counters_copy;
  logic [31:0]                          link_status_copy;
  logic [15:0]                          link_cuts_copy;
  logic [NSECTOR-1:0]                   status_landed, drops_landed, counters_landed;
  logic                                 link_status_landed, link_cuts_landed;

  // The proc sides of the status transfers take a registered copy of the
  // proc reset, placed with their hold registers, and keep stops Yosys
  // merging it with the other units' copies. The configuration transfers keep
  // proc_rst, because their source side synchronizes it as data.
  logic status_proc_rst;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) status_proc_rst <= 1'b1;
    else          status_proc_rst <= 1'b0;

  for (genvar k = 0; k < NSECTOR; k++) begin : g_status
    cdc_handshake #(.WIDTH(32), .REPEAT(1'b1)) status_transfer (
      .src_clk(proc_clk), .src_rst(status_proc_rst),
      .src_load(1'b0), .src_ready(), .src_data(sector_status[k]), .src_dst_hold(1'b0), .src_held(), .src_busy(),
      .dst_clk(clk), .dst_rst(rst),
      .dst_valid(status_landed[k]), .dst_data(sector_status_copy[k])
    );

    cdc_handshake #(.WIDTH(16), .REPEAT(1'b1)) drops_transfer (
      .src_clk(word_clk[k]), .src_rst(word_rst[k]),
      .src_load(1'b0), .src_ready(), .src_data(sample_drops[k]), .src_dst_hold(1'b0), .src_held(), .src_busy(),
      .dst_clk(clk), .dst_rst(rst),
      .dst_valid(drops_landed[k]), .dst_data(sample_drops_copy[k])
    );

    // One transfer carries all of a sector's proc counters, so they are
    // sampled in the same proc cycle.
    cdc_handshake #(.WIDTH(COUNTER_BITS), .REPEAT(1'b1)) counters_transfer (
      .src_clk(proc_clk), .src_rst(status_proc_rst),
      .src_load(1'b0), .src_ready(),
      .src_data({store_overruns[k], transform_overflows[k], transform_drops[k], cells_sent[k]}),
      .src_dst_hold(1'b0), .src_held(), .src_busy(),
      .dst_clk(clk), .dst_rst(rst),
      .dst_valid(counters_landed[k]), .dst_data(counters_copy[k])
    );
  end

  cdc_handshake #(.WIDTH(32), .REPEAT(1'b1)) link_status_transfer (
    .src_clk(proc_clk), .src_rst(status_proc_rst),
    .src_load(1'b0), .src_ready(), .src_data(link_status), .src_dst_hold(1'b0), .src_held(), .src_busy(),
    .dst_clk(clk), .dst_rst(rst),
    .dst_valid(link_status_landed), .dst_data(link_status_copy)
  );

  cdc_handshake #(.WIDTH(16), .REPEAT(1'b1)) link_cuts_transfer (
    .src_clk(link_gear_clk), .src_rst(link_rst),
    .src_load(1'b0), .src_ready(), .src_data(link_cuts), .src_dst_hold(1'b0), .src_held(), .src_busy(),
    .dst_clk(clk), .dst_rst(rst),
    .dst_valid(link_cuts_landed), .dst_data(link_cuts_copy)
  );

  // copies landed since the last reset of their source
  logic [NSECTOR-1:0] status_fresh, drops_fresh, counters_fresh, overruns_fresh;
  logic               link_status_fresh, link_cuts_fresh;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      status_fresh      <= '0;
      drops_fresh       <= '0;
      counters_fresh    <= '0;
      overruns_fresh    <= '0;
      link_status_fresh <= 1'b0;
      link_cuts_fresh   <= 1'b0;
    end else begin
      status_fresh      <= ~sector_in_reset & (status_fresh | status_landed);
      drops_fresh       <= ~converter_in_reset & (drops_fresh | drops_landed);
      counters_fresh    <= {NSECTOR{!proc_in_reset}} & (counters_fresh | counters_landed);
      overruns_fresh    <= ~sector_in_reset & (overruns_fresh | counters_landed);
      link_status_fresh <= !proc_in_reset && (link_status_fresh || link_status_landed);
      link_cuts_fresh   <= !link_in_reset && (link_cuts_fresh || link_cuts_landed);
    end

  logic [NSECTOR-1:0][31:0] sent_copy, transform_drops_copy, transform_overflows_copy;
  logic [NSECTOR-1:0][15:0] overruns_copy;

  for (genvar k = 0; k < NSECTOR; k++) begin : g_counters
    assign {overruns_copy[k], transform_overflows_copy[k], transform_drops_copy[k], sent_copy[k]} = counters_copy[k];
  end

  // CAPTURE ALIGNMENT
  // The realign count is Gray-coded at its source, so a plain synchronizer
  // takes it.
  logic [NSECTOR-1:0]      aligned_sync;
  logic [NSECTOR-1:0][7:0] realign_gray_sync, realign_count;

  cdc_sync #(.WIDTH(NSECTOR * 9)) sync_capture (
    .clk(clk), .rst(rst),
    .d({capture_aligned, capture_realign_gray}),
    .q({aligned_sync, realign_gray_sync})
  );

  for (genvar k = 0; k < NSECTOR; k++) begin : g_realign
    for (genvar b = 0; b < 8; b++) begin : g_bit
      assign realign_count[k][b] = ^realign_gray_sync[k][7:b];
    end
  end

  // The lane offsets change only while their capture is not aligned, and
  // they cross together with aligned in one word. A copy is shown only once
  // a word has landed since the converter's reset, and only while both that
  // word and the synchronized level say aligned, so bit 31 rises only with
  // offsets sampled while aligned and falls as fast as the level.
  logic [NSECTOR-1:0][12:0] lanes_copy;     // {aligned, offsets}
  logic [NSECTOR-1:0]       lanes_landed, lanes_fresh, lanes_aligned;
  logic [NSECTOR-1:0][12:0] lanes_status;   // {offsets differ, offsets}

  for (genvar k = 0; k < NSECTOR; k++) begin : g_lanes
    cdc_handshake #(.WIDTH(13), .REPEAT(1'b1)) lanes_transfer (
      .src_clk(gear_clk[k]), .src_rst(gear_rst[k]),
      .src_load(1'b0), .src_ready(), .src_data({capture_aligned[k], capture_offsets[k]}), .src_dst_hold(1'b0),
      .src_held(), .src_busy(),
      .dst_clk(clk), .dst_rst(rst),
      .dst_valid(lanes_landed[k]), .dst_data(lanes_copy[k])
    );

    logic [11:0] offsets;
    logic        differ;

    assign offsets          = lanes_copy[k][11:0];
    assign differ           = offsets[5:3] != offsets[2:0] || offsets[8:6] != offsets[2:0]
                           || offsets[11:9] != offsets[2:0];
    assign lanes_aligned[k] = aligned_sync[k] && lanes_fresh[k] && lanes_copy[k][12];
    assign lanes_status[k]  = lanes_aligned[k] ? {differ, offsets} : 13'd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) lanes_fresh <= '0;
    else     lanes_fresh <= ~converter_in_reset & (lanes_fresh | lanes_landed);

  // INTERRUPTS
  // A hardware event in the same cycle as a host clear leaves its bit set.
  logic [7:0] interrupt_status, interrupt_enable, interrupt_event, interrupt_clear;

  assign interrupt_event = {1'b0, cfg_done, clock_restored, clock_lost};
  assign interrupt_clear = bus_write && global_block && offset == 4'h2 ? bus_wdata[7:0] : 8'h00;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      interrupt_status <= '0;
      interrupt_enable <= '0;
      host_irq         <= 1'b0;
    end else begin
      interrupt_status <= (interrupt_status & ~interrupt_clear) | interrupt_event;
      if (bus_write && global_block && offset == 4'h3) interrupt_enable <= {1'b0, bus_wdata[6:0]};
      host_irq <= |(interrupt_status & interrupt_enable);
    end

  // DOMAIN RESETS AND CONFIGURATION BUS
  logic cfg_write;

  assign cfg_write = bus_write && global_block && offset == 4'h8;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reset_request     <= '0;
      cfg_command_valid <= 1'b0;
      cfg_command       <= '0;
    end else begin
      reset_request <= bus_write && global_block && offset == 4'h5 ? bus_wdata[6:0] : '0;
      if (cfg_write && !cfg_command_valid) begin
        cfg_command_valid <= 1'b1;
        cfg_command       <= bus_wdata & CFG_FIELDS;
      end else if (cfg_command_ready) begin
        cfg_command_valid <= 1'b0;
      end
    end

  // READBACK
  logic [31:0] read_value;
  logic        read_busy, write_busy, unmapped;

  always_comb begin
    read_value = '0;
    read_busy  = 1'b0;
    write_busy = 1'b0;
    unmapped   = 1'b0;
    if (global_block) begin
      unique case (offset)
        4'h0: read_value = IDENTIFICATION;
        4'h1: read_value = VERSION;
        4'h2: read_value = {24'b0, interrupt_status};
        4'h3: read_value = {24'b0, interrupt_enable};
        4'h4: read_value = {19'b0, link_in_reset, proc_in_reset, converter_in_reset,
                            3'b0, clock_good, link_lock, proc_lock};
        4'h5: read_value = '0;
        4'h6: begin
          read_value = {31'b0, link_held};
          write_busy = link_busy;
        end
        4'h7: begin
          read_value = link_status_copy;
          read_busy  = !link_status_fresh;
        end
        4'h8: begin
          read_value = cfg_command;
          write_busy = cfg_command_valid;
        end
        4'h9: read_value = {cfg_pending, cfg_owner_sequencer, 22'b0, cfg_read_data};
        4'hA: begin
          read_value = {16'b0, link_cuts_copy};
          read_busy  = !link_cuts_fresh;
        end
        default: unmapped = 1'b1;
      endcase
    end else if (sector_block) begin
      unique case (offset)
        4'h0: begin
          read_value = {18'b0, sector_held[sector]};
          write_busy = sector_busy[sector];
        end
        4'h1: read_value = {31'b0, soft_reset_bit[sector]};
        4'h2: begin
          read_value = {16'b0, sample_drops_copy[sector]};
          read_busy  = !drops_fresh[sector];
        end
        4'h3: begin
          read_value = sector_status_copy[sector];
          read_busy  = !status_fresh[sector];
        end
        4'h4: begin
          read_value = {lanes_aligned[sector], training[sector], trained[sector], lanes_status[sector],
                        retrain_count[sector], realign_count[sector]};
          read_busy  = converter_in_reset[sector];
        end
        4'h5: begin
          read_value = sent_copy[sector];
          read_busy  = !counters_fresh[sector];
        end
        4'h6: begin
          read_value = transform_drops_copy[sector];
          read_busy  = !counters_fresh[sector];
        end
        4'h7: begin
          read_value = transform_overflows_copy[sector];
          read_busy  = !counters_fresh[sector];
        end
        4'h8: begin
          read_value = {16'b0, overruns_copy[sector]};
          read_busy  = !overruns_fresh[sector];
        end
        default: unmapped = 1'b1;
      endcase
    end else begin
      unmapped = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_rdata    <= '0;
      bus_busy     <= 1'b0;
      bus_unmapped <= 1'b0;
    end else begin
      bus_rdata    <= read_value;
      bus_busy     <= bus_read ? read_busy : write_busy;
      bus_unmapped <= unmapped;
    end

endmodule
