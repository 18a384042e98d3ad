// Configuration port of one dual converter, with the register map the project assumes.
`timescale 1ps / 1fs
module converter_cfg #(
  parameter logic [7:0] CHIP_ID = 8'h5A        // assumed identifier value
) (
  input  logic        rst,                     // converter power-on, asynchronous
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        sdio_in,                 // resolved line, as the pin sees it
  output logic        sdio_out,
  output logic        sdio_oe,

  // active settings for the lane driver
  output logic        pattern_mode,
  output logic [11:0] pattern,
  output logic [7:0]  test_mode,

  // bench counters
  output int          write_count,
  output int          read_count,
  output int          update_count,
  output int          cut_count,               // frames ended before the 24th bit
  output int          error_count              // frames that break the format
);

  localparam logic [12:0] REG_CHIP_ID      = 13'h001;
  localparam logic [12:0] REG_TEST_MODE    = 13'h00D;
  localparam logic [12:0] REG_PATTERN_LOW  = 13'h019;
  localparam logic [12:0] REG_PATTERN_HIGH = 13'h01A;
  localparam logic [12:0] REG_TRANSFER     = 13'h0FF;

  localparam logic [3:0]  MODE_USER        = 4'h8;

  // REGISTERS
  // Test mode and pattern are written to shadows and become active when the
  // transfer register is written with bit 0 set.
  logic [7:0] shadow_mode, shadow_low, shadow_high;
  logic [7:0] active_mode, active_low, active_high;

  assign test_mode    = active_mode;
  assign pattern_mode = active_mode[3:0] == MODE_USER;
  assign pattern      = {active_high, active_low[7:4]};

  function automatic logic [7:0] register_value(logic [12:0] address);
    case (address)
      REG_CHIP_ID:      return CHIP_ID;
      REG_TEST_MODE:    return shadow_mode;
      REG_PATTERN_LOW:  return shadow_low;
      REG_PATTERN_HIGH: return shadow_high;
      default:          return 8'h00;
    endcase
  endfunction

  // FRAME
  int          bit_count;
  logic [15:0] instruction;
  logic [7:0]  data_in, data_out;
  logic        reading;

  initial begin
    shadow_mode  = 8'h00;
    shadow_low   = 8'h00;
    shadow_high  = 8'h00;
    active_mode  = 8'h00;
    active_low   = 8'h00;
    active_high  = 8'h00;
    write_count  = 0;
    read_count   = 0;
    update_count = 0;
    cut_count    = 0;
    error_count  = 0;
    bit_count    = 0;
    reading      = 1'b0;
    sdio_out     = 1'b0;
    sdio_oe      = 1'b0;
  end

  always @(posedge rst) begin
    shadow_mode = 8'h00;
    shadow_low  = 8'h00;
    shadow_high = 8'h00;
    active_mode = 8'h00;
    active_low  = 8'h00;
    active_high = 8'h00;
    sdio_oe     = 1'b0;
    bit_count   = 0;
  end

  // SCLK idles low, so it must be low when CS_n falls.
  always @(negedge cs_n) begin
    bit_count   = 0;
    instruction = '0;
    data_in     = '0;
    reading     = 1'b0;
    if (sclk !== 1'b0) error_count++;
  end

  always @(posedge cs_n) begin
    sdio_oe = 1'b0;
    if (bit_count > 24) error_count++;
    else if (bit_count != 0 && bit_count != 24) cut_count++;
    bit_count = 0;
  end

  // Bits are taken on the rising edge. The two bits after the read flag
  // must be zero, because the model takes one byte per frame.
  always @(posedge sclk) if (!cs_n && !rst) begin
    if (bit_count < 16) begin
      instruction = {instruction[14:0], sdio_in};
      if (bit_count == 15) begin
        reading = instruction[15];
        if (instruction[14:13] != 2'b00) error_count++;
        if (reading) data_out = register_value(instruction[12:0]);
      end
    end else if (bit_count < 24) begin
      data_in = {data_in[6:0], sdio_in};
      if (bit_count == 23) begin
        if (reading) read_count++;
        else         write_register(instruction[12:0], data_in);
      end
    end
    bit_count++;
  end

  // Read data leaves on the falling edge, MSB first, from the edge that ends
  // the sixteenth bit. The line is released after the last bit.
  always @(negedge sclk) if (!cs_n && !rst && reading) begin
    if (bit_count >= 16 && bit_count < 24) begin
      sdio_oe  = 1'b1;
      sdio_out = data_out[23 - bit_count];
    end else begin
      sdio_oe = 1'b0;
    end
  end

  task automatic write_register(logic [12:0] address, logic [7:0] value);
    write_count++;
    case (address)
      REG_TEST_MODE:    shadow_mode = value;
      REG_PATTERN_LOW:  shadow_low  = value;
      REG_PATTERN_HIGH: shadow_high = value;
      REG_TRANSFER:
        if (value[0]) begin
          active_mode = shadow_mode;
          active_low  = shadow_low;
          active_high = shadow_high;
          update_count++;
        end
      default: ;
    endcase
  endtask

endmodule
