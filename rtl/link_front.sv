// Link framer front end: sector cell FIFOs, round-robin cell arbiter and CRC.
module link_front
  import darter_pkg::*;
#(
  parameter bit NOISE = 1'b0                         // format 1 cells with the noise field
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [NSECTOR-1:0]      sector_rst,
  input  logic                    link_enable,
  input  logic                    link_down,         // link gear reset seen in proc

  input  logic [NSECTOR-1:0]      eq_valid,
  output logic [NSECTOR-1:0]      eq_ready,
  input  logic [NSECTOR-1:0]      eq_first,
  input  logic [NSECTOR-1:0]      eq_last,
  input  logic [NSECTOR-1:0][31:0] eq_header,
  input  logic [NSECTOR-1:0][47:0] eq_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [49:0]             out_data,          // sop, eop, word

  input  logic                    ack_toggle,        // cell left the pins, synchronized
  input  logic                    cut_toggle,        // cell cut on the wire, synchronized

  output logic [NSECTOR-1:0][31:0] cnt_sent,
  output logic [NSECTOR-1:0][15:0] cnt_drop_sector,
  output logic [15:0]             cnt_drop_format,
  output logic [15:0]             cnt_drop_link
);

  localparam int CELL_WORDS  = NOISE ? 60 : 48;      // 12 quads of a noise word and four bins, or 48 bins
  localparam int SECTOR_LOG2 = 7;                    // 128 words per sector
  localparam int SECTOR_SIZE = 1 << SECTOR_LOG2;
  localparam logic [7:0] START_CODE = 8'hD3;
  localparam logic [1:0] FORMAT     = NOISE ? 2'd1 : 2'd0;

  typedef struct packed {
    logic [31:0] header;
    logic [4:0]  cell_index;
    logic        last;
  } cell_entry_t;

  // WRITE SLOT
  // The RAM has one write port, so each sector owns every third cycle. That
  // is 16 bits per cycle per sector against the 12 that an equalizer needs
  // at one bin in four cycles, or 15 with a noise word per quad.
  logic [1:0] slot, next_slot;

  assign next_slot = slot == 2'd2 ? 2'd0 : slot + 2'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) slot <= '0;
    else     slot <= next_slot;

  // STREAM INPUT
  // Each sector's stream is registered on entry with no logic ahead of it,
  // and eq_ready leaves from a register, so the routes to and from the
  // tracking units carry logic at one end only. A word is written on the
  // cycle after its transfer. The write side takes the slot and the sector
  // resets through registers too, so that a reset and a word reach it in
  // the order in which they met at the ports. The ready register cannot see
  // a sector reset that starts on the current cycle, and a word taken then
  // is dropped with the open cell.
  logic [NSECTOR-1:0]       stream_valid, stream_ready, stream_first, stream_last, stream_sector_rst;
  logic [NSECTOR-1:0][31:0] stream_header;
  logic [NSECTOR-1:0][47:0] stream_data;
  logic [1:0]               stream_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stream_valid      <= '0;
      stream_ready      <= '0;
      stream_sector_rst <= '1;
      stream_slot       <= '0;
    end else begin
      stream_valid      <= eq_valid;
      stream_ready      <= eq_ready;
      stream_sector_rst <= sector_rst;
      stream_slot       <= slot;
    end

  always_ff @(posedge clk) begin
    stream_first  <= eq_first;
    stream_last   <= eq_last;
    stream_header <= eq_header;
    stream_data   <= eq_data;
  end

  // CELL RAM
  // The RAM is marked no_rw_check, which drops the collision bypass. A read is
  // of a committed cell and a write is of the open cell of its sector, and the
  // space flag keeps the two within 127 words of each other, so they never
  // share an address.
  (* no_rw_check *) logic [47:0] cell_ram [4 * SECTOR_SIZE];
  logic        ram_we;
  logic [8:0]  ram_waddr, ram_raddr;
  logic [47:0] ram_wdata, ram_rdata, ram_q;
  logic        ram_re;

  // The EBR output is slow, so it is registered once more in the fabric.
  always_ff @(posedge clk) begin
    if (ram_we) cell_ram[ram_waddr] <= ram_wdata;
    if (ram_re) ram_rdata <= cell_ram[ram_raddr];
    ram_q <= ram_rdata;
  end

  // SECTOR WRITE SIDE
  logic [NSECTOR-1:0][7:0]  wr_ptr, commit_ptr, rd_ptr;
  logic [NSECTOR-1:0][5:0]  word_count;
  logic [NSECTOR-1:0][4:0]  cell_index;
  logic [NSECTOR-1:0]       in_symbol;
  logic [NSECTOR-1:0][31:0] header_reg;

  cell_entry_t              entry_mem [NSECTOR][2];
  logic [NSECTOR-1:0]       entry_wr, entry_rd;
  logic [NSECTOR-1:0][1:0]  entry_count;
  logic [NSECTOR-1:0]       entry_push, entry_pop;

  logic [NSECTOR-1:0]       accept;

  // The ready register is loaded from a space flag that is a cycle old, and
  // the word in the input register is not yet in the write pointer. The
  // flag therefore asks for fewer than 126 words, which keeps the write
  // pointer within 127 words of the read pointer. The limit is tested on the
  // bits of the difference, which saves a carry chain for the compare.
  logic [NSECTOR-1:0]      space;
  logic [NSECTOR-1:0][7:0] used;

  always_comb
    for (int s = 0; s < NSECTOR; s++) used[s] = wr_ptr[s] - rd_ptr[s];

  always_ff @(posedge clk or posedge rst)
    if (rst) space <= '0;
    else
      for (int s = 0; s < NSECTOR; s++)
        space[s] <= !used[s][7] && !(&used[s][6:1]);

  always_ff @(posedge clk or posedge rst)
    if (rst) eq_ready <= '0;
    else
      for (int s = 0; s < NSECTOR; s++)
        eq_ready[s] <= !sector_rst[s] && next_slot == 2'(s) && space[s] && entry_count[s] != 2'd2;

  assign accept = stream_valid & stream_ready;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int s = 0; s < NSECTOR; s++) begin
      if (accept[s] && !stream_sector_rst[s])
        assert (!used[s][7] && used[s][6:0] != 7'd127)
          else $error("link_front: sector %0d word taken with %0d words in its cell FIFO, the write can reach a word not yet read",
                      s, used[s]);
      if (eq_valid[s] && eq_ready[s])
        assert (!sector_rst[s])
          else $error("link_front: sector %0d word taken on a cycle of its sector reset, the word is dropped with the open cell", s);
    end
`endif

  assign ram_we    = accept[stream_slot] && !stream_first[stream_slot] && in_symbol[stream_slot];
  assign ram_waddr = {stream_slot, wr_ptr[stream_slot][SECTOR_LOG2-1:0]};
  assign ram_wdata = stream_data[stream_slot];

`ifndef SYNTHESIS
  rw_check #(.NAME("link_front: cell RAM"), .WIDTH(9)) cell_ram_check (
    .clk, .read(ram_re), .write(ram_we), .read_address(ram_raddr), .write_address(ram_waddr)
  );
