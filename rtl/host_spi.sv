// Quad-SPI slave of the host port, SCK oversampled on the ctrl clock.
module host_spi (
  input  logic        clk,
  input  logic        rst,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  output logic        bus_read,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,       // one cycle after bus_read
  input  logic        bus_busy,        // one cycle after bus_read or bus_write
  input  logic        bus_unmapped     // one cycle after bus_read or bus_write
);

  localparam logic [7:0] CMD_WRITE  = 8'h02;
  localparam logic [7:0] CMD_READ   = 8'h0B;
  localparam logic [7:0] CMD_STATUS = 8'h05;

  // PIN SYNCHRONIZERS
  // These run without reset so that the pin levels are already known in the
  // first cycle after a ctrl reset ends.
  logic [5:0] pins_sync;
  logic       sck, selected;
  logic [3:0] io;
  logic       sck_last;
  logic       rise, fall;

  cdc_sync #(.WIDTH(6)) sync_pins (
    .clk(clk), .rst(1'b0),
    .d({qspi_sck, ~qspi_cs_n, qspi_io_in}),
    .q(pins_sync)
  );

  assign {sck, selected, io} = pins_sync;

  always_ff @(posedge clk) sck_last <= sck;

  assign rise = selected && sck && !sck_last;
  assign fall = selected && !sck && sck_last;

  // TRANSACTION STATE
  typedef enum logic [2:0] {WAIT_IDLE, COMMAND, ADDRESS, WRITE_DATA, DUMMY, READ_DATA, IGNORE} phase_t;

  phase_t      phase;
  logic [7:0]  command;
  logic [3:0]  count;
  logic [27:0] shift_in;
  logic [39:0] shift_out;
  logic [3:0]  nibbles_left;
  logic        load_pending;
  logic        status_only;
  logic        access_pending;   // bus answer due next cycle
  logic        read_pending;
  logic [31:0] read_word;
  logic [1:0]  read_status;
  logic        sticky_refused;
  logic        sticky_unmapped;
  logic        unmapped_loaded;  // unmapped word on the pins, not yet clocked in

  logic [7:0]  command_next;
  logic [15:0] address_next;
  logic [31:0] data_next;

  assign command_next = {command[3:0], io};
  assign address_next = {bus_addr[11:0], io};
  assign data_next    = {shift_in[27:0], io};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase           <= WAIT_IDLE;
      command         <= '0;
      count           <= '0;
      bus_read        <= 1'b0;
      bus_write       <= 1'b0;
      bus_addr        <= '0;
      qspi_io_oe      <= 1'b0;
      load_pending    <= 1'b0;
      status_only     <= 1'b0;
      access_pending  <= 1'b0;
      read_pending    <= 1'b0;
      read_word       <= '0;
      read_status     <= '0;
      sticky_refused  <= 1'b0;
      sticky_unmapped <= 1'b0;
      unmapped_loaded <= 1'b0;
      nibbles_left    <= '0;
      shift_out       <= '0;
      shift_in        <= '0;
      bus_wdata       <= '0;
    end else begin
      bus_read  <= 1'b0;
      bus_write <= 1'b0;

      // bus answers
      access_pending <= bus_read || bus_write;
      read_pending   <= bus_read;
      if (read_pending) begin
        read_word   <= bus_busy || bus_unmapped ? '0 : bus_rdata;
        read_status <= {bus_unmapped, bus_busy};
      end
      if (access_pending && !read_pending && (bus_busy || bus_unmapped))
        sticky_refused <= 1'b1;
      if (access_pending && !read_pending && bus_unmapped)
        sticky_unmapped <= 1'b1;

      // A transaction that was open across the reset stays in WAIT_IDLE to its end.
      if (!selected) begin
        phase           <= COMMAND;
        count           <= '0;
        qspi_io_oe      <= 1'b0;
        unmapped_loaded <= 1'b0;
      end else begin
        unique case (phase)
          WAIT_IDLE, IGNORE: ;

          COMMAND:
            if (rise) begin
              command <= command_next;
              count   <= count + 1'b1;
              if (count == 4'd1) begin
                count <= '0;
                unique case (command_next)
                  CMD_WRITE, CMD_READ: phase <= ADDRESS;
                  CMD_STATUS: begin
                    phase       <= DUMMY;
                    status_only <= 1'b1;
                  end
                  default: phase <= IGNORE;
                endcase
              end
            end

          ADDRESS:
            if (rise) begin
              bus_addr <= address_next;
              count    <= count + 1'b1;
              if (count == 4'd3) begin
                count <= '0;
                if (command == CMD_WRITE) begin
                  phase <= WRITE_DATA;
                end else begin
                  phase       <= DUMMY;
                  status_only <= 1'b0;
                  bus_read    <= 1'b1;
                end
              end
            end

          WRITE_DATA:
            if (rise) begin
              shift_in <= data_next[27:0];
              count    <= count + 1'b1;
              if (count == 4'd7) begin
                count     <= '0;
                bus_wdata <= data_next;
                bus_write <= 1'b1;
              end
            end else if (bus_write) begin
              bus_addr <= bus_addr + 1'b1;
            end

          DUMMY:
            if (rise) begin
              count <= count + 1'b1;
              if (count == 4'd1) begin
                count        <= '0;
                phase        <= READ_DATA;
                load_pending <= 1'b1;
              end
            end

          READ_DATA:
            if (fall) begin
              qspi_io_oe <= 1'b1;
              if (load_pending || nibbles_left == 4'd1) begin
                load_pending <= 1'b0;
                if (status_only) begin
                  shift_out       <= {5'b0, sticky_refused, sticky_unmapped, 1'b0, 32'b0};
                  nibbles_left    <= 4'd2;
                  sticky_refused  <= 1'b0;
                  sticky_unmapped <= 1'b0;
                end else begin
                  shift_out    <= {5'b0, sticky_refused, read_status, read_word};
                  nibbles_left <= 4'd10;
                  bus_addr     <= bus_addr + 1'b1;
                  bus_read     <= 1'b1;
                  unmapped_loaded <= read_status[1];
                end
              end else begin
                shift_out    <= {shift_out[35:0], 4'b0};
                nibbles_left <= nibbles_left - 1'b1;
              end
            end else if (rise && unmapped_loaded) begin
              // A word is loaded on the falling edge after the last nibble of
              // the one before, even when CS_n rises next. It is recorded as
              // unmapped only once the host has clocked in its first nibble.
              sticky_unmapped <= 1'b1;
              unmapped_loaded <= 1'b0;
            end

          default: phase <= IGNORE;
        endcase
      end
    end

  assign qspi_io_out = shift_out[39:36];

endmodule
