`timescale 1ns / 1ps
module tb_host;
  import darter_pkg::*;

  // CLOCKS
  logic ctrl_clk = 0, proc_clk = 0;
  logic [2:0] word_clk = '0, bit_clk = '0, gear_clk;
  logic proc_clock_run = 1;
  logic [2:0] word_clock_run = 3'b111, bit_clock_run = 3'b111;

  always #11.16 ctrl_clk = !ctrl_clk;
  always #4.46  if (proc_clock_run) proc_clk = !proc_clk; else proc_clk = 0;
  for (genvar k = 0; k < 3; k++) begin : g_clocks
    always #(5.58 + 0.01 * k)  if (word_clock_run[k]) word_clk[k] = !word_clk[k];
    always #(1.86 + 0.005 * k) if (bit_clock_run[k])  bit_clk[k] = !bit_clk[k];
  end

  // CONVERTER CLOCK BOUNDS
  // The loss bound is 256 ctrl cycles of silence with the synchronizer and
  // one toggle period. The release bound is the 110 us of the restart with
  // its 100 us wait for a present clock cut to PRESENT_CYCLES.
  localparam int      PRESENT_CYCLES = 400;
  localparam realtime CTRL_PERIOD    = 22.32;
  localparam realtime LOSS_BOUND     = 6100.0;
  localparam realtime RESTORE_BOUND  = (PRESENT_CYCLES + 448) * CTRL_PERIOD;
  localparam realtime RETRY_WINDOW   = 40000.0;

  // DUT
  logic reset_n = 0;
  logic proc_lock = 0, link_lock = 0;
  logic por_rst, ctrl_rst, proc_rst, link_rst;
  logic [2:0] sector_rst, word_rst, gear_rst;
  logic [2:0] soft_reset;
  logic [6:0] reset_request;
  logic proc_locked, link_locked, proc_in_reset, link_in_reset;
  logic [2:0] sector_in_reset, converter_in_reset, clock_good, clock_lost, clock_restored;
  logic [2:0] conv_eclk_stop, conv_div_rst, conv_dll_freeze;
  logic link_eclk_stop, link_div_rst;

  reset_ctrl #(.PRESENT_CYCLES(PRESENT_CYCLES)) reset_control (
    .clk(ctrl_clk), .reset_n,
    .por_rst, .ctrl_rst,
    .reset_request, .soft_reset,
    .proc_clk, .proc_lock, .proc_rst, .sector_rst,
    .link_gear_clk(proc_clk), .link_lock, .link_rst, .link_eclk_stop, .link_div_rst,
    .word_clk, .gear_clk, .word_rst, .gear_rst,
    .conv_eclk_stop, .conv_div_rst, .conv_dll_freeze,
    .proc_locked, .link_locked, .proc_in_reset, .link_in_reset,
    .sector_in_reset, .converter_in_reset, .clock_good, .clock_lost, .clock_restored
  );

  // GEAR CLOCKS
  // The gear clock is divided from the bit clock behind the edge clock stop,
  // as in the capture unit, so it stops with the bit clock, the stop or the
  // divider reset while the word clock may run on.
  logic [2:0] edge_clk;

  for (genvar k = 0; k < 3; k++) begin : g_gear
    ECLKSYNCB u_eclk (.ECLKI(bit_clk[k]), .STOP(conv_eclk_stop[k]), .ECLKO(edge_clk[k]));
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI(edge_clk[k]), .RST(conv_div_rst[k]), .ALIGNWD(1'b0), .CDIVX(gear_clk[k]));
  end

  // CONVERTER CLOCK EVENTS
  int  lost_pulses [3] = '{0, 0, 0};
  int  restored_pulses [3] = '{0, 0, 0};
  int  restarts [3] = '{0, 0, 0};
  realtime unfrozen_at [3] = '{0.0, 0.0, 0.0};
  bit  watch_hold = 0;
  bit  released_while_held = 0;

  for (genvar k = 0; k < 3; k++) begin : g_events
    always @(posedge ctrl_clk) begin
      if (clock_lost[k])     lost_pulses[k]++;
      if (clock_restored[k]) restored_pulses[k]++;
    end
    always @(negedge conv_div_rst[k]) restarts[k]++;
    always @(negedge conv_dll_freeze[k]) unfrozen_at[k] = $realtime;
  end

  always @(posedge ctrl_clk)
    if (watch_hold && (clock_good[2] || !converter_in_reset[2] || !sector_in_reset[2] || !word_rst[2] || !gear_rst[2]))
      released_while_held = 1;

  logic        qspi_sck = 0, qspi_cs_n = 1;
  logic [3:0]  qspi_io_in, qspi_io_out, host_io = 4'hF;
  logic        qspi_io_oe, host_io_oe = 0;
  logic        bus_read, bus_write, bus_busy, bus_unmapped;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  // pad with pull-ups
  assign qspi_io_in = qspi_io_oe ? qspi_io_out : host_io_oe ? host_io : 4'hF;

  host_spi host (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rdata, .bus_busy, .bus_unmapped
  );

  logic [2:0]       sector_enable;
  logic [2:0][1:0]  sector_modulation;
  logic [2:0][5:0]  sector_symbols;
  logic             link_enable;
  logic [2:0][31:0] sector_status;
  logic [2:0][15:0] sample_drops;
  logic             cfg_command_valid, cfg_command_ready, cfg_pending, cfg_owner_sequencer, cfg_done;
  logic [31:0]      cfg_command;
  logic [7:0]       cfg_read_data;
  logic             host_irq;
  logic [2:0]       training, training_done;
  logic [2:0][7:0]  retrain_count;
  logic [2:0]       train_req = '0, capture_aligned = '1;
  logic [2:0][7:0]  capture_realign_gray = '0;
  logic [2:0][11:0] capture_offsets = '0;
  logic             sequencer_valid, sequencer_ready, sequencer_done;
  logic [31:0]      sequencer_command;
  logic [2:0][31:0]      cells_sent;
  logic [2:0][1:0][15:0] transform_drops, transform_overflows;
  logic [2:0][15:0]      store_overruns;
  logic [15:0]           link_cuts;

  regs registers (
    .clk(ctrl_clk), .rst(ctrl_rst), .por_rst,
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rdata, .bus_busy, .bus_unmapped,
    .proc_clk, .proc_rst, .sector_enable, .sector_modulation, .sector_symbols, .link_enable,
    .sector_status, .link_status(32'hCAFE_0001), .word_clk, .word_rst, .sample_drops,
    .cells_sent, .transform_drops, .transform_overflows, .store_overruns,
    .link_gear_clk(proc_clk), .link_rst, .link_cuts,
    .soft_reset, .reset_request, .proc_lock(proc_locked), .link_lock(link_locked),
    .proc_in_reset, .link_in_reset, .sector_in_reset, .converter_in_reset,
    .clock_good, .clock_lost, .clock_restored,
    .cfg_command_valid, .cfg_command, .cfg_command_ready, .cfg_pending, .cfg_owner_sequencer,
    .cfg_read_data, .cfg_done,
    .training, .trained(training_done), .retrain_count,
    .gear_clk, .gear_rst, .capture_aligned, .capture_realign_gray, .capture_offsets,
    .host_irq
  );

  capture_seq capture_sequencer (
    .clk(ctrl_clk), .rst(por_rst), .bus_rst(ctrl_rst),
    .train_req, .aligned(capture_aligned), .converter_in_reset,
    .sequencer_valid, .sequencer_command, .sequencer_ready, .sequencer_done,
    .training, .trained(training_done), .retrain_count
  );

  // STATUS AND COUNTER SOURCES
  logic [9:0]            overrun_tick;

  for (genvar k = 0; k < 3; k++) begin : g_sources
    always_ff @(posedge proc_clk or posedge sector_rst[k])
      if (sector_rst[k]) sector_status[k] <= 32'h5000_0000 | k;
      else               sector_status[k] <= sector_status[k] + 32'h100;
    always_ff @(posedge word_clk[k] or posedge word_rst[k])
      if (word_rst[k]) sample_drops[k] <= 16'(k);
      else             sample_drops[k] <= sample_drops[k];

    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) cells_sent[k] <= '0;
      else          cells_sent[k] <= cells_sent[k] + 1;

    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst)                   store_overruns[k] <= '0;
      else if (sector_rst[k])         store_overruns[k] <= '0;
      else if (overrun_tick == '1)    store_overruns[k] <= store_overruns[k] + 1;

    for (genvar a = 0; a < 2; a++) begin : g_antenna
      assign transform_drops[k][a]     = 16'(16'hD000 + 16 * k + a);
      assign transform_overflows[k][a] = 16'(16'hF000 + 16 * k + a);
    end
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) overrun_tick <= '0;
    else          overrun_tick <= overrun_tick + 1;

  always_ff @(posedge proc_clk or posedge link_rst)
    if (link_rst) link_cuts <= '0;
    else          link_cuts <= 16'h00C7;

  logic       cfg_sclk, cfg_sdio_out, cfg_sdio_oe;
  logic [2:0] cfg_cs_n;
  logic       converter_sdio = 1;

  cfg_bus configuration_bus (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .host_valid(cfg_command_valid), .host_command(cfg_command), .host_ready(cfg_command_ready),
    .host_done(cfg_done), .host_read_data(cfg_read_data),
    .sequencer_valid, .sequencer_command, .sequencer_ready, .sequencer_done,
    .sequencer_read_data(),
    .pending(cfg_pending), .owner_sequencer(cfg_owner_sequencer),
    .cfg_sclk, .cfg_cs_n, .cfg_sdio_out, .cfg_sdio_oe,
    .cfg_sdio_in(cfg_sdio_oe ? cfg_sdio_out : converter_sdio)
  );

  // CONFIGURATION BUS WITH ITS OWN RESET
  // Both ports ask all the time, so a port that opens during reset is seen.
  logic       closed_rst = 0, closed_host_ready, closed_sequencer_ready;
  logic       closed_sclk, closed_sdio_out, closed_sdio_oe;
  logic [2:0] closed_cs_n;
  logic       closed_accepted = 0;

  cfg_bus closed_bus (
    .clk(ctrl_clk), .rst(closed_rst),
    .host_valid(1'b1), .host_command({2'd1, 1'b0, 8'h00, 13'h0030, 8'h11}), .host_ready(closed_host_ready),
    .host_done(), .host_read_data(),
    .sequencer_valid(1'b1), .sequencer_command({2'd0, 1'b0, 8'h00, 13'h0031, 8'h22}),
    .sequencer_ready(closed_sequencer_ready), .sequencer_done(), .sequencer_read_data(),
    .pending(), .owner_sequencer(),
    .cfg_sclk(closed_sclk), .cfg_cs_n(closed_cs_n), .cfg_sdio_out(closed_sdio_out), .cfg_sdio_oe(closed_sdio_oe),
    .cfg_sdio_in(1'b1)
  );

  initial #1 closed_rst = 1;

  always @(posedge ctrl_clk)
    if (closed_rst && (closed_host_ready || closed_sequencer_ready || closed_cs_n != 3'b111)) closed_accepted = 1;

  // CONVERTER SERIAL PORT MODEL
  logic [23:0] converter_frame;
  int          converter_bits;
  logic [7:0]  converter_register = 8'h5A;

  always @(negedge cfg_cs_n[2]) begin
    converter_bits  = 0;
    converter_frame = '0;
  end
  always @(posedge cfg_sclk) if (!cfg_cs_n[2]) begin
    converter_frame = {converter_frame[22:0], cfg_sdio_oe ? cfg_sdio_out : converter_sdio};
    converter_bits++;
  end
  always @(negedge cfg_sclk) if (!cfg_cs_n[2] && converter_frame[converter_bits-1] && converter_bits >= 16)
    converter_sdio = converter_register[23 - converter_bits];
  always @(posedge cfg_cs_n[2]) begin
    converter_sdio = 1;
    frames.push_back(converter_frame);
  end

  logic [23:0] frames [$];

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0.1f us: %s", $realtime / 1000.0, message);
    end else begin
      $display("ok   %s", message);
    end
  endtask

  // HOST MODEL
  localparam realtime HALF = 100.0;   // 5 MHz SCK

  task automatic send_nibble(input logic [3:0] value);
    host_io = value;
    #(HALF);
    qspi_sck = 1;
    #(HALF);
    qspi_sck = 0;
  endtask

  task automatic spi_begin();
    qspi_cs_n  = 0;
    host_io_oe = 1;
  endtask

  task automatic spi_end();
    #(HALF);
    qspi_cs_n  = 1;
    host_io_oe = 0;
    #(4 * HALF);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    spi_begin();
    send_nibble(4'h0); send_nibble(4'h2);
    for (int n = 3; n >= 0; n--) send_nibble(address[4*n +: 4]);
    for (int n = 7; n >= 0; n--) send_nibble(data[4*n +: 4]);
    spi_end();
  endtask

  task automatic receive(input int nibbles, output logic [39:0] value);
    value = '0;
    for (int n = 0; n < nibbles; n++) begin
      #(HALF);
      value    = {value[35:0], qspi_io_in};
      qspi_sck = 1;
      #(HALF);
      qspi_sck = 0;
    end
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [39:0] value;
    spi_begin();
    send_nibble(4'h0); send_nibble(4'hB);
    for (int n = 3; n >= 0; n--) send_nibble(address[4*n +: 4]);
    host_io_oe = 0;
    send_nibble(4'hF); send_nibble(4'hF);
    receive(10, value);
    {status, data} = value;
    spi_end();
  endtask

  task automatic spi_write_pair(input logic [15:0] address, input logic [31:0] first, input logic [31:0] second);
    spi_begin();
    send_nibble(4'h0); send_nibble(4'h2);
    for (int n = 3; n >= 0; n--) send_nibble(address[4*n +: 4]);
    for (int n = 7; n >= 0; n--) send_nibble(first[4*n +: 4]);
    for (int n = 7; n >= 0; n--) send_nibble(second[4*n +: 4]);
    spi_end();
  endtask

  task automatic spi_read_pair(input logic [15:0] address, output logic [39:0] first, output logic [39:0] second);
    spi_begin();
    send_nibble(4'h0); send_nibble(4'hB);
    for (int n = 3; n >= 0; n--) send_nibble(address[4*n +: 4]);
    host_io_oe = 0;
    send_nibble(4'hF); send_nibble(4'hF);
    receive(10, first);
    receive(10, second);
    spi_end();
  endtask

  task automatic spi_status(output logic [7:0] status);
    logic [39:0] value;
    spi_begin();
    send_nibble(4'h0); send_nibble(4'h5);
    host_io_oe = 0;
    send_nibble(4'hF); send_nibble(4'hF);
    receive(2, value);
    status = value[7:0];
    spi_end();
  endtask

  localparam logic [15:0] ID = 16'h0000, INT_STATUS = 16'h0002, INT_ENABLE = 16'h0003,
                          CLOCK_STATUS = 16'h0004, DOMAIN_RESET = 16'h0005, LINK_CONTROL = 16'h0006,
                          LINK_STATUS = 16'h0007, CFG_COMMAND = 16'h0008, CFG_STATUS = 16'h0009,
                          LINK_CUTS = 16'h000A;
  localparam int SECTOR_CONTROL = 0, SECTOR_RESET = 1, SAMPLE_DROPS = 2, SECTOR_STATUS = 3,
                 CAPTURE_STATUS = 4, CELLS_SENT = 5, TRANSFORM_DROPS = 6, TRANSFORM_OVERFLOWS = 7,
                 STORE_OVERRUNS = 8;

  // converter writes of the capture sequencer
  function automatic logic [23:0] frame_of(input logic [12:0] address, input logic [7:0] value);
    return {1'b0, 2'b00, address, value};
  endfunction

  localparam logic [23:0] ENTER_LOW = 24'h0019_80, ENTER_HIGH = 24'h001A_E3, ENTER_MODE = 24'h000D_08,
                          EXIT_MODE = 24'h000D_00, UPDATE = 24'h00FF_01;

  function automatic logic [15:0] sector_reg(input int k, input int offset);
    return 16'(16'h10 * (k + 1) + offset);
  endfunction

  logic [7:0]  status;
  logic [31:0] data;
  logic [31:0] live_setting;

  // SEQUENCE
  initial begin
    #1000;
    frames.delete();
    reset_n = 1;
    #2000;
    check((^{qspi_io_oe, host_irq, cfg_sclk, cfg_cs_n, cfg_sdio_oe, ctrl_rst, proc_rst, link_rst,
                       word_rst, gear_rst, sector_rst, clock_good, conv_eclk_stop, conv_div_rst,
                       link_eclk_stop, link_div_rst, soft_reset, reset_request,
                       sequencer_valid, training, training_done}) !== 1'bx,
          "no unknown control output after reset");

    // configuration bus closed in reset, open in the first cycle after it
    check(!closed_accepted && closed_cs_n == 3'b111, "configuration bus takes no command while in reset");
    @(negedge ctrl_clk);
    closed_rst = 0;
    #1;
    check(closed_sequencer_ready && !closed_host_ready, "configuration bus accepts in the first cycle after reset");
    @(negedge ctrl_clk);
    check(closed_cs_n == 3'b110 && !closed_sequencer_ready, "configuration bus transfer starts after reset");
    #500;
    closed_rst = 1;
    #1;
    check(!closed_sequencer_ready && !closed_host_ready && closed_cs_n == 3'b111,
          "configuration bus closes as its reset is asserted");
    closed_accepted = 0;
    #500;
    check(!closed_accepted, "configuration bus stays closed through a reset in mid-transfer");

    proc_lock = 1;
    link_lock = 1;
    wait (clock_good == 3'b111);

    // power-on training of every converter
    wait (training_done == 3'b111);
    #1;
    check(frames.size() == 6 && frames[0] == ENTER_LOW && frames[1] == ENTER_HIGH && frames[2] == ENTER_MODE
          && frames[3] == UPDATE && frames[4] == EXIT_MODE && frames[5] == UPDATE,
          $sformatf("power-on training writes to converter 2 (%0d frames)", frames.size()));
    check(retrain_count == '0 && training == 3'b000, "power-on training counts no retraining");
    #2000;

    // identification and defaults
    spi_read(ID, status, data);
    check(status == 8'h00 && data == 32'h4452_4551, "read identification");

    // bursts step to the next address
    begin
      logic [39:0] first, second;
      logic [31:0] enable_before;
      spi_read(INT_ENABLE, status, enable_before);
      spi_write_pair(INT_STATUS, 32'h0, 32'h0000_0055);
      spi_read(INT_ENABLE, status, data);
      check(status == 8'h00 && data == 32'h0000_0055, "write burst reaches the next address");
      spi_read_pair(ID, first, second);
      spi_read(16'h0001, status, data);
      check(first == {8'h00, 32'h4452_4551} && second == {status, data}, "read burst returns consecutive addresses");
      spi_write(INT_ENABLE, enable_before);
    end
    spi_read(sector_reg(1, 0), status, data);
    check(status == 8'h00 && data == 32'h0000_2E01, "sector 1 control default");
    check(sector_symbols[1] == 6'd46 && sector_enable[1], "sector 1 default in proc");
    spi_read(16'h0123, status, data);
    check(status == 8'h02 && data == 0, "unmapped address reports unmapped");

    // write and read back
    spi_write(sector_reg(1, 0), 32'h0000_1431);
    spi_read(sector_reg(1, 0), status, data);
    check(status == 8'h00 && data == 32'h0000_1431, "sector 1 control readback");
    #1000;
    check(sector_symbols[1] == 6'd20 && sector_modulation[1] == 2'd3 && sector_enable[1], "sector 1 control in proc");
    spi_read(LINK_STATUS, status, data);
    check(status == 8'h00 && data == 32'hCAFE_0001, "link status crosses from proc");

    // busy while a sector is in soft reset
    spi_write(sector_reg(0, 1), 1);
    spi_read(sector_reg(0, 3), status, data);
    check(status == 8'h01 && data == 0, "sector 0 status busy in soft reset");
    spi_read(sector_reg(2, 3), status, data);
    check(status == 8'h00, "sector 2 status answers during sector 0 reset");
    spi_read(sector_reg(0, STORE_OVERRUNS), status, data);
    check(status == 8'h01 && data == 0, "sector 0 store overruns busy in soft reset");
    spi_read(sector_reg(0, CELLS_SENT), status, data);
    check(status == 8'h00, "sector 0 cells sent answers in soft reset");

    // first access after the soft reset ends
    fork
      spi_write(sector_reg(0, 1), 0);
      begin
        wait (sector_in_reset[0] == 0);
        @(posedge ctrl_clk);
      end
    join
    spi_read(sector_reg(0, 3), status, data);
    check(status == 8'h00 && data[31:28] == 4'h5, "sector 0 status answers after soft reset");
    spi_read(sector_reg(0, STORE_OVERRUNS), status, data);
    check(status == 8'h00 && data <= 1, $sformatf("sector 0 store overruns cleared by the soft reset (%0d)", data));

    // busy while proc is in reset: configuration write refused, readback unchanged
    proc_lock = 0;
    wait (proc_in_reset);
    spi_write(sector_reg(1, 0), 32'h0000_0801);
    spi_status(status);
    check(status[2] && !status[0], "configuration write refused while proc is in reset");
    spi_read(sector_reg(1, 0), status, data);
    check(status == 8'h00 && data == 32'h0000_1431, "readback keeps the live setting");
    spi_read(sector_reg(1, 3), status, data);
    check(status == 8'h01, "sector status busy while proc is in reset");

    // a write issued as proc leaves reset is either refused or applied in full
    proc_lock = 1;
    wait (!proc_in_reset);
    @(posedge ctrl_clk);
    spi_write(sector_reg(1, 0), 32'h0000_0C21);
    spi_status(status);
    #1000;
    spi_read(sector_reg(1, 0), status, data);
    if (data == 32'h0000_0C21)
      check(sector_symbols[1] == 6'd12 && sector_modulation[1] == 2'd2, "write after proc reset applied");
    else
      check(data == 32'h0000_1431 && sector_symbols[1] == 6'd20, "write after proc reset refused");
    check(sector_symbols[1] == 6'(data[13:8]) && sector_modulation[1] == data[5:4], "proc matches readback after proc reset");
    live_setting = data;

    // counters cross from proc and the link gear domain
    spi_read(sector_reg(1, CELLS_SENT), status, data);
    check(status == 8'h00 && data > 32'd1000, $sformatf("cells sent crosses from proc (%0d)", data));
    spi_read(sector_reg(2, TRANSFORM_DROPS), status, data);
    check(status == 8'h00 && data == 32'hD021_D020, "transform drops of sector 2, both antennas");
    spi_read(sector_reg(0, TRANSFORM_OVERFLOWS), status, data);
    check(status == 8'h00 && data == 32'hF001_F000, "transform overflows of sector 0, both antennas");
    spi_read(sector_reg(2, STORE_OVERRUNS), status, data);
    check(status == 8'h00 && data > 0 && data < 32'h1_0000, $sformatf("store overruns of sector 2 (%0d)", data));
    spi_read(LINK_CUTS, status, data);
    check(status == 8'h00 && data == 32'h0000_00C7, "link cuts cross from the link gear domain");

    // counters busy until proc has left reset and sent a fresh word
    proc_lock = 0;
    wait (proc_in_reset);
    spi_read(sector_reg(1, CELLS_SENT), status, data);
    check(status == 8'h01 && data == 0, "cells sent busy while proc is in reset");
    proc_clock_run = 0;
    proc_lock      = 1;
    wait (!proc_in_reset);
    @(posedge ctrl_clk);
    spi_read(sector_reg(1, CELLS_SENT), status, data);
    check(status == 8'h01 && data == 0, "cells sent busy while the stopped proc clock holds its reset");
    spi_read(sector_reg(1, STORE_OVERRUNS), status, data);
    check(status == 8'h01, "store overruns busy while the stopped proc clock holds its reset");
    proc_clock_run = 1;
    #1000;
    spi_read(sector_reg(1, CELLS_SENT), status, data);
    check(status == 8'h00 && data < 32'd1000, $sformatf("cells sent restarts after proc reset (%0d)", data));

    // link cut count busy while the link is in reset
    link_lock = 0;
    wait (link_in_reset);
    spi_read(LINK_CUTS, status, data);
    check(status == 8'h01 && data == 0, "link cuts busy while the link is in reset");
    link_lock = 1;
    wait (!link_in_reset);
    @(posedge ctrl_clk);
    spi_read(LINK_CUTS, status, data);
    check(status == 8'h00 && data == 32'h0000_00C7, "link cuts answer after the link reset");

    // ctrl reset alone, then an access in its first cycle
    spi_write(INT_ENABLE, 32'h3F);
    fork
      spi_write(DOMAIN_RESET, 32'h1);
      begin
        wait (ctrl_rst);
        wait (!ctrl_rst);
      end
    join
    @(posedge ctrl_clk);
    spi_read(ID, status, data);
    check(status == 8'h00 && data == 32'h4452_4551, "read in first cycle after ctrl reset");
    spi_read(INT_ENABLE, status, data);
    check(data == 0, "interrupt enable cleared by ctrl reset");
    spi_read(sector_reg(1, 0), status, data);
    check(data == live_setting && data[13:0] == {sector_symbols[1], 2'b00, sector_modulation[1], 3'b000, sector_enable[1]},
          "ctrl reset keeps the live setting in proc and in the readback");
    check(clock_good == 3'b111, "ctrl reset leaves the converter clocks up");

    // ctrl reset while a configuration transfer is in flight
    proc_clock_run = 0;
    spi_write(sector_reg(2, 0), 32'h0000_2331);
    check(sector_symbols[2] == 6'd46, "transfer held in flight by the stopped proc clock");
    fork
      spi_write(DOMAIN_RESET, 32'h1);
      begin
        wait (ctrl_rst);
        wait (!ctrl_rst);
      end
    join
    #500;
    proc_clock_run = 1;
    #2000;
    check(sector_symbols[2] == 6'h23 && sector_modulation[2] == 2'd3, "transfer in flight finishes across a ctrl reset");
    spi_read(sector_reg(2, 0), status, data);
    check(status == 8'h00 && data == 32'h0000_2331, "readback after ctrl reset matches proc");

    // converter 0 domain reset alone, then a read in its first cycle
    fork
      spi_write(DOMAIN_RESET, 32'h10);
      begin
        wait (converter_in_reset[0]);
        repeat (3) @(posedge ctrl_clk);
        #1;
        check(clock_good == 3'b111 && sector_in_reset[0] && sector_in_reset[2:1] == 2'b00,
              "converter reset leaves the clocks running and resets its own sector alone");
        wait (!converter_in_reset[0]);
        check(sector_in_reset[0], "sector 0 still held while converter 0 retrains");
      end
    join_any
    @(posedge ctrl_clk);
    spi_read(sector_reg(0, 2), status, data);
    check(status == 8'h00, "sample drops answer after converter 0 reset");
    wait fork;
    wait (training_done[0]);
    repeat (3) @(posedge ctrl_clk);
    check(!sector_in_reset[0], "sector 0 released once converter 0 is trained again");

    // configuration bus write and read to converter 2
    spi_write(CFG_COMMAND, {2'd2, 1'b0, 8'h00, 13'h0014, 8'hA5});
    #10000;
    check(converter_frame == {1'b0, 2'b00, 13'h0014, 8'hA5}, "configuration bus write frame");
    spi_write(CFG_COMMAND, {2'd2, 1'b1, 8'h00, 13'h0015, 8'h00});
    #10000;
    spi_read(CFG_STATUS, status, data);
    check(status == 8'h00 && data[7:0] == 8'h5A && !data[31], "configuration bus read data");

    // retraining of converter 2, with a host command waiting behind it
    wait (training_done == 3'b111);
    #1000;
    frames.delete();
    train_req[2]       = 1;
    capture_aligned[2] = 0;
    wait (sequencer_valid && sequencer_command[31:30] == 2'd2);
    spi_write(CFG_COMMAND, {2'd2, 1'b0, 8'h00, 13'h0021, 8'h3C});
    check(training[2] && !training_done[2], "retraining starts on request");
    #40000;
    check(frames.size() == 5, $sformatf("four entry writes and one host write (%0d frames)", frames.size()));
    begin
      logic [23:0] entries [$];
      int          host_frames;
      host_frames = 0;
      foreach (frames[n])
        if (frames[n] == frame_of(13'h0021, 8'h3C)) host_frames++;
        else                                       entries.push_back(frames[n]);
      check(host_frames == 1 && entries.size() == 4 && entries[0] == ENTER_LOW && entries[1] == ENTER_HIGH
            && entries[2] == ENTER_MODE && entries[3] == UPDATE, "entry writes in order, host write between them");
      check(frames[0] == ENTER_LOW, "the sequencer goes ahead of the waiting host write");
    end
    spi_read(sector_reg(2, CAPTURE_STATUS), status, data);
    check(status == 8'h00 && data[30] && !data[29] && !data[31] && data[15:8] == 8'd1,
          $sformatf("capture status shows training, retrain count 1 (%08h)", data));
    train_req[2]            = 0;
    capture_aligned[2]      = 1;
    capture_realign_gray[2] = 8'b0000_0011;
    wait (training_done[2]);
    #1000;
    check(frames.size() == 7 && frames[5] == EXIT_MODE && frames[6] == UPDATE, "exit writes once aligned");
    spi_read(sector_reg(2, CAPTURE_STATUS), status, data);
    check(status == 8'h00 && data[31] && !data[30] && data[29] && data[15:8] == 8'd1 && data[7:0] == 8'd2,
          $sformatf("capture status aligned and trained, retrain count 1, realign count 2 (%08h)", data));

    // converter 1 clock lost and restored
    spi_write(INT_ENABLE, 32'h3F);
    word_clock_run[1] = 0;
    #10000;
    check(!clock_good[1] && sector_in_reset[1] && converter_in_reset[1], "converter 1 clock loss seen within 10 us");
    check(clock_good[0] && clock_good[2] && !sector_in_reset[0] && !sector_in_reset[2], "other converters unaffected");
    check(host_irq, "interrupt on clock loss");
    spi_read(sector_reg(1, 2), status, data);
    check(status == 8'h01, "sample drop counter busy while converter 1 is down");
    word_clock_run[1] = 1;
    wait (clock_good[1]);
    wait (training_done[1]);
    spi_read(sector_reg(1, CAPTURE_STATUS), status, data);
    check(status == 8'h00 && data[29] && data[15:8] == 8'd1, $sformatf("converter 1 retrained after its clock returned (%08h)", data));
    spi_read(INT_STATUS, status, data);
    check(data[1] && data[4], "clock lost and restored flags");
    spi_write(INT_STATUS, 32'h3F);
    spi_read(INT_STATUS, status, data);
    check(data[5:0] == 0 && !host_irq, "interrupt flags cleared");

    // converter 2 bit clock lost while its word clock runs
    begin
      realtime stopped_at, returned_at;
      int      lost_before, restored_before, restarts_before;

      lost_before     = lost_pulses[2];
      restored_before = restored_pulses[2];
      bit_clock_run[2] = 0;
      stopped_at = $realtime;
      while (lost_pulses[2] == lost_before && $realtime - stopped_at < 2.0 * LOSS_BOUND) #10;
      check(lost_pulses[2] == lost_before + 1 && $realtime - stopped_at <= LOSS_BOUND,
            $sformatf("converter 2 bit clock loss seen after %0.2f us (bound %0.1f us)",
                      ($realtime - stopped_at) / 1000.0, LOSS_BOUND / 1000.0));
      #200;
      check(!clock_good[2] && converter_in_reset[2] && sector_in_reset[2] && word_rst[2] && gear_rst[2] && sector_rst[2],
            "word 2, gear 2 and sector 2 resets asserted on the bit clock loss");
      check(clock_good[1:0] == 2'b11 && sector_in_reset[1:0] == 2'b00, "other converters unaffected by the bit clock loss");
      spi_read(INT_STATUS, status, data);
      check(status == 8'h00 && data[5:0] == 6'b000100 && host_irq, $sformatf("INT_STATUS shows the bit clock loss (%08h)", data));
      spi_write(INT_STATUS, 32'h3F);

      // every restart fails while the bit clock stays stopped
      lost_before     = lost_pulses[2];
      restarts_before = restarts[2];
      watch_hold      = 1;
      #(RETRY_WINDOW);
      watch_hold = 0;
      check(restarts[2] - restarts_before >= 2, $sformatf("%0d restarts tried in %0.0f us with the bit clock stopped",
            restarts[2] - restarts_before, RETRY_WINDOW / 1000.0));
      check(!released_while_held, "no domain of converter 2 released while its bit clock is stopped");
      check(lost_pulses[2] == lost_before && restored_pulses[2] == restored_before,
            "failed restarts pulse neither clock lost nor clock restored");
      spi_read(INT_STATUS, status, data);
      check(status == 8'h00 && data[5:0] == 0 && !host_irq, $sformatf("no INT_STATUS bit from a failed restart (%08h)", data));

      // The bit clock returns just after a restart has given up on it, which
      // is the slowest case.
      begin
        realtime last_unfrozen;
        last_unfrozen = unfrozen_at[2];
        returned_at = $realtime;
        while (unfrozen_at[2] == last_unfrozen && $realtime - returned_at < RESTORE_BOUND) #10;
        #((256 + 8) * CTRL_PERIOD);
      end
      bit_clock_run[2] = 1;
      returned_at = $realtime;
      while (!(clock_good[2] && !converter_in_reset[2] && !word_rst[2] && !gear_rst[2])
             && $realtime - returned_at < 2.0 * RESTORE_BOUND) #10;
      check(clock_good[2] && !converter_in_reset[2] && !word_rst[2] && !gear_rst[2]
            && $realtime - returned_at <= RESTORE_BOUND,
            $sformatf("converter 2 released %0.2f us after its bit clock returned (bound %0.2f us)",
                      ($realtime - returned_at) / 1000.0, RESTORE_BOUND / 1000.0));
      #1000;
      check(restored_pulses[2] == restored_before + 1 && lost_pulses[2] == lost_before,
            $sformatf("clock restored pulsed once (%0d)", restored_pulses[2] - restored_before));
      spi_read(INT_STATUS, status, data);
      check(status == 8'h00 && data[5:0] == 6'b100000, $sformatf("INT_STATUS shows the restart (%08h)", data));
      spi_write(INT_STATUS, 32'h3F);
      wait (training_done[2]);
      repeat (3) @(posedge ctrl_clk);
      check(clock_good == 3'b111 && sector_in_reset == 3'b000, "every converter running after the bit clock returned");
    end

    // port silent while ctrl is in reset reads as all ones
    force ctrl_rst = 1;
    spi_read(ID, status, data);
    check(status == 8'hFF, "port in reset reads as all ones");
    release ctrl_rst;
    #1000;

    if (errors == 0) $display("PASS tb_host");
    else             $display("FAIL tb_host: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #5ms;
    $display("FAIL tb_host: time-out");
    $finish(1);
  end

endmodule
