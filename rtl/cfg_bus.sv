// Configuration bus master to the three converters, shared by the host and the capture sequencer.
module cfg_bus #(
  parameter int HALF_PERIOD = 4                // ctrl cycles per SCLK half period
) (
  input  logic        clk,
  input  logic        rst,

  // host commands from the register file
  input  logic        host_valid,
  input  logic [31:0] host_command,            // converter, read, address, data
  output logic        host_ready,
  output logic        host_done,               // one cycle
  output logic [7:0]  host_read_data,

  // capture sequencer
  input  logic        sequencer_valid,
  input  logic [31:0] sequencer_command,
  output logic        sequencer_ready,
  output logic        sequencer_done,          // one cycle
  output logic [7:0]  sequencer_read_data,

  output logic        pending,                 // a host command waits or runs
  output logic        owner_sequencer,         // the running transfer is the sequencer's

  output logic        cfg_sclk,
  output logic [2:0]  cfg_cs_n,
  output logic        cfg_sdio_out,
  output logic        cfg_sdio_oe,
  input  logic        cfg_sdio_in
);

  localparam int BITS = 24;
  localparam logic [$clog2(HALF_PERIOD)-1:0] TICK_LAST = $clog2(HALF_PERIOD)'(HALF_PERIOD - 1);

  typedef enum logic [1:0] {IDLE, SHIFT, GAP} state_t;

  state_t      state;
  logic [23:0] shift;
  logic [7:0]  capture;
  logic        reading;
  logic [4:0]  bit_count;
  logic [$clog2(HALF_PERIOD)-1:0] tick;
  logic        sdio_sample;

  // ARBITRATION
  // The sequencer wins when both ask in the same cycle. The loser's command
  // stays pending, and a running transfer is never cut.
  // Both ports are closed while rst is high, because the state register reads
  // IDLE during reset and would otherwise take a command it then loses. rst
  // leaves a reset synchronizer, so the gate adds no asynchronous path, and a
  // command is still accepted in the first cycle after release.
  logic start_sequencer, start_host, accepting;

  logic [31:0] command;

  assign accepting       = !rst && state == IDLE;
  assign command         = sequencer_valid ? sequencer_command : host_command;
  assign start_sequencer = accepting && sequencer_valid;
  assign start_host      = accepting && !sequencer_valid && host_valid;
  assign sequencer_ready = start_sequencer;
  assign host_ready      = start_host;
  assign pending         = host_valid || (state != IDLE && !owner_sequencer);

  always_ff @(posedge clk) sdio_sample <= cfg_sdio_in;

  // SHIFT ENGINE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state               <= IDLE;
      shift               <= '0;
      capture             <= '0;
      reading             <= 1'b0;
      bit_count           <= '0;
      tick                <= '0;
      owner_sequencer     <= 1'b0;
      cfg_sclk            <= 1'b0;
      cfg_cs_n            <= 3'b111;
      cfg_sdio_oe         <= 1'b0;
      host_done           <= 1'b0;
      sequencer_done      <= 1'b0;
      host_read_data      <= '0;
      sequencer_read_data <= '0;
    end else begin
      host_done      <= 1'b0;
      sequencer_done <= 1'b0;

      unique case (state)
        IDLE:
          if (start_sequencer || start_host) begin
            owner_sequencer <= start_sequencer;
            reading         <= command[29];
            shift           <= {command[29], 2'b00, command[20:8], command[7:0]};
            bit_count       <= '0;
            tick            <= '0;
            cfg_sdio_oe     <= 1'b1;
            for (int c = 0; c < 3; c++) cfg_cs_n[c] <= !(command[31:30] == 2'(c));
            state           <= SHIFT;
          end

        SHIFT: begin
          tick <= tick + 1'b1;
          if (tick == TICK_LAST) begin
            tick     <= '0;
            cfg_sclk <= !cfg_sclk;
            if (!cfg_sclk) begin
              capture <= {capture[6:0], sdio_sample};
            end else begin
              shift     <= {shift[22:0], 1'b0};
              bit_count <= bit_count + 1'b1;
              if (reading && bit_count == 5'd15) cfg_sdio_oe <= 1'b0;
              if (bit_count == 5'(BITS - 1)) state <= GAP;
            end
          end
        end

        GAP: begin
          cfg_cs_n    <= 3'b111;
          cfg_sdio_oe <= 1'b0;
          tick        <= tick + 1'b1;
          if (tick == TICK_LAST) begin
            state <= IDLE;
            if (owner_sequencer) begin
              sequencer_done      <= 1'b1;
              sequencer_read_data <= capture;
            end else begin
              host_done      <= 1'b1;
              host_read_data <= capture;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end

  assign cfg_sdio_out = shift[23];

endmodule