`endif

  always_comb
    for (int s = 0; s < NSECTOR; s++)
      entry_push[s] = accept[s] && !stream_first[s] && in_symbol[s] && word_count[s] == 6'(CELL_WORDS - 1);

  logic [NSECTOR-1:0] format_error;
  logic [1:0]         format_errors;

  // The count of errors is formed first, so that one adder serves the
  // counter. A sum of several operands would map to LUT compressors.
  assign format_errors = {format_error[0] && format_error[1] || format_error[0] && format_error[2]
                          || format_error[1] && format_error[2], ^format_error};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr          <= '0;
      commit_ptr      <= '0;
      word_count      <= '0;
      cell_index      <= '0;
      in_symbol       <= '0;
      header_reg      <= '0;
      cnt_drop_sector <= '0;
      format_error    <= '0;
    end else begin
      format_error <= '0;
      for (int s = 0; s < NSECTOR; s++) begin
        if (stream_sector_rst[s]) begin
          // soft reset drops the open cell
          if (word_count[s] != '0) cnt_drop_sector[s] <= cnt_drop_sector[s] + 1'b1;
          wr_ptr[s]     <= commit_ptr[s];
          word_count[s] <= '0;
          in_symbol[s]  <= 1'b0;
        end else if (accept[s] && stream_first[s]) begin
          if (word_count[s] != '0) format_error[s] <= 1'b1;
          wr_ptr[s]     <= commit_ptr[s];
          word_count[s] <= '0;
          cell_index[s] <= '0;
          in_symbol[s]  <= 1'b1;
          header_reg[s] <= stream_header[s];
        end else if (accept[s] && !in_symbol[s]) begin
          format_error[s] <= 1'b1;
        end else if (accept[s]) begin
          if (word_count[s] == 6'(CELL_WORDS - 1)) begin
            wr_ptr[s]     <= wr_ptr[s] + 1'b1;
            commit_ptr[s] <= wr_ptr[s] + 1'b1;
            word_count[s] <= '0;
            cell_index[s] <= 5'(count_up(16'(cell_index[s])));
            if (stream_last[s]) in_symbol[s] <= 1'b0;
          end else if (stream_last[s]) begin
            // symbol ended inside a cell
            format_error[s] <= 1'b1;
            wr_ptr[s]       <= commit_ptr[s];
            word_count[s]   <= '0;
            in_symbol[s]    <= 1'b0;
          end else begin
            wr_ptr[s]     <= wr_ptr[s] + 1'b1;
            word_count[s] <= 6'(count_up(16'(word_count[s])));
          end
        end
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) cnt_drop_format <= '0;
    else     cnt_drop_format <= cnt_drop_format + 16'(format_errors);

  // CELL ENTRIES
  always_ff @(posedge clk)
    for (int s = 0; s < NSECTOR; s++)
      if (entry_push[s])
        entry_mem[s][entry_wr[s]] <= '{header: header_reg[s], cell_index: cell_index[s], last: stream_last[s]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_wr    <= '0;
      entry_rd    <= '0;
      entry_count <= '0;
    end else
      for (int s = 0; s < NSECTOR; s++) begin
        if (entry_push[s]) entry_wr[s] <= !entry_wr[s];
        if (entry_pop[s])  entry_rd[s] <= !entry_rd[s];
        entry_count[s] <= entry_count[s] + 2'(entry_push[s]) - 2'(entry_pop[s]);
      end

  // ARBITER
  typedef enum logic [1:0] {S_PICK, S_HEAD, S_DATA, S_CRC} wr_state_t;
  wr_state_t   state;
  logic [1:0]  last_served, pick, cur;
  logic        pick_valid;
  cell_entry_t cur_entry;
  logic [5:0]  issued;
  logic [7:0]  cell_end;
  logic [SECTOR_LOG2-1:0] read_address;              // format 1 reads, noise words first
  logic [31:0] crc;
  logic [1:0]  ram_pending;                          // reads in the two-stage pipe
  logic        crc_feed_valid;
  logic [47:0] crc_feed;

  // The choice is registered and void on the cycle after a pop, so a stale
  // choice never takes the same cell twice.
  logic       pick_next_valid;
  logic [1:0] pick_next;

  always_comb begin
    pick_next_valid = 1'b0;
    pick_next       = '0;
    for (int step = 2; step >= 0; step--) begin
      int sector;
      sector = (int'(last_served) + 1 + step) % NSECTOR;
      if (entry_count[sector] != '0) begin
        pick_next_valid = 1'b1;
        pick_next       = 2'(sector);
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick_valid <= 1'b0;
      pick       <= '0;
    end else begin
      pick_valid <= pick_next_valid && entry_pop == '0;
      pick       <= pick_next;
    end

  // OUTPUT QUEUE
  // Four words of slack between the RAM read and the crossing FIFO, so the
  // arbiter streams one word per cycle while the FIFO takes them.
  logic [51:0] queue [4];                            // sector, sop, eop, word
  logic [1:0]  queue_wr, queue_rd;
  logic [2:0]  queue_count;
  logic [1:0]  queue_cells;                          // last words waiting in the queue
  logic        handed;                               // last word of a cell enters the FIFO
  logic        queue_push, queue_pop, queue_room;
  logic [51:0] queue_in;

  logic [31:0]        crc_next;
  logic [47:0]        head_word;

  // queue_count + ram_pending[0] + ram_pending[1] < 4 in three bits, as the
  // carry into bit 2, which keeps the small sum off a carry chain
  assign queue_room = queue_count[2] ==
                      (queue_count[1] && (queue_count[0] ? ram_pending != '0 : ram_pending == 2'b11));
  assign head_word  = {START_CODE, cur_entry.header, cur_entry.cell_index, cur_entry.last, FORMAT};

  // CRC
  // The CRC runs one cycle behind the queue on a registered copy of each word.
  // The register is preset when a cell is taken, ahead of its header.
  link_crc u_crc (.crc_in(crc), .data(crc_feed), .crc_out(crc_next));

  always_ff @(posedge clk) begin
    crc_feed <= queue_in[47:0];
    if (state == S_PICK)     crc <= 32'hFFFF_FFFF;
    else if (crc_feed_valid) crc <= crc_next;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) crc_feed_valid <= 1'b0;
    else     crc_feed_valid <= queue_push && !queue_in[48];

  // TAKE OR DROP A CELL
  // Cells whose last word still waits in the queue count as in flight, so
  // the list of cells in flight never overflows.
  logic [2:0] inflight_count;
  logic       inflight_room, cell_taken, cell_dropped, cell_aborted;

  // inflight_count + queue_cells < 4 in three bits, written the same way
  assign inflight_room = inflight_count[2] ==
                         (inflight_count[1] && queue_cells[1] ||
                          (inflight_count[1] || queue_cells[1]) && inflight_count[0] && queue_cells[0]);
  assign cell_taken    = state == S_PICK && pick_valid;
  assign cell_dropped  = cell_taken && (link_down || !link_enable);
  assign cell_aborted  = state != S_PICK && link_down;

  // cells lost this cycle, the taken or the current one and those in flight
  // (a cell is dropped only in S_PICK and aborted only outside it)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] lost_in_flight;               // bit 0 only makes the carry in
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] link_losses;

  assign lost_in_flight = {1'b0, inflight_count, 1'b1} + {2'b0, queue_cells, cell_dropped || cell_aborted};
  assign link_losses    = link_down ? lost_in_flight[4:1] : 4'(cell_dropped);

  // FORMAT 1 READ ORDER
  // The cell is stored in quads as the tracking unit sends it. The noise
  // words at offsets 0, 5, .. 55 are read first, then the bin words in
  // order, skipping every fifth offset. Bin word j of the cell is read as
  // word 12 + j, so bits 1:0 of the count give its place in the quad.
  function automatic logic [SECTOR_LOG2-1:0] format_step(input logic [5:0] count);
    if (count < 6'd11)       return SECTOR_LOG2'(5);
    if (count == 6'd11)      return SECTOR_LOG2'(-54);
    if (count[1:0] == 2'd3)  return SECTOR_LOG2'(2);
    return SECTOR_LOG2'(1);
  endfunction

  always_comb begin
    entry_pop  = '0;
    queue_push = 1'b0;
    queue_in   = '0;
    ram_re     = 1'b0;
    ram_raddr  = {cur, NOISE ? read_address : rd_ptr[cur][SECTOR_LOG2-1:0]};
    if (cell_taken && (cell_dropped || inflight_room))
      entry_pop[pick] = 1'b1;
    if (!link_down) begin
      if (state == S_HEAD && queue_room) begin
        queue_push = 1'b1;
        queue_in   = {cur, 2'b10, head_word};
      end else if (ram_pending[1]) begin
        queue_push = 1'b1;
        queue_in   = {cur, 2'b00, ram_q};
      end else if (state == S_CRC && ram_pending == '0 && !crc_feed_valid && queue_room) begin
        queue_push = 1'b1;
        queue_in   = {cur, 2'b01, 16'h0000, crc};
      end
      ram_re = state == S_DATA && queue_room;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= S_PICK;
      last_served   <= 2'd2;
      cur           <= '0;
      issued        <= '0;
      ram_pending   <= '0;
      rd_ptr        <= '0;
      cnt_drop_link <= '0;
    end else begin
      ram_pending <= {ram_pending[0], ram_re};

      // cells lost because the link is down or disabled
      cnt_drop_link <= cnt_drop_link + 16'(link_losses);

      case (state)
        S_PICK:
          if (cell_dropped) begin
            rd_ptr[pick] <= rd_ptr[pick] + 8'(CELL_WORDS);
            last_served  <= pick;
          end else if (cell_taken && inflight_room) begin
            cur         <= pick;
            cur_entry   <= entry_mem[pick][entry_rd[pick]];
            cell_end    <= rd_ptr[pick] + 8'(CELL_WORDS);
            last_served <= pick;
            state       <= S_HEAD;
          end
        S_HEAD:
          if (link_down) begin
            rd_ptr[cur] <= cell_end;
            state       <= S_PICK;
          end else if (queue_room) begin
            issued       <= '0;
            if (NOISE) read_address <= rd_ptr[cur][SECTOR_LOG2-1:0];
            state        <= S_DATA;
          end
        default:
          if (link_down) begin
            rd_ptr[cur] <= cell_end;
            ram_pending <= '0;
            state       <= S_PICK;
          end else begin
            if (ram_re) begin
              issued <= 6'(count_up(16'(issued)));
              if (NOISE) begin
                read_address <= read_address + format_step(issued);
                if (issued == 6'(CELL_WORDS - 1)) rd_ptr[cur] <= cell_end;
              end else begin
                rd_ptr[cur] <= rd_ptr[cur] + 1'b1;
              end
              if (issued == 6'(CELL_WORDS - 1)) state <= S_CRC;
            end
            if (state == S_CRC && ram_pending == '0 && !crc_feed_valid && queue_room) state <= S_PICK;
          end
      endcase
    end

  assign queue_pop = out_valid && out_ready;
  assign out_valid = queue_count != '0 && !link_down;
  assign out_data  = queue[queue_rd][49:0];

  always_ff @(posedge clk)
    if (queue_push) queue[queue_wr] <= queue_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      queue_cells <= '0;
    end else if (link_down) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      queue_cells <= '0;
    end else begin
      if (queue_push) queue_wr <= queue_wr + 1'b1;
      if (queue_pop)  queue_rd <= queue_rd + 1'b1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      queue_cells <= queue_cells + 2'(queue_push && queue_in[48]) - 2'(handed);
    end

  // CELLS IN FLIGHT
  // A cell is in flight from the cycle its last word enters the crossing FIFO
  // until the back end reports it sent or cut. A link reset loses them all.
  logic [1:0] inflight [4];
  logic [1:0] inflight_wr, inflight_rd;
  logic       ack_prev, cut_prev, ack_event, cut_event;

  assign handed    = queue_pop && queue[queue_rd][48];
  assign ack_event = ack_toggle != ack_prev;
  assign cut_event = cut_toggle != cut_prev;

  always_ff @(posedge clk)
    if (handed) inflight[inflight_wr] <= queue[queue_rd][51:50];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      inflight_wr    <= '0;
      inflight_rd    <= '0;
      inflight_count <= '0;
      ack_prev       <= 1'b0;
      cut_prev       <= 1'b0;
      cnt_sent       <= '0;
    end else begin
      ack_prev <= ack_toggle;
      cut_prev <= cut_toggle;
      if (link_down) begin
        inflight_wr    <= '0;
        inflight_rd    <= '0;
        inflight_count <= '0;
      end else begin
        // acks that find nothing in flight belong to cells lost to a reset
        if ((ack_event || cut_event) && inflight_count != '0) begin
          if (ack_event) cnt_sent[inflight[inflight_rd]] <= cnt_sent[inflight[inflight_rd]] + 1'b1;
          inflight_rd <= inflight_rd + 1'b1;
        end
        if (handed) inflight_wr <= inflight_wr + 1'b1;
        inflight_count <= inflight_count + 3'(handed)
                          - 3'((ack_event || cut_event) && inflight_count != '0);
      end
    end

endmodule
