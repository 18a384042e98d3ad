// Input buffer of one engine stream, 3,072 samples with symbol admission.
module fft_buffer
  import darter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   sector_rst,     // registered by the engine

  // WRITE SIDE
  input  logic                   wr_valid,
  input  logic                   wr_first,
  input  logic signed [12:0]     wr_i,
  input  logic signed [12:0]     wr_q,
  input  sym_tag_t               wr_tag,

  // READ SIDE
  output logic                   ready,          // a complete symbol waits
  output sym_tag_t               ready_tag,
  input  logic                   start,          // first read of that symbol
  input  logic                   read,
  input  logic                   read_last,      // the engine's last read of a symbol, shared
  output logic [26:0]            read_data,      // two cycles after read: marker, I, Q

  // MONITORS
  output logic                   overflow,       // a symbol was dropped because the buffer was full
  output logic                   dropped,        // a waiting symbol was cleared by a sector reset
  output logic [11:0]            high_water
);

  localparam int DEPTH   = 3072;
  localparam int SYMBOL  = NFFT;

  // Only DEPTH - 1 = 12'hBFF steps to 12'hC00, so the wrap clears the two top bits.
  function automatic logic [11:0] next_address(input logic [11:0] address);
    logic [11:0] sum;
    sum = address + 1'b1;
    return {sum[11] & !sum[10], sum[10] & !sum[11], sum[9:0]};
  endfunction

  // STORAGE
  // Two arrays of 2,048 and 1,024 words map to five block RAMs, where one
  // 3,072-word array would take six. A word that is read while it is written
  // is never consumed, because the buffer never holds more than DEPTH - 1
  // words, so the banks are marked no_rw_check to keep collision logic out.
  (* no_rw_check *) logic [26:0] bank_low  [2048];
  (* no_rw_check *) logic [26:0] bank_high [1024];
  logic [26:0] low_data, high_data;
  logic        high_select;

  logic        write;
  logic [11:0] write_address;
  logic [26:0] write_data;
  logic [11:0] read_address;

  always_ff @(posedge clk) begin
    if (write && !write_address[11])
      bank_low[write_address[10:0]] <= write_data;
    if (write && write_address[11])
      bank_high[write_address[9:0]] <= write_data;
  end

  // Both banks are registered again in logic before the select, because
  // block RAM clock-to-out leaves too little of the cycle for the mux.
  logic [26:0] low_data_d, high_data_d;
  logic        high_select_d;

  always_ff @(posedge clk) begin
    low_data      <= bank_low[read_address[10:0]];
    high_data     <= bank_high[read_address[9:0]];
    high_select   <= read_address[11];
    low_data_d    <= low_data;
    high_data_d   <= high_data;
    high_select_d <= high_select;
  end

  assign read_data = high_select_d ? high_data_d : low_data_d;

`ifndef SYNTHESIS
  // the banks are read on every cycle, but the engine takes a word only two cycles after read
  rw_check #(.NAME("fft_buffer: symbol buffer"), .WIDTH(12)) buffer_check (
    .clk, .read, .write, .read_address, .write_address
  );
`endif

  // WRITE CONTROL
  // A symbol is written from its first sample on. If the buffer fills before
  // the symbol is complete, its samples are taken back and the rest of it is
  // ignored, so the buffer only ever holds whole symbols for the reader. A
  // first sample that arrives while a symbol is still open breaks the
  // interface rule. Both symbols are dropped, counted as one overflow.
  logic        writing;
  logic [11:0] symbol_start;
  logic [11:0] write_pointer;
  logic [10:0] write_count;
  logic [12:0] used;
  sym_tag_t    write_tag;
  logic        full;
  logic        reading;
  logic [11:0] read_pointer;
  logic        complete;

  // The requests leave out sector_rst, which clears every register they feed,
  // to keep that high-fanout net off the occupancy adder and the pointer
  // updates. Only the block RAM write is gated by it.
  logic        write_request, rollback_request, consume_request;

  assign consume_request = read && (reading || start);

  always_comb begin
    write_request    = 1'b0;
    rollback_request = 1'b0;
    if (wr_valid) begin
      if (wr_first) begin
        rollback_request = writing;
        write_request    = !full && !writing;
      end else if (writing) begin
        write_request    = !full;
        rollback_request = full;
      end
    end
  end

  assign write         = write_request && !sector_rst;
  assign write_address = write_pointer;
  assign write_data    = {wr_first, wr_i, wr_q};

  assign complete = write_request && !wr_first && write_count == 11'(SYMBOL - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      writing       <= 1'b0;
      symbol_start  <= '0;
      write_pointer <= '0;
      write_count   <= '0;
      write_tag     <= '0;
      overflow      <= 1'b0;
    end else if (sector_rst) begin
      writing       <= 1'b0;
      symbol_start  <= '0;
      write_pointer <= '0;
      write_count   <= '0;
      overflow      <= 1'b0;
    end else begin
      overflow <= 1'b0;
      if (wr_valid && wr_first) begin
        if (write_request) begin
          writing       <= 1'b1;
          symbol_start  <= write_address;
          write_pointer <= next_address(write_address);
          write_count   <= 11'd1;
          write_tag     <= wr_tag;
        end else begin
          writing  <= 1'b0;
          overflow <= 1'b1;
          if (writing)
            write_pointer <= symbol_start;
        end
      end else if (rollback_request) begin
        writing       <= 1'b0;
        write_pointer <= symbol_start;
        overflow      <= 1'b1;
      end else if (write_request) begin
        write_pointer <= next_address(write_pointer);
        write_count   <= write_count + 1'b1;
        if (complete)
          writing <= 1'b0;
      end
    end
  end

  // READ CONTROL
  assign read_address = read_pointer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ready        <= 1'b0;
      ready_tag    <= '0;
      reading      <= 1'b0;
      read_pointer <= '0;
      dropped      <= 1'b0;
    end else if (sector_rst) begin
      ready        <= 1'b0;
      reading      <= 1'b0;
      read_pointer <= '0;
      dropped      <= ready;
    end else begin
      dropped <= 1'b0;
      if (complete) begin
        ready     <= 1'b1;
        ready_tag <= write_tag;
      end else if (start) begin
        ready <= 1'b0;
      end
      if (consume_request) begin
        read_pointer <= next_address(read_pointer);
        reading      <= !read_last;
      end
    end
  end

  // OCCUPANCY
  // One adder serves both updates. A take-back subtracts the open symbol and
  // the word read on the same cycle, with the read folded into the carry.
  // Nothing is written on a take-back cycle.
  logic [12:0] used_step;
  logic        used_carry;

  always_comb begin
    if (rollback_request) begin
      used_step  = ~13'(write_count);
      used_carry = !consume_request;
    end else begin
      used_step  = (write_request && !consume_request) ? 13'd1 : (consume_request && !write_request) ? '1 : '0;
      used_carry = 1'b0;
    end
  end

  // full is taken from the last cycle's count and so can be one word early
  // after a read, never late.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      used       <= '0;
      full       <= 1'b0;
      high_water <= '0;
    end else begin
      full <= !sector_rst && used >= 13'(DEPTH - 1);
      if (sector_rst)
        used <= '0;
      else
        used <= used + used_step + 13'(used_carry);
      if (used > 13'(high_water))
        high_water <= used[11:0];
    end
  end

endmodule
