`timescale 1ns / 1ps
module tb_host;
  import darter_pkg::*;

  // CLOCKS
  logic ctrl_clk = 0, proc_clk = 0;
  logic [2:0] word_clk = '0, gear_clk = '0;
  logic proc_clock_run = 1;
  logic [2:0] word_clock_run = 3'b111;

  always #11.16 ctrl_clk = !ctrl_clk;
  always #4.46  if (proc_clock_run) proc_clk = !proc_clk; else proc_clk = 0;
  for (genvar k = 0; k < 3; k++) begin : g_clocks
    always #(5.58 + 0.01 * k) if (word_clock_run[k]) word_clk[k] = !word_clk[k];
    always #(3.72 + 0.01 * k) if (word_clock_run[k]) gear_clk[k] = !gear_clk[k];
  end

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

  reset_ctrl #(.PRESENT_CYCLES(400)) reset_control (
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
  logic [1:0][31:0] training_enter, training_exit;
  logic [2:0]       training;
  logic [2:0]       train_req = '0, capture_aligned = '1;
  logic [2:0][7:0]  capture_realign_gray = '0;
  logic             sequencer_valid, sequencer_ready, sequencer_done;
  logic [31:0]      sequencer_command;

  regs registers (
    .clk(ctrl_clk), .rst(ctrl_rst), .por_rst,
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rdata, .bus_busy, .bus_unmapped,
    .proc_clk, .proc_rst, .sector_enable, .sector_modulation, .sector_symbols, .link_enable,
    .sector_status, .link_status(32'hCAFE_0001), .word_clk, .word_rst, .sample_drops,
    .soft_reset, .reset_request, .proc_lock(proc_locked), .link_lock(link_locked),
    .proc_in_reset, .link_in_reset, .sector_in_reset, .converter_in_reset,
    .clock_good, .clock_lost, .clock_restored,
    .cfg_command_valid, .cfg_command, .cfg_command_ready, .cfg_pending, .cfg_owner_sequencer,
    .cfg_read_data, .cfg_done,
    .training_enter, .training_exit, .training, .capture_aligned, .capture_realign_gray,
    .host_irq
  );

  host_training capture_sequencer (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .train_req, .converter_in_reset,
    .enter_commands(training_enter), .exit_commands(training_exit),
    .sequencer_valid, .sequencer_command, .sequencer_ready, .sequencer_done,
    .training
  );

  for (genvar k = 0; k < 3; k++) begin : g_sources
    always_ff @(posedge proc_clk or posedge sector_rst[k])
      if (sector_rst[k]) sector_status[k] <= 32'h5000_0000 | k;
      else               sector_status[k] <= sector_status[k] + 32'h100;
    always_ff @(posedge word_clk[k] or posedge word_rst[k])
      if (word_rst[k]) sample_drops[k] <= 16'(k);
      else             sample_drops[k] <= sample_drops[k];
  end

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
                          LINK_STATUS = 16'h0007, CFG_COMMAND = 16'h0008, CFG_STATUS = 16'h0009;

  function automatic logic [15:0] sector_reg(input int k, input int offset);
    return 16'(16'h10 * (k + 1) + offset);
  endfunction

  logic [7:0]  status;
  logic [31:0] data;
  logic [31:0] live_setting;

  // SEQUENCE
  initial begin
    #1000;
    reset_n = 1;
    #2000;
    check((^{qspi_io_oe, host_irq, cfg_sclk, cfg_cs_n, cfg_sdio_oe, ctrl_rst, proc_rst, link_rst,
                       word_rst, gear_rst, sector_rst, clock_good, conv_eclk_stop, conv_div_rst,
                       link_eclk_stop, link_div_rst, soft_reset, reset_request}) !== 1'bx,
          "no unknown control output after reset");
    proc_lock = 1;
    link_lock = 1;
    wait (clock_good == 3'b111);
    #2000;

    // identification and defaults
    spi_read(ID, status, data);
    check(status == 8'h00 && data == 32'h4452_4551, "read identification");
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
        check(clock_good == 3'b111 && !sector_in_reset[0], "converter reset leaves clocks and sector running");
        wait (!converter_in_reset[0]);
      end
    join_any
    @(posedge ctrl_clk);
    spi_read(sector_reg(0, 2), status, data);
    check(status == 8'h00, "sample drops answer after converter 0 reset");
    wait fork;

    // configuration bus write and read to converter 2
    spi_write(CFG_COMMAND, {2'd2, 1'b0, 8'h00, 13'h0014, 8'hA5});
    #10000;
    check(converter_frame == {1'b0, 2'b00, 13'h0014, 8'hA5}, "configuration bus write frame");
    spi_write(CFG_COMMAND, {2'd2, 1'b1, 8'h00, 13'h0015, 8'h00});
    #10000;
    spi_read(CFG_STATUS, status, data);
    check(status == 8'h00 && data[7:0] == 8'h5A && !data[31], "configuration bus read data");

    // capture training on converter 2, with a host command waiting behind it
    spi_write(16'h000A, {1'b1, 10'b0, 13'h000D, 8'h08});
    spi_write(16'h000B, 32'h0);
    spi_write(16'h000C, {1'b1, 10'b0, 13'h000D, 8'h00});
    spi_write(16'h000D, {1'b1, 10'b0, 13'h00FF, 8'h01});
    frames.delete();
    train_req[2]       = 1;
    capture_aligned[2] = 0;
    wait (sequencer_valid);
    spi_write(CFG_COMMAND, {2'd2, 1'b0, 8'h00, 13'h0021, 8'h3C});
    wait (training[2]);
    check(frames.size() >= 1 && frames[0] == {1'b0, 2'b00, 13'h000D, 8'h08}, "training enters test pattern");
    spi_read(sector_reg(2, 4), status, data);
    check(status == 8'h00 && data[30] && !data[31], "capture status shows training");
    #20000;
    check(frames.size() == 2 && frames[1] == {1'b0, 2'b00, 13'h0021, 8'h3C}, "host command runs after the sequencer");
    train_req[2]            = 0;
    capture_aligned[2]      = 1;
    capture_realign_gray[2] = 8'b0000_0011;
    wait (!training[2]);
    #20000;
    check(frames.size() == 4 && frames[2] == {1'b0, 2'b00, 13'h000D, 8'h00} && frames[3] == {1'b0, 2'b00, 13'h00FF, 8'h01},
          "training exit commands");
    spi_read(sector_reg(2, 4), status, data);
    check(status == 8'h00 && data[31] && !data[30] && data[7:0] == 8'd2, "capture status aligned, realign count 2");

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
    #1000;
    spi_read(INT_STATUS, status, data);
    check(data[1] && data[4], "clock lost and restored flags");
    spi_write(INT_STATUS, 32'h3F);
    spi_read(INT_STATUS, status, data);
    check(data[5:0] == 0 && !host_irq, "interrupt flags cleared");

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
