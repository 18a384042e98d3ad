// Host port, register file and converter configuration bus on the ctrl clock.
module host_top
  import darter_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic por_rst,

  // pads
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  input  logic [3:0] qspi_io_in,
  output logic [3:0] qspi_io_out,
  output logic       qspi_io_oe,
  output logic       host_irq,
  output logic       cfg_sclk,
  output logic [2:0] cfg_cs_n,
  output logic       cfg_sdio_out,
  output logic       cfg_sdio_oe,
  input  logic       cfg_sdio_in,

  // configuration and status in proc
  input  logic                     proc_clk,
  input  logic                     proc_rst,
  output logic [NSECTOR-1:0]       sector_enable,
  output logic [NSECTOR-1:0][1:0]  sector_modulation,
  output logic [NSECTOR-1:0][5:0]  sector_symbols,
  output logic                     link_enable,
  input  logic [NSECTOR-1:0][31:0] sector_status,
  input  logic [31:0]              link_status,

  // converter word domains
  input  logic [NSECTOR-1:0]       word_clk,
  input  logic [NSECTOR-1:0]       word_rst,
  input  logic [NSECTOR-1:0][15:0] sample_drops,

  // counters in proc and the link gear domain
  input  logic [NSECTOR-1:0][31:0]           cells_sent,
  input  logic [NSECTOR-1:0][NANT-1:0][15:0] transform_drops,
  input  logic [NSECTOR-1:0][NANT-1:0][15:0] transform_overflows,
  input  logic [NSECTOR-1:0][15:0]           store_overruns,
  input  logic                               link_gear_clk,
  input  logic                               link_rst,
  input  logic [15:0]                        link_cuts,

  // reset control
  output logic [NSECTOR-1:0]       soft_reset,
  output logic [6:0]               reset_request,
  input  logic                     proc_lock,
  input  logic                     link_lock,
  input  logic                     proc_in_reset,
  input  logic                     link_in_reset,
  input  logic [NSECTOR-1:0]       sector_in_reset,
  input  logic [NSECTOR-1:0]       converter_in_reset,
  input  logic [NSECTOR-1:0]       clock_good,
  input  logic [NSECTOR-1:0]       clock_lost,
  input  logic [NSECTOR-1:0]       clock_restored,

  // capture units, gear domains
  input  logic [NSECTOR-1:0]       gear_clk,
  input  logic [NSECTOR-1:0]       gear_rst,
  input  logic [NSECTOR-1:0]       train_req,
  input  logic [NSECTOR-1:0]       capture_aligned,
  input  logic [NSECTOR-1:0][7:0]  capture_realign_gray,
  input  logic [NSECTOR-1:0][11:0] capture_offsets
);

  logic        bus_read, bus_write, bus_busy, bus_unmapped;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  logic        cfg_command_valid, cfg_command_ready, cfg_pending, cfg_owner_sequencer, cfg_done;
  logic [31:0] cfg_command;
  logic [7:0]  cfg_read_data;

  logic        sequencer_valid, sequencer_ready, sequencer_done;
  logic [31:0] sequencer_command;

  logic [NSECTOR-1:0]      training, training_done;
  logic [NSECTOR-1:0][7:0] retrain_count;

  host_spi host (
    .clk, .rst,
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rdata, .bus_busy, .bus_unmapped
  );

  regs registers (
    .clk, .rst, .por_rst,
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rdata, .bus_busy, .bus_unmapped,
    .proc_clk, .proc_rst, .sector_enable, .sector_modulation, .sector_symbols, .link_enable,
    .sector_status, .link_status, .word_clk, .word_rst, .sample_drops,
    .cells_sent, .transform_drops, .transform_overflows, .store_overruns,
    .link_gear_clk, .link_rst, .link_cuts,
    .soft_reset, .reset_request, .proc_lock, .link_lock,
    .proc_in_reset, .link_in_reset, .sector_in_reset, .converter_in_reset,
    .clock_good, .clock_lost, .clock_restored,
    .cfg_command_valid, .cfg_command, .cfg_command_ready, .cfg_pending, .cfg_owner_sequencer,
    .cfg_read_data, .cfg_done,
    .training, .trained(training_done), .retrain_count,
    .gear_clk, .gear_rst, .capture_aligned, .capture_realign_gray, .capture_offsets,
    .host_irq
  );

  // The sequencer keeps its training state through a ctrl reset and takes
  // that reset only to close its bus port.
  capture_seq capture_sequencer (
    .clk, .rst(por_rst), .bus_rst(rst),
    .train_req, .aligned(capture_aligned), .converter_in_reset,
    .sequencer_valid, .sequencer_command, .sequencer_ready, .sequencer_done,
    .training, .trained(training_done), .retrain_count
  );

  cfg_bus configuration_bus (
    .clk, .rst,
    .host_valid(cfg_command_valid), .host_command(cfg_command), .host_ready(cfg_command_ready),
    .host_done(cfg_done), .host_read_data(cfg_read_data),
    .sequencer_valid, .sequencer_command, .sequencer_ready, .sequencer_done, .sequencer_read_data(),
    .pending(cfg_pending), .owner_sequencer(cfg_owner_sequencer),
    .cfg_sclk, .cfg_cs_n, .cfg_sdio_out, .cfg_sdio_oe, .cfg_sdio_in
  );

endmodule
