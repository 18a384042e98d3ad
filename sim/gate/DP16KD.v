// Behavioural model of the ECP5 18 kbit dual-port block RAM, widths 1 to 36.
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
  parameter         CLKAMUX             = "CLKA",
  parameter         CLKBMUX             = "CLKB",
  parameter         GSR                 = "ENABLED",
  parameter         INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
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

  // PARAMETER CHECK
  function width_ok(input integer width);
    width_ok = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial
    if (!width_ok(DATA_WIDTH_A) || !width_ok(DATA_WIDTH_B) ||
        !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG") ||
        !(RESETMODE == "SYNC" || RESETMODE == "ASYNC") ||
        !(WRITEMODE_A == "NORMAL" || WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_A == "READBEFOREWRITE") ||
        !(WRITEMODE_B == "NORMAL" || WRITEMODE_B == "WRITETHROUGH" || WRITEMODE_B == "READBEFOREWRITE") ||
        !(CLKAMUX == "CLKA" || CLKAMUX == "INV") || !(CLKBMUX == "CLKB" || CLKBMUX == "INV") ||
        (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)) begin
      $display("ERROR: DP16KD %m: unsupported setting DATA_WIDTH_A=%0d DATA_WIDTH_B=%0d REGMODE=%0s/%0s RESETMODE=%0s WRITEMODE=%0s/%0s",
               DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B, RESETMODE, WRITEMODE_A, WRITEMODE_B);
      $finish(1);
    end

  // ARRAY
  // The array is 1024 rows of two 9-bit bytes, held as one vector. Widths of
  // 9 bits and more take consecutive bits. Widths of 1, 2 and 4 bits use only
  // the low 8 bits of each byte, so their words skip every ninth bit.
  // INITVAL_nn holds rows 16nn to 16nn+15, each in the low 18 bits of a 20-bit field.
  reg [18431:0]  memory;
  reg [20479:0]  initval;
  integer        row;

`ifdef GATE_X_INIT
  localparam [35:0] POWER_UP = 36'bx;
`else
  localparam [35:0] POWER_UP = 36'b0;
`endif

  initial begin
    initval = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    for (row = 0; row < 1024; row = row + 1)
      memory[18 * row +: 18] = initval[20 * row +: 18];
`ifdef GATE_X_INIT
    // An all-zero table is taken as a RAM without contents, which powers up unknown here.
    if (initval == 20480'b0) memory = {18432{1'bx}};
