// Shared constants and stream types of the hub receiver.
package darter_pkg;

  // AIR FORMAT
  localparam int NFFT       = 2048;
  localparam int NCP        = 512;
  localparam int NSYM       = NFFT + NCP;   // samples per symbol at 22.4 MS/s
  localparam int NUSED      = 1536;
  localparam int NPILOT     = 192;
  localparam int NDATA      = NUSED - NPILOT;
  localparam int PILOT_STEP = 8;
  localparam int PILOT_OFS  = 4;            // used index u is a pilot when u % 8 == 4

  // SECTORS AND STREAMS
  localparam int NSECTOR  = 3;
  localparam int NANT     = 2;
  localparam int NENGINE  = 2;
  localparam int NSTREAM  = 3;              // streams per engine

  // modulation codes
  localparam logic [1:0] MOD_QPSK   = 2'd0;
  localparam logic [1:0] MOD_QAM16  = 2'd1;
  localparam logic [1:0] MOD_QAM64  = 2'd2;
  localparam logic [1:0] MOD_QAM256 = 2'd3;

  // symbol tag from the timing unit
  typedef struct packed {
    logic [1:0] sector;
    logic [7:0] seq;                        // free-running symbol count of the sector
  } sym_tag_t;

  // header of an equalized data symbol
  typedef struct packed {
    logic [1:0]  sector;
    logic [1:0]  modulation;
    logic [5:0]  symbol;                    // index in the frame, T1 is 0
    logic [13:0] frame;
    logic [7:0]  status;
  } sym_header_t;

  // engine stream numbers of each sector antenna
  function automatic int engine_of(input int sector, input int antenna);
    return (2 * sector + antenna) / NSTREAM;
  endfunction

  function automatic int stream_of(input int sector, input int antenna);
    return (2 * sector + antenna) % NSTREAM;
  endfunction

  // Counters of a few bits step in logic, which packs into fewer LUTs than
  // a carry chain with its feed-in cell.
  function automatic logic [15:0] count_up(input logic [15:0] value);
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 16; k++) begin
      count_up[k] = value[k] ^ carry;
      carry       = carry && value[k];
    end
  endfunction

  function automatic logic [15:0] count_down(input logic [15:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int k = 0; k < 16; k++) begin
      count_down[k] = value[k] ^ borrow;
      borrow        = borrow && !value[k];
    end
  endfunction

  // Compares against a constant are spelled out bit by bit, because Yosys
  // gives every relational operator a carry chain of its own. The compare is
  // unsigned, so signed operands are passed in offset binary (sign bit
  // inverted).
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] bound);
    logic result;
    result = 1'b1;
    for (int k = 0; k < 16; k++)
      result = bound[k] ? value[k] && result : value[k] || result;
    return result;
  endfunction

endpackage
