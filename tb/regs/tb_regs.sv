`timescale 1ns / 1ps
module tb_regs;
  import darter_pkg::*;

  // CLOCKS
  logic ctrl_clk = 0, proc_clk = 0, link_gear_clk = 0;
  logic [2:0] word_clk = '0, bit_clk = '0, gear_clk;
  logic [2:0] word_clock_run = '0, bit_clock_run = '0;

  always #11.16 ctrl_clk = !ctrl_clk;
  always #4.46  proc_clk = !proc_clk;
  always #3.72  link_gear_clk = !link_gear_clk;
  for (genvar k = 0; k < 3; k++) begin : g_clocks
    always #(5.58 + 0.01 * k)  if (word_clock_run[k]) word_clk[k] = !word_clk[k];
    always #(1.86 + 0.005 * k) if (bit_clock_run[k])  bit_clk[k] = !bit_clk[k];
  end

  // RESET CONTROL
  // The wait for a present clock is cut to 1,000 ctrl cycles (22.3 us), and
  // each restart step is stretched to 128 cycles, so that a clock stopped
  // early in the steps is found gone before they end.
  localparam int PRESENT_CYCLES = 1000;
  localparam int STEP_CYCLES    = 128;

  logic reset_n = 0;
  logic proc_lock = 0, link_lock = 0;
  logic por_rst, ctrl_rst, proc_rst, link_rst;
  logic [2:0] sector_rst, word_rst, gear_rst, soft_reset;
  logic [6:0] reset_request;
  logic proc_locked, link_locked, proc_in_reset, link_in_reset;
  logic [2:0] sector_in_reset, converter_in_reset, clock_good, clock_lost, clock_restored;
  logic [2:0] conv_eclk_stop, conv_div_rst, conv_dll_freeze;

  reset_ctrl #(.PRESENT_CYCLES(PRESENT_CYCLES), .STEP_CYCLES(STEP_CYCLES)) reset_control (
    .clk(ctrl_clk), .reset_n,
    .por_rst, .ctrl_rst,
    .reset_request, .soft_reset,
    .proc_clk, .proc_lock, .proc_rst, .sector_rst,
    .link_gear_clk, .link_lock, .link_rst, .link_eclk_stop(), .link_div_rst(),
    .word_clk, .gear_clk, .word_rst, .gear_rst, .word_monitor_rst(),
    .conv_eclk_stop, .conv_div_rst, .conv_dll_freeze,
    .proc_locked, .link_locked, .proc_in_reset, .link_in_reset,
    .sector_in_reset, .converter_in_reset, .clock_good, .clock_lost, .clock_restored
  );

  logic [2:0] edge_clk;

  for (genvar k = 0; k < 3; k++) begin : g_gear
    ECLKSYNCB u_eclk (.ECLKI(bit_clk[k]), .STOP(conv_eclk_stop[k]), .ECLKO(edge_clk[k]));
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI(edge_clk[k]), .RST(conv_div_rst[k]), .ALIGNWD(1'b0), .CDIVX(gear_clk[k]));
  end

  // SOURCES
  // Every counter field is {epoch, count}. The epoch counts the resets of
  // the field's domain, so a word sampled before the last reset shows an
  // old epoch.
  int proc_epoch = 0, link_epoch = 0;
  int sector_epoch [3] = '{0, 0, 0};
  int word_epoch [3] = '{0, 0, 0};

  logic unit_rst;
  logic [2:0] sector_unit_rst;
  logic [11:0] proc_count, link_count;
  logic [2:0][11:0] sector_count, word_count;
  logic [2:0] aligned_gear;
  logic [2:0][7:0] realign_gray_gear;
  logic [2:0] misaligned = '0;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) unit_rst <= 1'b1;
    else          unit_rst <= 1'b0;

  always @(posedge unit_rst) proc_epoch++;
  always @(posedge link_rst) link_epoch++;

  always_ff @(posedge proc_clk or posedge unit_rst)
    if (unit_rst) proc_count <= '0;
    else          proc_count <= proc_count + 1'b1;

  always_ff @(posedge link_gear_clk or posedge link_rst)
    if (link_rst) link_count <= '0;
    else          link_count <= link_count + 1'b1;

  for (genvar k = 0; k < 3; k++) begin : g_sources
    always_ff @(posedge proc_clk or posedge unit_rst)
      if (unit_rst) sector_unit_rst[k] <= 1'b1;
      else          sector_unit_rst[k] <= sector_rst[k];

    always @(posedge sector_unit_rst[k]) sector_epoch[k]++;
    always @(posedge word_rst[k]) word_epoch[k]++;

    always_ff @(posedge proc_clk or posedge sector_unit_rst[k])
      if (sector_unit_rst[k]) sector_count[k] <= '0;
      else                    sector_count[k] <= sector_count[k] + 1'b1;

    always_ff @(posedge word_clk[k] or posedge word_rst[k])
      if (word_rst[k]) word_count[k] <= '0;
      else             word_count[k] <= word_count[k] + 1'b1;

    // capture unit in the gear domain
    logic [5:0] gear_count;

    always_ff @(posedge gear_clk[k] or posedge gear_rst[k])
      if (gear_rst[k]) begin
        gear_count           <= '0;
        aligned_gear[k]      <= 1'b0;
        realign_gray_gear[k] <= '0;
      end else begin
        if (gear_count != '1) gear_count <= gear_count + 1'b1;
        aligned_gear[k]      <= gear_count == '1 && !misaligned[k];
        realign_gray_gear[k] <= gear_count == '1 ? 8'b0000_0011 : 8'b0;
      end
  end

  function automatic logic [15:0] field(input int epoch, input logic [11:0] count);
    return {4'(epoch), count};
  endfunction

  logic [2:0][31:0]      sector_status, cells_sent;
  logic [2:0][1:0][15:0] transform_drops, transform_overflows;
  logic [2:0][15:0]      store_overruns, sample_drops;
  logic [31:0]           link_status;
  logic [15:0]           link_cuts;

  always_comb begin
    link_status = {field(proc_epoch, proc_count), field(proc_epoch, proc_count)};
    link_cuts   = field(link_epoch, link_count);
    for (int k = 0; k < 3; k++) begin
      sector_status[k]       = {{2{sector_count[k] > 12'd8}}, 14'b0, field(proc_epoch, proc_count)};
      cells_sent[k]          = {field(proc_epoch, proc_count), field(proc_epoch, proc_count)};
      transform_drops[k]     = {field(proc_epoch, proc_count), field(proc_epoch, proc_count)};
      transform_overflows[k] = {field(proc_epoch, proc_count), field(proc_epoch, proc_count)};
      store_overruns[k]      = field(sector_epoch[k], sector_count[k]);
      sample_drops[k]        = field(word_epoch[k], word_count[k]);
    end
  end

  // HOST PORT AND REGISTER FILE
  // The bench drives the access port of the register file directly, on the
  // falling ctrl edge, or through host_spi. The two never strobe in one cycle.
  logic        qspi_sck = 0, qspi_cs_n = 1;
  logic [3:0]  qspi_io_in, qspi_io_out, host_io = 4'hF;
  logic        qspi_io_oe, host_io_oe = 0;

  assign qspi_io_in = qspi_io_oe ? qspi_io_out : host_io_oe ? host_io : 4'hF;

  logic        port_read, port_write;
  logic [15:0] spi_addr;
  logic [31:0] spi_wdata;
  logic        bench_read = 0, bench_write = 0;
  logic [15:0] bench_addr = '0;
  logic [31:0] bench_wdata = '0;
  logic        bus_read, bus_write, bus_busy, bus_unmapped;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  host_spi host (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
    .bus_read(port_read), .bus_write(port_write), .bus_addr(spi_addr), .bus_wdata(spi_wdata),
    .bus_rdata, .bus_busy, .bus_unmapped
  );

  assign bus_read  = port_read || bench_read;
  assign bus_write = port_write || bench_write;
  assign bus_addr  = bench_read || bench_write ? bench_addr : spi_addr;
  assign bus_wdata = bench_write ? bench_wdata : spi_wdata;

  logic [2:0]       sector_enable;
  logic [2:0][1:0]  sector_modulation;
  logic [2:0][5:0]  sector_symbols;
  logic             link_enable;
  logic             cfg_command_valid, cfg_command_ready, cfg_pending, cfg_owner_sequencer, cfg_done;
  logic [31:0]      cfg_command;
  logic [7:0]       cfg_read_data;
  logic             host_irq;
  logic [2:0]       training, trained, train_req = '0;
  logic [2:0][7:0]  retrain_count;

  regs registers (
    .clk(ctrl_clk), .rst(ctrl_rst), .por_rst,
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rdata, .bus_busy, .bus_unmapped,
    .proc_clk, .proc_rst, .sector_enable, .sector_modulation, .sector_symbols, .link_enable,
    .sector_status, .link_status, .word_clk, .word_rst, .sample_drops,
    .cells_sent, .transform_drops, .transform_overflows, .store_overruns,
    .link_gear_clk, .link_rst, .link_cuts,
    .soft_reset, .reset_request, .proc_lock(proc_locked), .link_lock(link_locked),
    .proc_in_reset, .link_in_reset, .sector_in_reset, .converter_in_reset,
    .clock_good, .clock_lost, .clock_restored,
    .cfg_command_valid, .cfg_command, .cfg_command_ready, .cfg_pending, .cfg_owner_sequencer,
    .cfg_read_data, .cfg_done,
    .training, .trained, .retrain_count, .capture_aligned(aligned_gear), .capture_realign_gray(realign_gray_gear),
    .host_irq
  );

  // A second register file on the same inputs reads CLOCK_STATUS in every
  // cycle, so each access is placed against the levels as the register file
  // reads them.
  logic [31:0] observed_status;

  regs observer (
    .clk(ctrl_clk), .rst(ctrl_rst), .por_rst,
    .bus_read(1'b1), .bus_write(1'b0), .bus_addr(16'h0004), .bus_wdata('0),
    .bus_rdata(observed_status), .bus_busy(), .bus_unmapped(),
    .proc_clk, .proc_rst, .sector_enable(), .sector_modulation(), .sector_symbols(), .link_enable(),
    .sector_status, .link_status, .word_clk, .word_rst, .sample_drops,
    .cells_sent, .transform_drops, .transform_overflows, .store_overruns,
    .link_gear_clk, .link_rst, .link_cuts,
    .soft_reset(), .reset_request(), .proc_lock(proc_locked), .link_lock(link_locked),
    .proc_in_reset, .link_in_reset, .sector_in_reset, .converter_in_reset,
    .clock_good, .clock_lost, .clock_restored,
    .cfg_command_valid(), .cfg_command(), .cfg_command_ready(1'b0), .cfg_pending, .cfg_owner_sequencer,
    .cfg_read_data, .cfg_done,
    .training, .trained, .retrain_count, .capture_aligned(aligned_gear), .capture_realign_gray(realign_gray_gear),
    .host_irq()
  );

  logic        sequencer_valid, sequencer_ready, sequencer_done;
  logic [31:0] sequencer_command;
  logic        cfg_sclk, cfg_sdio_out, cfg_sdio_oe;
  logic [2:0]  cfg_cs_n;

  capture_seq capture_sequencer (
    .clk(ctrl_clk), .rst(por_rst), .bus_rst(ctrl_rst),
    .train_req, .aligned(aligned_gear), .converter_in_reset,
    .sequencer_valid, .sequencer_command, .sequencer_ready, .sequencer_done,
    .training, .trained, .retrain_count
  );

  cfg_bus configuration_bus (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .host_valid(cfg_command_valid), .host_command(cfg_command), .host_ready(cfg_command_ready),
    .host_done(cfg_done), .host_read_data(cfg_read_data),
    .sequencer_valid, .sequencer_command, .sequencer_ready, .sequencer_done, .sequencer_read_data(),
    .pending(cfg_pending), .owner_sequencer(cfg_owner_sequencer),
    .cfg_sclk, .cfg_cs_n, .cfg_sdio_out, .cfg_sdio_oe, .cfg_sdio_in(1'b1)
  );

  // configuration frames per converter
  logic [23:0] frames [3][$];

  for (genvar k = 0; k < 3; k++) begin : g_frames
    logic [23:0] frame;
    always @(negedge cfg_cs_n[k]) frame = '0;
    always @(posedge cfg_sclk) if (!cfg_cs_n[k]) frame = {frame[22:0], cfg_sdio_out};
    always @(posedge cfg_cs_n[k]) frames[k].push_back(frame);
  end

  localparam logic [23:0] ENTER_LOW = 24'h0019_80;

  // restart steps, from the DLL freeze to its release
  int freeze_rises [3] = '{0, 0, 0};
  int freeze_falls [3] = '{0, 0, 0};
  int good_rises [3]   = '{0, 0, 0};

  for (genvar k = 0; k < 3; k++) begin : g_steps
    always @(posedge conv_dll_freeze[k]) freeze_rises[k]++;
    always @(negedge conv_dll_freeze[k]) freeze_falls[k]++;
    always @(posedge clock_good[k]) good_rises[k]++;
  end

  // CYCLES AND LEVELS
  // Cycle n runs from the n-th rising ctrl edge to the next. The levels of
  // cycle n are taken at its falling edge, and the observer's answer for
  // cycle n at the falling edge of cycle n + 1.
  localparam int TRACE = 8192;

  int          cycle = 0;
  logic [31:0] status_trace [TRACE];
  logic [2:0]  sector_trace [TRACE];
  logic        ctrl_trace [TRACE];
  int          spi_write_cycle = -1;
  logic        spi_write_busy;
  int          errors = 0, passes = 0;

  always @(posedge ctrl_clk) cycle++;

  always @(negedge ctrl_clk) begin
    status_trace[(cycle - 1) % TRACE] = observed_status;
    sector_trace[cycle % TRACE]       = sector_in_reset;
    ctrl_trace[cycle % TRACE]         = ctrl_rst;
    if (spi_write_cycle == cycle - 1) spi_write_busy = bus_busy;
    if (port_write) spi_write_cycle = cycle;
    if ((port_read || port_write) && (bench_read || bench_write)) begin
      errors++;
      $display("FAIL at %0.1f us: bench and port strobe in one cycle", $realtime / 1000.0);
    end
  end

  // CHECKS
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0.1f us: %s", $realtime / 1000.0, message);
    end else begin
      passes++;
      $display("ok   %s", message);
    end
  endtask

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000, INT_STATUS = 16'h0002, INT_ENABLE = 16'h0003,
                          CLOCK_STATUS = 16'h0004, DOMAIN_RESET = 16'h0005, LINK_CONTROL = 16'h0006,
                          LINK_STATUS = 16'h0007, CFG_COMMAND = 16'h0008, CFG_STATUS = 16'h0009,
                          LINK_CUTS = 16'h000A;
  localparam int SECTOR_CONTROL = 0, SECTOR_RESET = 1, SAMPLE_DROPS = 2, SECTOR_STATUS = 3,
                 CAPTURE_STATUS = 4, CELLS_SENT = 5, TRANSFORM_DROPS = 6, TRANSFORM_OVERFLOWS = 7,
                 STORE_OVERRUNS = 8;

  function automatic logic [15:0] sector_reg(input int k, input int offset);
    return 16'(16'h10 * (k + 1) + offset);
  endfunction

  function automatic string name_of(input logic [15:0] address);
    string names [11] = '{"ID", "VERSION", "INT_STATUS", "INT_ENABLE", "CLOCK_STATUS", "DOMAIN_RESET",
                          "LINK_CONTROL", "LINK_STATUS", "CFG_COMMAND", "CFG_STATUS", "LINK_CUTS"};
    string sector_names [9] = '{"SECTOR_CONTROL", "SECTOR_RESET", "SAMPLE_DROPS", "SECTOR_STATUS",
                                "CAPTURE_STATUS", "CELLS_SENT", "TRANSFORM_DROPS", "TRANSFORM_OVERFLOWS",
                                "STORE_OVERRUNS"};
    if (address < 16'h000B) return names[address];
    if (address[3:0] < 4'd9) return $sformatf("%s(%0d)", sector_names[address[3:0]], address[5:4] - 1);
    return $sformatf("0x%04h", address);
  endfunction

  // BUS ACCESSES
  // Each task starts on a falling ctrl edge. An access strobes in the cycle
  // of that edge and takes the answer at the next falling edge.
  task automatic next_cycle();
    @(negedge ctrl_clk);
  endtask

  task automatic wait_cycle(input int target, input string message);
    if (cycle > target) begin
      errors++;
      $display("FAIL at %0.1f us: cycle %0d already passed for %s", $realtime / 1000.0, target, message);
    end
    while (cycle < target) next_cycle();
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] rdata, output logic busy, output logic unmapped);
    bench_read  = !write;
    bench_write = write;
    bench_addr  = address;
    bench_wdata = value;
    next_cycle();
    bench_read  = 0;
    bench_write = 0;
    rdata    = bus_rdata;
    busy     = bus_busy;
    unmapped = bus_unmapped;
  endtask

  task automatic bus_write_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic        busy, unmapped;
    access(1, address, value, rdata, busy, unmapped);
    if (busy || unmapped) begin
      errors++;
      $display("FAIL at %0.1f us: setup write of %s refused", $realtime / 1000.0, name_of(address));
    end
  endtask

  task automatic bus_read_word(input logic [15:0] address, output logic [31:0] rdata, output logic busy);
    logic unmapped;
    access(0, address, '0, rdata, busy, unmapped);
  endtask

  task automatic wait_us(input real us);
    repeat (int'(us * 1000.0 / 22.32)) next_cycle();
  endtask

  // SPI HOST
  // SCK is driven from the falling ctrl edge at 4.48 MHz, so an access lands
  // a fixed number of cycles after the transaction starts.
  localparam int SCK_HALF = 5;

  task automatic half_period();
    repeat (SCK_HALF) next_cycle();
  endtask

  task automatic send_nibble(input logic [3:0] value);
    host_io = value;
    half_period();
    qspi_sck = 1;
    half_period();
    qspi_sck = 0;
  endtask

  task automatic spi_begin(input logic [7:0] command);
    qspi_cs_n  = 0;
    host_io_oe = 1;
    send_nibble(command[7:4]);
    send_nibble(command[3:0]);
  endtask

  task automatic spi_end();
    half_period();
    qspi_cs_n  = 1;
    host_io_oe = 0;
    repeat (4 * SCK_HALF) next_cycle();
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    spi_begin(8'h02);
    for (int n = 3; n >= 0; n--) send_nibble(address[4*n +: 4]);
    for (int n = 7; n >= 0; n--) send_nibble(data[4*n +: 4]);
    spi_end();
  endtask

  task automatic receive(input int nibbles, output logic [79:0] value);
    value = '0;
    for (int n = 0; n < nibbles; n++) begin
      half_period();
      value    = {value[75:0], qspi_io_in};
      qspi_sck = 1;
      half_period();
      qspi_sck = 0;
    end
  endtask

  // a read that takes the given number of nibbles after the dummy cycles
  task automatic spi_read(input logic [15:0] address, input int nibbles, output logic [79:0] value);
    spi_begin(8'h0B);
    for (int n = 3; n >= 0; n--) send_nibble(address[4*n +: 4]);
    host_io_oe = 0;
    send_nibble(4'hF);
    send_nibble(4'hF);
    receive(nibbles, value);
    spi_end();
  endtask

  task automatic spi_status(output logic [7:0] status);
    logic [79:0] value;
    spi_begin(8'h05);
    host_io_oe = 0;
    send_nibble(4'hF);
    send_nibble(4'hF);
    receive(2, value);
    status = value[7:0];
    spi_end();
  endtask

  // RESETS
  typedef enum int {PROC, LINK, CONVERTER, SECTOR, ENABLE, CTRL} reset_kind_t;
  typedef enum int {ANSWERED, BUSY, ACCEPTED, REFUSED} outcome_t;
  typedef enum int {RISE, FALL} anchor_t;

  localparam int HOLD = 40;   // cycles between the writes that raise and clear a sector reset

  logic [13:0] held_sector [3] = '{14'h2E01, 14'h2E01, 14'h2E01};
  logic        held_link = 1'b1;
  logic [2:0]  held_soft = '0;
  int          rise_delay [6][3];
  int          fall_delay [6][3];

  function automatic string kind_name(input reset_kind_t kind, input int k);
    unique case (kind)
      PROC:      return "proc";
      LINK:      return "link gear";
      CONVERTER: return $sformatf("converter %0d", k);
      SECTOR:    return $sformatf("sector %0d soft", k);
      ENABLE:    return $sformatf("sector %0d enable", k);
      default:   return "ctrl";
    endcase
  endfunction

  function automatic string slot_name(input anchor_t anchor, input int offset);
    if (anchor == RISE) return offset < 0 ? "cycle before the rise" : $sformatf("rise + %0d", offset);
    if (offset == -1) return "last cycle in reset";
    if (offset == 0)  return "first cycle after";
    return $sformatf("first cycle after + %0d", offset);
  endfunction

  // level in cycle n as the register file reads it
  function automatic bit level_at(input reset_kind_t kind, input int k, input int n);
    unique case (kind)
      PROC:             return status_trace[n % TRACE][11];
      LINK:             return status_trace[n % TRACE][12];
      CONVERTER:        return status_trace[n % TRACE][8 + k];
      SECTOR, ENABLE:   return sector_trace[n % TRACE][k];
      default:          return ctrl_trace[n % TRACE];
    endcase
  endfunction

  // start and release writes of a reset
  task automatic raise(input reset_kind_t kind, input int k);
    unique case (kind)
      PROC:      bus_write_word(DOMAIN_RESET, 32'h02);
      LINK:      bus_write_word(DOMAIN_RESET, 32'h04);
      CONVERTER: bus_write_word(DOMAIN_RESET, 32'h10 << k);
      SECTOR:    begin bus_write_word(sector_reg(k, SECTOR_RESET), 1); held_soft[k] = 1; end
      ENABLE:    begin held_sector[k][0] = 0; bus_write_word(sector_reg(k, SECTOR_CONTROL), 32'(held_sector[k])); end
      default:   bus_write_word(DOMAIN_RESET, 32'h01);
    endcase
  endtask

  task automatic clear(input reset_kind_t kind, input int k);
    if (kind == SECTOR) begin
      bus_write_word(sector_reg(k, SECTOR_RESET), 0);
      held_soft[k] = 0;
    end else if (kind == ENABLE) begin
      held_sector[k][0] = 1;
      bus_write_word(sector_reg(k, SECTOR_CONTROL), 32'(held_sector[k]));
    end
  endtask

  function automatic bit released_by_write(input reset_kind_t kind);
    return kind == SECTOR || kind == ENABLE;
  endfunction

  // wait for fresh copies and a trained converter
  task automatic settle(input reset_kind_t kind, input int k);
    wait_us(3.0);
    if (kind == CONVERTER) begin
      for (int n = 0; n < 20000 && !trained[k]; n++) next_cycle();
      check(trained[k], $sformatf("converter %0d trained again", k));
      wait_us(1.0);
    end
  endtask

  // Raise and release the reset once and find its rise and fall in cycles
  // from the writes.
  task automatic calibrate(input reset_kind_t kind, input int k);
    int    start, release_write, risen, fallen;
    string reference;
    start = cycle;
    raise(kind, k);
    release_write = start;
    if (released_by_write(kind)) begin
      wait_cycle(start + HOLD, "release");
      release_write = cycle;
      clear(kind, k);
    end
    wait_us(2.0);
    risen  = -1;
    fallen = -1;
    for (int n = start; n < cycle - 2; n++) begin
      if (risen < 0 && level_at(kind, k, n)) risen = n;
      if (risen >= 0 && fallen < 0 && !level_at(kind, k, n)) fallen = n;
    end
    rise_delay[kind][k] = risen - start;
    fall_delay[kind][k] = fallen - release_write;
    reference = "it";
    if (released_by_write(kind)) reference = "the release write";
    check(risen > 0 && fallen > risen, $sformatf("%s reset: level rises %0d cycles after its write, falls %0d cycles after %s",
          kind_name(kind, k), risen - start, fallen - release_write, reference));
    settle(kind, k);
  endtask

  // epoch of the domain that clears a register, -1 for none
  function automatic int epoch_of(input logic [15:0] address);
    if (address == LINK_STATUS) return proc_epoch;
    if (address == LINK_CUTS)   return link_epoch;
    if (address >= 16'h0010 && address[3:0] <= 4'd8) begin
      int k = address[5:4] - 1;
      unique case (int'(address[3:0]))
        SAMPLE_DROPS:                                          return word_epoch[k];
        SECTOR_STATUS, CELLS_SENT, TRANSFORM_DROPS, TRANSFORM_OVERFLOWS: return proc_epoch;
        STORE_OVERRUNS:                                        return sector_epoch[k];
        default: ;
      endcase
    end
    return -1;
  endfunction

  function automatic bit is_copy(input logic [15:0] address);
    return epoch_of(address) >= 0;
  endfunction

  function automatic bit proc_setting(input logic [15:0] address);
    return address == LINK_CONTROL || (address >= 16'h0010 && address[3:0] == 4'(SECTOR_CONTROL));
  endfunction

  // new word for a write that must show whether it was taken
  function automatic logic [31:0] new_word(input logic [15:0] address, input reset_kind_t kind, input int k,
                                           input int trial);
    if (address == LINK_CONTROL) return 32'(!held_link);
    if (address == INT_ENABLE)   return 32'(trial % 127 + 1);
    if (address[3:0] == 4'(SECTOR_RESET)) return (kind == SECTOR && address == sector_reg(k, SECTOR_RESET))
                                                 ? 32'(held_soft[k]) : 32'h1;
    return {18'b0, 6'(trial % 62 + 1), 2'b00, 2'(trial % 4), 3'b000, 1'b1};
  endfunction

  function automatic logic [31:0] held_value(input logic [15:0] address);
    if (address == LINK_CONTROL)                  return 32'(held_link);
    if (address[3:0] == 4'(SECTOR_CONTROL))       return 32'(held_sector[address[5:4] - 1]);
    if (address[3:0] == 4'(SECTOR_RESET))         return 32'(held_soft[address[5:4] - 1]);
    return '0;
  endfunction

  // One reset with one access placed at a slot of its level.
  int trial_count = 0;

  task automatic trial(input reset_kind_t kind, input int k, input bit write, input logic [15:0] address,
                       input anchor_t anchor, input int offset, input outcome_t expected);
    int          start, release_write, fall_cycle, target, epoch_before, landed;
    logic [31:0] value, rdata, readback, previous;
    logic        busy, unmapped;
    logic [7:0]  retrains_before;
    bit          was_trained, placed;
    string       label, access_name;

    trial_count++;
    access_name  = "read";
    if (write) access_name = "write";
    label        = $sformatf("%s reset, %s %s in the %s", kind_name(kind, k), access_name,
                             name_of(address), slot_name(anchor, offset));
    value        = new_word(address, kind, k, trial_count);
    if (kind == SECTOR && address == sector_reg(k, SECTOR_RESET)) value = 32'(anchor == RISE);
    previous     = held_value(address);
    epoch_before = epoch_of(address);
    retrains_before = retrain_count[k];
    was_trained  = trained[k];

    // ctrl state that its reset must clear
    if (kind == CTRL) begin
      bus_write_word(INT_ENABLE, 32'h7F);
      bus_write_word(CFG_COMMAND, {2'd3, 1'b1, 8'h00, 13'h0001, 8'h00});
      wait_us(8.0);
    end

    start         = cycle;
    release_write = start + HOLD;
    fall_cycle    = (released_by_write(kind) ? release_write : start) + fall_delay[kind][k];
    target        = anchor == RISE ? start + rise_delay[kind][k] + offset : fall_cycle + offset;
    if (target == start || (released_by_write(kind) && target == release_write) || target < start) begin
      check(0, {label, ": slot falls on a write of the reset"});
      return;
    end

    raise(kind, k);
    if (released_by_write(kind) && target > release_write) begin
      wait_cycle(release_write, label);
      clear(kind, k);
    end
    wait_cycle(target, label);
    if (kind == CTRL) check(!ctrl_rst, {label, ": port out of reset"});
    access(write, address, value, rdata, busy, unmapped);
    if (write && !busy && !unmapped) begin
      if (address == LINK_CONTROL) held_link = value[0];
      else if (address[3:0] == 4'(SECTOR_CONTROL)) held_sector[address[5:4] - 1] = value[13:0];
      else if (address[3:0] == 4'(SECTOR_RESET))   held_soft[address[5:4] - 1] = value[0];
    end

    // capture restart, from the next cycle
    if (address[3:0] == 4'(CAPTURE_STATUS) && address >= 16'h0010 && anchor == FALL && offset == 0) begin
      logic [31:0] following;
      logic        following_busy;
      bus_read_word(address, following, following_busy);
      check(!following_busy && following[30] && following[15:8] == retrains_before + 8'(was_trained),
            $sformatf("%s: next cycle training again, %0d trainings after the first (%08h)", label,
                      retrains_before + 8'(was_trained), following));
    end
    if (released_by_write(kind) && target < release_write) begin
      wait_cycle(release_write, label);
      clear(kind, k);
    end

    // later answers, polled from the first cycle after, hold the counts since the reset
    if (is_copy(address) && !write) begin
      logic [31:0] later;
      logic        later_busy;
      if (cycle < fall_cycle) wait_cycle(fall_cycle, label);
      landed = -1;
      for (int attempt = 0; attempt < 200 && landed < 0; attempt++) begin
        bus_read_word(address, later, later_busy);
        if (!later_busy) landed = attempt;
        else repeat (3) next_cycle();
      end
      check(landed >= 0 && later[15:12] == 4'(epoch_of(address)),
            $sformatf("%s: answered afterwards with the counts since the reset (%08h)", label, later));
    end

    wait_us(1.0);

    // access placed in the intended cycle
    placed = anchor == RISE ? (!level_at(kind, k, target - offset - 1) && level_at(kind, k, target - offset))
                            : (level_at(kind, k, target - offset - 1) && !level_at(kind, k, target - offset));
    check(placed, $sformatf("%s: placed in cycle %0d", label, target));

    // outcome
    unique case (expected)
      ANSWERED: begin
        check(!busy && !unmapped, $sformatf("%s: answered (%08h)", label, rdata));
        if (is_copy(address) && !busy && anchor == RISE && offset < 0)
          check(rdata[15:12] == 4'(epoch_before), $sformatf("%s: word from before the reset", label));
        if (proc_setting(address) || address[3:0] == 4'(SECTOR_RESET) && address >= 16'h0010)
          check(rdata == previous, $sformatf("%s: live setting %08h", label, previous));
      end
      BUSY:     check(busy, {label, ": busy"});
      ACCEPTED: check(!busy && !unmapped, {label, ": accepted"});
      REFUSED:  check(busy, {label, ": refused (BUSY)"});
    endcase

    if (kind == CTRL && !write && anchor == FALL && offset == 0
        && (address == INT_STATUS || address == INT_ENABLE || address == CFG_COMMAND || address == CFG_STATUS))
      check((address == CFG_STATUS ? 32'({rdata[31], rdata[7:0]}) : rdata) == 0,
            $sformatf("%s: reads as cleared (%08h)", label, rdata));
    if (address >= 16'h0010 && address[3:0] == 4'(CAPTURE_STATUS) && anchor == FALL && offset == 0)
      check(rdata[31:16] == 0 && rdata[7:0] == 0 && rdata[30:29] == 0,
            $sformatf("%s: bits 31:16, 30:29 and 7:0 zero (%08h)", label, rdata));

    settle(kind, k);

    // readback and proc after a write
    if (write && (proc_setting(address) || address[3:0] == 4'(SECTOR_RESET) || address == INT_ENABLE)) begin
      logic [31:0] expected_word;
      expected_word = expected == ACCEPTED ? value : previous;
      if (address == INT_ENABLE) expected_word = kind == CTRL ? 32'h0 : value;
      if (address[3:0] == 4'(SECTOR_RESET) && address >= 16'h0010) expected_word = held_value(address);
      bus_read_word(address, readback, busy);
      check(!busy && readback == expected_word,
            $sformatf("%s: readback %08h, expected %08h", label, readback, expected_word));
      if (address == LINK_CONTROL)
        check(link_enable == expected_word[0], $sformatf("%s: proc has link enable %0d", label, expected_word[0]));
      else if (address[3:0] == 4'(SECTOR_CONTROL)) begin
        int s = address[5:4] - 1;
        check({sector_symbols[s], 2'b00, sector_modulation[s], 3'b000, sector_enable[s]} == expected_word[13:0],
              $sformatf("%s: proc has the word %04h", label, expected_word[13:0]));
      end
    end

    // a soft reset set by the trial is cleared again
    if (held_soft != '0 && kind != SECTOR) begin
      for (int s = 0; s < 3; s++)
        if (held_soft[s]) begin
          bus_write_word(sector_reg(s, SECTOR_RESET), 0);
          held_soft[s] = 0;
        end
      settle(kind, k);
    end
  endtask

  // PLAN
  // One entry per trial, run by a single call of trial, which keeps the
  // generated model small.
  typedef struct {
    reset_kind_t kind;
    int          k;
    bit          write;
    logic [15:0] address;
    anchor_t     anchor;
    int          offset;
    outcome_t    expected;
  } plan_t;

  plan_t plan [$];

  function automatic void add(input reset_kind_t kind, input int k, input bit write, input logic [15:0] address,
                              input anchor_t anchor, input int offset, input outcome_t expected);
    plan.push_back('{kind, k, write, address, anchor, offset, expected});
  endfunction

  // the four cycles around the ends of the level
  function automatic void four_slots(input reset_kind_t kind, input int k, input bit write, input logic [15:0] address,
                                     input outcome_t before_rise, input outcome_t at_rise, input outcome_t last_in,
                                     input outcome_t first_after);
    add(kind, k, write, address, RISE, -1, before_rise);
    add(kind, k, write, address, RISE, 0, at_rise);
    add(kind, k, write, address, FALL, -1, last_in);
    add(kind, k, write, address, FALL, 0, first_after);
  endfunction

  // SECTORS HELD FROM POWER-ON
  // Power-on begins a restart of every converter, so each sector must be
  // held, and its copies read BUSY, until its converter is first trained.
  localparam int ANSWER_CYCLES = 90;       // 2 us for sector_hold to fall and a status word to land

  bit power_on_phase  = 1'b1;
  int held_from [3]   = '{-1, -1, -1};
  int trained_at [3]  = '{-1, -1, -1};
  int held_errors [3] = '{0, 0, 0};

  always @(negedge ctrl_clk)
    if (!por_rst && power_on_phase)
      for (int k = 0; k < 3; k++) begin
        if (held_from[k] < 0) held_from[k] = cycle;
        // the cycle after the one that sees trained may still hold the sector
        if (trained_at[k] < 0 ? !soft_reset[k] : cycle > trained_at[k] + 1 && soft_reset[k]) begin
          if (held_errors[k] < 3)
            $display("FAIL at %0.1f us: sector %0d soft reset %0d in cycle %0d, converter trained in cycle %0d",
                     $realtime / 1000.0, k, soft_reset[k], cycle, trained_at[k]);
          held_errors[k]++;
        end
        if (trained_at[k] < 0 && trained[k]) trained_at[k] = cycle;
      end

  int bit29_at [3]         = '{-1, -1, -1};
  int answered_at [3][2]   = '{'{-1, -1}, '{-1, -1}, '{-1, -1}};
  int busy_errors [3]      = '{0, 0, 0};
  int clock_good_reads [3] = '{0, 0, 0};    // BUSY with the converter clock good, before bit 29

  task automatic poll_sectors();
    logic [31:0] value;
    logic        value_busy;
    int          offsets [2] = '{SECTOR_STATUS, STORE_OVERRUNS};
    for (int k = 0; k < 3; k++) begin
      bus_read_word(sector_reg(k, CAPTURE_STATUS), value, value_busy);
      if (bit29_at[k] < 0 && !value_busy && value[29]) bit29_at[k] = cycle - 1;
      for (int r = 0; r < 2; r++) begin
        bus_read_word(sector_reg(k, offsets[r]), value, value_busy);
        if (bit29_at[k] < 0) begin
          if (!value_busy) begin
            if (busy_errors[k] < 3)
              $display("FAIL at %0.1f us: %s answered %08h before CAPTURE_STATUS bit 29", $realtime / 1000.0,
                       name_of(sector_reg(k, offsets[r])), value);
            busy_errors[k]++;
          end else if (clock_good[k]) begin
            clock_good_reads[k]++;
          end
        end else if (!value_busy && answered_at[k][r] < 0) begin
          answered_at[k][r] = cycle - 1;
        end else if (value_busy && answered_at[k][r] >= 0) begin
          if (busy_errors[k] < 3)
            $display("FAIL at %0.1f us: %s busy again after the converter was trained", $realtime / 1000.0,
                     name_of(sector_reg(k, offsets[r])));
          busy_errors[k]++;
        end
      end
    end
  endtask

  task automatic poll_for(input int cycles);
    int stop = cycle + cycles;
    while (cycle < stop) poll_sectors();
  endtask

  // SEQUENCE
  logic [7:0]  status;
  logic [31:0] data;
  logic        busy;
  logic [79:0] words;

  initial begin
    int first_read;
    #1000;
    word_clock_run = 3'b011;
    bit_clock_run  = 3'b011;
    reset_n = 1;
    fork
      begin
        #1000;
        proc_lock = 1;
        link_lock = 1;
      end
    join_none
    do next_cycle(); while (ctrl_rst);
    first_read = cycle;

    // no event from a clock never seen present
    for (int start = cycle; cycle < start + 20000 && clock_good[1:0] != 2'b11; ) poll_sectors();
    poll_for(int'(40.0 * 1000.0 / 22.32));
    bus_read_word(INT_STATUS, data, busy);
    check(!busy && data[2] == 0 && data[5] == 0, $sformatf("converter 2 never present raises nothing (%08h)", data));
    word_clock_run[2] = 1;
    bit_clock_run[2]  = 1;
    for (int start = cycle; cycle < start + 20000 && trained != 3'b111; ) poll_sectors();
    check(trained == 3'b111, "every converter trained after power-on");
    poll_for(int'(2.0 * 1000.0 / 22.32) + ANSWER_CYCLES);
    power_on_phase = 1'b0;

    for (int k = 0; k < 3; k++) begin
      check(held_errors[k] == 0 && held_from[k] >= 0 && held_from[k] < first_read && trained_at[k] > 0,
            $sformatf("sector %0d soft reset from the first cycle after power-on (%0d) until converter %0d was trained (cycle %0d), then released",
                      k, held_from[k], k, trained_at[k]));
      check(busy_errors[k] == 0 && bit29_at[k] > 0 && clock_good_reads[k] > 0,
            $sformatf("sector %0d: SECTOR_STATUS and STORE_OVERRUNS busy from cycle %0d until CAPTURE_STATUS bit 29 in cycle %0d (%0d reads with the clock good), not busy once answered",
                      k, first_read, bit29_at[k], clock_good_reads[k]));
      for (int r = 0; r < 2; r++)
        check(answered_at[k][r] > 0 && answered_at[k][r] - bit29_at[k] <= ANSWER_CYCLES,
              $sformatf("sector %0d: %s answered %0d cycles after bit 29", k,
                        name_of(sector_reg(k, r == 0 ? SECTOR_STATUS : STORE_OVERRUNS)),
                        answered_at[k][r] - bit29_at[k]));
    end
    bus_write_word(INT_STATUS, 32'h7F);

    // FIRST AND LAST CYCLES OF EACH RESET
    calibrate(PROC, 0);
    calibrate(LINK, 0);
    for (int k = 0; k < 3; k++) calibrate(CONVERTER, k);
    calibrate(SECTOR, 1);
    calibrate(ENABLE, 2);
    calibrate(CTRL, 0);

    // proc
    four_slots(PROC, 0, 1, sector_reg(0, SECTOR_CONTROL), ACCEPTED, REFUSED, REFUSED, REFUSED);
    four_slots(PROC, 0, 1, LINK_CONTROL, ACCEPTED, REFUSED, REFUSED, REFUSED);
    four_slots(PROC, 0, 1, sector_reg(0, SECTOR_RESET), ACCEPTED, ACCEPTED, ACCEPTED, ACCEPTED);
    four_slots(PROC, 0, 1, INT_ENABLE, ACCEPTED, ACCEPTED, ACCEPTED, ACCEPTED);
    four_slots(PROC, 0, 0, sector_reg(0, SECTOR_CONTROL), ANSWERED, ANSWERED, ANSWERED, ANSWERED);
    four_slots(PROC, 0, 0, LINK_CONTROL, ANSWERED, ANSWERED, ANSWERED, ANSWERED);
    four_slots(PROC, 0, 0, LINK_STATUS, ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(PROC, 0, 0, sector_reg(0, CELLS_SENT), ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(PROC, 0, 0, sector_reg(0, TRANSFORM_DROPS), ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(PROC, 0, 0, sector_reg(0, TRANSFORM_OVERFLOWS), ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(PROC, 0, 0, sector_reg(0, SECTOR_STATUS), ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(PROC, 0, 0, sector_reg(0, STORE_OVERRUNS), ANSWERED, ANSWERED, BUSY, BUSY);
    add(PROC, 0, 0, LINK_STATUS, RISE, 1, BUSY);
    add(PROC, 0, 0, sector_reg(0, SECTOR_STATUS), RISE, 1, ANSWERED);
    add(PROC, 0, 0, sector_reg(0, SECTOR_STATUS), RISE, 2, BUSY);
    add(PROC, 0, 0, sector_reg(0, STORE_OVERRUNS), RISE, 1, ANSWERED);
    add(PROC, 0, 0, sector_reg(0, STORE_OVERRUNS), RISE, 2, BUSY);

    // link gear
    four_slots(LINK, 0, 0, LINK_CUTS, ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(LINK, 0, 0, LINK_STATUS, ANSWERED, ANSWERED, ANSWERED, ANSWERED);
    four_slots(LINK, 0, 1, LINK_CONTROL, ACCEPTED, ACCEPTED, ACCEPTED, ACCEPTED);
    four_slots(LINK, 0, 1, INT_ENABLE, ACCEPTED, ACCEPTED, ACCEPTED, ACCEPTED);
    add(LINK, 0, 0, LINK_CUTS, RISE, 1, BUSY);

    // converter word and gear domains
    for (int k = 0; k < 3; k++) begin
      four_slots(CONVERTER, k, 0, sector_reg(k, SAMPLE_DROPS), ANSWERED, ANSWERED, BUSY, BUSY);
      four_slots(CONVERTER, k, 0, sector_reg(k, CAPTURE_STATUS), ANSWERED, BUSY, BUSY, ANSWERED);
      four_slots(CONVERTER, k, 1, sector_reg(k, SECTOR_CONTROL), ACCEPTED, ACCEPTED, ACCEPTED, ACCEPTED);
      four_slots(CONVERTER, k, 1, sector_reg(k, SECTOR_RESET), ACCEPTED, ACCEPTED, ACCEPTED, ACCEPTED);
    end
    add(CONVERTER, 0, 0, sector_reg(0, SAMPLE_DROPS), RISE, 1, BUSY);

    // sector soft reset and enable bit
    four_slots(SECTOR, 1, 0, sector_reg(1, SECTOR_STATUS), ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(SECTOR, 1, 0, sector_reg(1, STORE_OVERRUNS), ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(SECTOR, 1, 0, sector_reg(1, CELLS_SENT), ANSWERED, ANSWERED, ANSWERED, ANSWERED);
    four_slots(SECTOR, 1, 1, sector_reg(1, SECTOR_CONTROL), ACCEPTED, ACCEPTED, ACCEPTED, ACCEPTED);
    four_slots(SECTOR, 1, 1, sector_reg(1, SECTOR_RESET), ACCEPTED, ACCEPTED, ACCEPTED, ACCEPTED);
    add(SECTOR, 1, 0, sector_reg(1, SECTOR_STATUS), RISE, 1, BUSY);
    four_slots(ENABLE, 2, 0, sector_reg(2, SECTOR_STATUS), ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(ENABLE, 2, 0, sector_reg(2, STORE_OVERRUNS), ANSWERED, ANSWERED, BUSY, BUSY);
    four_slots(ENABLE, 2, 1, sector_reg(2, SECTOR_RESET), ACCEPTED, ACCEPTED, ACCEPTED, ACCEPTED);

    // ctrl
    add(CTRL, 0, 1, INT_ENABLE, RISE, -1, ACCEPTED);
    add(CTRL, 0, 0, INT_STATUS, FALL, 0, ANSWERED);
    add(CTRL, 0, 0, INT_ENABLE, FALL, 0, ANSWERED);
    add(CTRL, 0, 0, CFG_COMMAND, FALL, 0, ANSWERED);
    add(CTRL, 0, 0, CFG_STATUS, FALL, 0, ANSWERED);
    add(CTRL, 0, 0, sector_reg(0, SECTOR_CONTROL), FALL, 0, ANSWERED);
    // The first access of a new transaction needs six nibbles, 1.2 us at 5 MHz.
    add(CTRL, 0, 0, LINK_STATUS, FALL, 54, ANSWERED);
    add(CTRL, 0, 0, LINK_CUTS, FALL, 54, ANSWERED);
    add(CTRL, 0, 0, sector_reg(0, CELLS_SENT), FALL, 54, ANSWERED);
    add(CTRL, 0, 0, sector_reg(0, SAMPLE_DROPS), FALL, 54, ANSWERED);
    add(CTRL, 0, 0, sector_reg(0, SECTOR_STATUS), FALL, 54, ANSWERED);

    foreach (plan[i])
      trial(plan[i].kind, plan[i].k, plan[i].write, plan[i].address, plan[i].anchor, plan[i].offset,
            plan[i].expected);

    // CONVERTER RESET DURING A SEQUENCER TRANSFER
    begin
      int start, count;
      bus_write_word(DOMAIN_RESET, 32'h20);
      wait_us(1.0);
      count = frames[1].size();
      for (int n = 0; n < 20000 && frames[1].size() < count + 2; n++) next_cycle();
      for (int n = 0; n < 1000 && cfg_cs_n[1]; n++) next_cycle();
      start = cycle;
      bus_write_word(DOMAIN_RESET, 32'h20);
      wait_cycle(start + fall_delay[CONVERTER][1], "converter 1 reset during a transfer");
      check(!cfg_cs_n[1], "converter 1 reset: the test mode write is still on the bus in the first cycle after");
      bus_read_word(sector_reg(1, CAPTURE_STATUS), data, busy);
      check(!busy && data[30:29] == 2'b00,
            $sformatf("converter 1 reset during a transfer: first cycle answered, bits 30:29 zero (%08h)", data));
      count = frames[1].size();
      for (int n = 0; n < 20000 && frames[1].size() < count + 2; n++) next_cycle();
      check(frames[1].size() >= count + 2 && frames[1][count + 1] == ENTER_LOW,
            $sformatf("converter 1 reset during a transfer: training restarts from the first entry write (%06h)",
                      frames[1][count + 1]));
      for (int n = 0; n < 20000 && !trained[1]; n++) next_cycle();
      wait_us(2.0);
    end

    // WRITES AROUND A PROC RESET THROUGH THE PORT
    begin
      int          start, land, landed;
      logic [15:0] address;
      logic [31:0] value, previous, readback;
      start = cycle;
      spi_write(INT_ENABLE, 32'h11);
      land = spi_write_cycle - start;
      check(land > 0, $sformatf("port write lands %0d cycles after its transaction starts", land));
      for (int target = 0; target < 2; target++) begin
        address = target == 0 ? sector_reg(0, SECTOR_CONTROL) : LINK_CONTROL;
        for (int offset = -1; offset <= 3; offset++) begin
          string label;
          bit    accepted;
          if (offset < 0) label = $sformatf("%s written through the port in the cycle before a proc reset", name_of(address));
          else            label = $sformatf("%s written through the port in rise + %0d of a proc reset", name_of(address), offset);
          accepted = offset < 0;
          trial_count++;
          value    = address == LINK_CONTROL ? 32'(!held_link) : {18'b0, 6'(trial_count % 62 + 1), 2'b00,
                                                                  2'(trial_count % 4), 3'b000, 1'b1};
          previous = held_value(address);
          spi_status(status);
          start = cycle;
          fork
            spi_write(address, value);
            begin
              wait_cycle(start + land - offset - rise_delay[PROC][0], label);
              bus_write_word(DOMAIN_RESET, 32'h02);
            end
          join
          landed = spi_write_cycle;
          check(landed == start + land && !level_at(PROC, 0, landed - offset - 1) && level_at(PROC, 0, landed - offset),
                $sformatf("%s: placed in cycle %0d", label, landed));
          if (accepted) check(!spi_write_busy, {label, ": accepted"});
          else          check(spi_write_busy, {label, ": refused (BUSY)"});
          spi_status(status);
          check(status == (accepted ? 8'h00 : 8'h04), $sformatf("%s: status command %02h", label, status));
          wait_us(3.0);
          spi_read(address, 10, words);
          readback = words[31:0];
          check(words[39:32] == 8'h00 && readback == (accepted ? value : previous),
                $sformatf("%s: readback %08h", label, readback));
          if (address == LINK_CONTROL)
            check(link_enable == readback[0], $sformatf("%s: proc has link enable %0d", label, readback[0]));
          else
            check({sector_symbols[0], 2'b00, sector_modulation[0], 3'b000, sector_enable[0]} == readback[13:0],
                  $sformatf("%s: proc has the word %04h", label, readback[13:0]));
          if (address == LINK_CONTROL) held_link = readback[0];
          else                         held_sector[0] = readback[13:0];
        end
      end
    end

    // READ AHEAD AT THE END OF THE MAP
    spi_status(status);
    spi_read(LINK_CUTS, 10, words);
    check(words[39:32] == 8'h00 && words[31:16] == 0, $sformatf("one-word read of LINK_CUTS answered (%010h)", words[39:0]));
    spi_status(status);
    check(status == 8'h00, $sformatf("one-word read of LINK_CUTS: no UNMAPPED at the status command (%02h)", status));
    spi_read(LINK_CUTS, 1, words);
    spi_status(status);
    check(status == 8'h00, $sformatf("read of LINK_CUTS cut in its status byte: no UNMAPPED (%02h)", status));
    spi_read(LINK_CUTS, 20, words);
    check(words[79:72] == 8'h00 && words[39:32] == 8'h02 && words[31:0] == 0,
          $sformatf("two-word read from LINK_CUTS: second word unmapped (%020h)", words));
    spi_status(status);
    check(status == 8'h02, $sformatf("two-word read from LINK_CUTS: UNMAPPED at the status command (%02h)", status));
    spi_read(LINK_CUTS, 11, words);
    spi_status(status);
    check(status == 8'h02, $sformatf("read from LINK_CUTS cut after the first nibble of the second status: UNMAPPED (%02h)", status));
    spi_read(16'h000B, 10, words);
    check(words[39:32] == 8'h02, $sformatf("one-word read of 0x000B unmapped (%010h)", words[39:0]));
    spi_status(status);
    check(status == 8'h02, $sformatf("one-word read of 0x000B: UNMAPPED at the status command (%02h)", status));
    // cut before the port drives the first status nibble
    spi_begin(8'h0B);
    for (int n = 3; n >= 0; n--) send_nibble(n == 0 ? 4'hB : 4'h0);
    host_io_oe = 0;
    send_nibble(4'hF);
    half_period();
    qspi_sck = 1;
    half_period();
    qspi_cs_n = 1;
    half_period();
    qspi_sck = 0;
    repeat (4 * SCK_HALF) next_cycle();
    spi_status(status);
    check(status == 8'h00, $sformatf("read of 0x000B cut before its status byte: no UNMAPPED (%02h)", status));

    // CONVERTER CLOCK EVENTS
    begin
      int          freeze_before, unfreeze_before, good_before, good_cycle;
      logic [2:0]  step_outputs;
      int          restored_cycle, start;
      logic [31:0] interrupts [int];
      bit          seen;

      // lost in normal output, then nothing more while stopped
      check(trained[1] && clock_good[1], "converter 1 in normal output");
      bus_write_word(INT_STATUS, 32'h7F);
      word_clock_run[1] = 0;
      bit_clock_run[1]  = 0;
      wait_us(10.0);
      bus_read_word(INT_STATUS, data, busy);
      check(data[1] && !data[4], $sformatf("clock lost in normal output sets INT_STATUS bit 1 (%08h)", data));
      bus_read_word(CLOCK_STATUS, data, busy);
      check(!data[3], $sformatf("clock lost clears CLOCK_STATUS bit 3 (%08h)", data));
      bus_write_word(INT_STATUS, 32'h7F);
      wait_us(60.0);
      bus_read_word(INT_STATUS, data, busy);
      check(!data[1] && !data[4], $sformatf("a stopped clock raises nothing more (%08h)", data));

      // lost while waiting for the clock to stay present
      freeze_before = freeze_rises[1];
      word_clock_run[1] = 1;
      bit_clock_run[1]  = 1;
      wait_us(3.0);
      word_clock_run[1] = 0;
      seen = 0;
      for (int n = 0; n < 400 && !seen; n++) begin
        wait_us(0.05);
        bus_read_word(INT_STATUS, data, busy);
        seen = data[1];
      end
      check(seen && freeze_rises[1] == freeze_before,
            $sformatf("clock lost in the 100 us wait sets INT_STATUS bit 1 (%08h, %0d restart steps begun)",
                      data, freeze_rises[1] - freeze_before));
      bus_write_word(INT_STATUS, 32'h7F);

      // Word clock lost in the edge clock restart steps. The steps begin
      // PRESENT_CYCLES after the clock is seen again, and the clock stops
      // 1 us into them.
      freeze_before = freeze_rises[1];
      good_before   = good_rises[1];
      word_clock_run[1] = 1;
      wait_us(PRESENT_CYCLES * 0.02232 + 1.5);
      step_outputs = {conv_eclk_stop[1], conv_div_rst[1], conv_dll_freeze[1]};
      word_clock_run[1] = 0;
      seen = 0;
      for (int n = 0; n < 400 && !seen; n++) begin
        wait_us(0.05);
        bus_read_word(INT_STATUS, data, busy);
        seen = data[1];
      end
      check(step_outputs[0], $sformatf("word clock stopped in the restart steps (stop, divider reset, freeze %03b)",
                                       step_outputs));
      check(seen && good_rises[1] == good_before && data[4] == 0,
            $sformatf("word clock lost in the restart steps sets INT_STATUS bit 1, no restore between (%08h)", data));
      bus_write_word(INT_STATUS, 32'h7F);

      // A bit clock missing at the check is not a new loss, so the failed
      // check raises nothing and the restart begins again.
      good_before     = good_rises[1];
      unfreeze_before = freeze_falls[1];
      word_clock_run[1] = 1;
      wait_us(PRESENT_CYCLES * 0.02232 + 1.5);
      step_outputs = {conv_eclk_stop[1], conv_div_rst[1], conv_dll_freeze[1]};
      bit_clock_run[1] = 0;
      seen = 0;
      for (int n = 0; n < 800 && !seen; n++) begin
        wait_us(0.05);
        bus_read_word(INT_STATUS, data, busy);
        seen = data[1] || data[4];
      end
      check(step_outputs[0], $sformatf("bit clock stopped in the restart steps (stop, divider reset, freeze %03b)",
                                       step_outputs));
      check(!seen && freeze_falls[1] != unfreeze_before && good_rises[1] == good_before,
            $sformatf("no bit clock in the check raises neither lost nor restored (%08h)", data));

      // restored one cycle after clock good rises
      misaligned[1]    = 1;
      bit_clock_run[1] = 1;
      bus_write_word(INT_STATUS, 32'h7F);
      start = cycle;
      while (!clock_good[1] && cycle - start < 6000) begin
        bus_read_word(INT_STATUS, data, busy);
        interrupts[cycle - 1] = data;
      end
      repeat (4) begin
        bus_read_word(INT_STATUS, data, busy);
        interrupts[cycle - 1] = data;
      end
      next_cycle();
      good_cycle     = -1;
      restored_cycle = -1;
      for (int n = start + 1; n < cycle - 1; n++) begin
        if (good_cycle < 0 && cycle - n < TRACE && status_trace[n % TRACE][3]) good_cycle = n;
        if (restored_cycle < 0 && interrupts.exists(n) && interrupts[n][4]) restored_cycle = n;
      end
      check(good_cycle > 0 && restored_cycle == good_cycle + 1,
            $sformatf("INT_STATUS bit 4 rises in cycle %0d, one after CLOCK_STATUS bit 3 in cycle %0d",
                      restored_cycle, good_cycle));

      // lost during the capture training
      for (int n = 0; n < 4000 && !training[1]; n++) next_cycle();
      wait_us(2.0);
      bus_read_word(sector_reg(1, CAPTURE_STATUS), data, busy);
      check(!busy && data[30], $sformatf("converter 1 training (%08h)", data));
      bus_write_word(INT_STATUS, 32'h7F);
      word_clock_run[1] = 0;
      bit_clock_run[1]  = 0;
      wait_us(10.0);
      bus_read_word(INT_STATUS, data, busy);
      check(data[1], $sformatf("clock lost during the capture training sets INT_STATUS bit 1 (%08h)", data));
      misaligned[1]     = 0;
      word_clock_run[1] = 1;
      bit_clock_run[1]  = 1;
      for (int n = 0; n < 20000 && !trained[1]; n++) next_cycle();
      check(clock_good == 3'b111 && trained == 3'b111, "every converter running at the end");
    end

    if (errors == 0) $display("PASS tb_regs");
    $display("%0d passed, %0d failed", passes, errors);
    if (errors != 0) $display("FAIL tb_regs: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #20ms;
    $display("FAIL tb_regs: time-out");
    $finish(1);
  end

endmodule