`endif
  end

  function integer shift_of(input integer width);
    shift_of = width == 1 ? 0 : width == 2 ? 1 : width == 4 ? 2 : width == 9 ? 3 : width == 18 ? 4 : 5;
  endfunction

  function known(input integer width, input [13:0] address);
    known = ^(address >> shift_of(width)) !== 1'bx;
  endfunction

  function integer bit_index(input integer width, input [13:0] address, input integer position);
    integer word, flat;
    begin
      word = address >> shift_of(width);
      flat = word * width + position;
      bit_index = width >= 9 ? flat : 9 * (flat / 8) + flat % 8;
    end
  endfunction

  // Byte enables share the low address pins at widths of 18 and 36 bits.
  function enabled(input integer width, input [13:0] address, input integer position);
    enabled = width >= 18 ? address[position / 9] : 1'b1;
  endfunction

  function [35:0] read_word(input integer width, input [13:0] address);
    integer position;
    begin
      read_word = 36'b0;
      for (position = 0; position < width; position = position + 1)
        read_word[position] = known(width, address) ? memory[bit_index(width, address, position)] : 1'bx;
    end
  endfunction

  function [35:0] merge_word(input integer width, input [13:0] address, input [35:0] data);
    integer position;
    begin
      merge_word = read_word(width, address);
      for (position = 0; position < width; position = position + 1)
        if (enabled(width, address, position) !== 1'b0)
          merge_word[position] = enabled(width, address, position) === 1'b1 ? data[position] : 1'bx;
    end
  endfunction

  // Writes are nonblocking, so a read on the other port at the same edge
  // returns the old contents whichever process runs first.
  task write_word(input integer width, input [13:0] address, input [35:0] data);
    integer position;
    for (position = 0; position < width; position = position + 1)
      if (enabled(width, address, position) === 1'b1)
        memory[bit_index(width, address, position)] <= data[position];
      else if (enabled(width, address, position) !== 1'b0)
        memory[bit_index(width, address, position)] <= 1'bx;
  endtask

  // An unknown write enable or address spoils what the write might have reached.
  task spoil(input integer width, input [13:0] address);
    integer position;
    if (!known(width, address))
      memory <= {18432{1'bx}};
    else
      for (position = 0; position < width; position = position + 1)
        memory[bit_index(width, address, position)] <= 1'bx;
  endtask

  // PORT A
  wire        clock_a   = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        areset_a  = RESETMODE == "ASYNC" ? RSTA : 1'b0;
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [35:0] data_a    = DATA_WIDTH_A == 36 ? {{DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}, {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}} : {18'b0, {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}};
  wire        active_a  = {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire        writer_a  = 1'b1;
  wire        reader_a  = DATA_WIDTH_A != 36;                  // port B alone reads at 36 bits
  reg  [35:0] latch_a, register_a;

  initial begin
    latch_a    = POWER_UP;
    register_a = POWER_UP;
  end

  always @(posedge clock_a or posedge areset_a)
    if (areset_a === 1'b1) begin
      latch_a    <= 36'b0;
      register_a <= 36'b0;
    end else begin
      if (REGMODE_A == "OUTREG" && OCEA !== 1'b0)
        register_a <= OCEA === 1'b1 ? latch_a : 36'bx;

      if (RESETMODE == "SYNC" && RSTA === 1'b1) begin
        latch_a    <= 36'b0;
        register_a <= 36'b0;
      end else if (RSTA !== 1'b0 && RSTA !== 1'b1) begin
        latch_a <= 36'bx;
        if (writer_a && WEA !== 1'b0) spoil(DATA_WIDTH_A, address_a);
      end else if (CEA === 1'b1 && active_a === 1'b1) begin
        if (writer_a && WEA === 1'b1 && known(DATA_WIDTH_A, address_a)) begin
          if (WRITEMODE_A == "WRITETHROUGH" && reader_a)
            latch_a <= merge_word(DATA_WIDTH_A, address_a, data_a);
          else if (WRITEMODE_A == "READBEFOREWRITE" && reader_a)
            latch_a <= read_word(DATA_WIDTH_A, address_a);
          write_word(DATA_WIDTH_A, address_a, data_a);
        end else if (writer_a && WEA !== 1'b0) begin
          if (reader_a) latch_a <= 36'bx;
          spoil(DATA_WIDTH_A, address_a);
        end else if (reader_a) begin
          latch_a <= read_word(DATA_WIDTH_A, address_a);
        end
      end else if (CEA !== 1'b0 && active_a !== 1'b0) begin
        if (reader_a) latch_a <= 36'bx;
        if (writer_a && WEA !== 1'b0) spoil(DATA_WIDTH_A, address_a);
      end
    end

  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;

  // PORT B
  wire        clock_b   = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        areset_b  = RESETMODE == "ASYNC" ? RSTB : 1'b0;
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [35:0] data_b    = DATA_WIDTH_B == 36 ? {{DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}, {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}} : {18'b0, {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}};
  wire        active_b  = {CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
  wire        writer_b  = DATA_WIDTH_A != 36;                  // port A alone writes at 36 bits
  wire        reader_b  = 1'b1;
  reg  [35:0] latch_b, register_b;

  initial begin
    latch_b    = POWER_UP;
    register_b = POWER_UP;
  end

  always @(posedge clock_b or posedge areset_b)
    if (areset_b === 1'b1) begin
      latch_b    <= 36'b0;
      register_b <= 36'b0;
    end else begin
      if (REGMODE_B == "OUTREG" && OCEB !== 1'b0)
        register_b <= OCEB === 1'b1 ? latch_b : 36'bx;

      if (RESETMODE == "SYNC" && RSTB === 1'b1) begin
        latch_b    <= 36'b0;
        register_b <= 36'b0;
      end else if (RSTB !== 1'b0 && RSTB !== 1'b1) begin
        latch_b <= 36'bx;
        if (writer_b && WEB !== 1'b0) spoil(DATA_WIDTH_B, address_b);
      end else if (CEB === 1'b1 && active_b === 1'b1) begin
        if (writer_b && WEB === 1'b1 && known(DATA_WIDTH_B, address_b)) begin
          if (WRITEMODE_B == "WRITETHROUGH" && reader_b)
            latch_b <= merge_word(DATA_WIDTH_B, address_b, data_b);
          else if (WRITEMODE_B == "READBEFOREWRITE" && reader_b)
            latch_b <= read_word(DATA_WIDTH_B, address_b);
          write_word(DATA_WIDTH_B, address_b, data_b);
        end else if (writer_b && WEB !== 1'b0) begin
          if (reader_b) latch_b <= 36'bx;
          spoil(DATA_WIDTH_B, address_b);
        end else if (reader_b) begin
          latch_b <= read_word(DATA_WIDTH_B, address_b);
        end
      end else if (CEB !== 1'b0 && active_b !== 1'b0) begin
        if (reader_b) latch_b <= 36'bx;
        if (writer_b && WEB !== 1'b0) spoil(DATA_WIDTH_B, address_b);
      end
    end

  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  // OUTPUTS
  // A 36-bit read port drives both output buses.
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : DATA_WIDTH_A == 36 ? 18'bx : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule
