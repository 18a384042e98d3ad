// Decoder side of the output link: lane capture, alignment, cell parsing and symbol check.
`timescale 1ps / 1fs
module link_decoder #(
  parameter int MAX_SKEW  = 8,
  parameter int MAX_WORDS = 1 << 18,
  parameter int FORMAT    = 0                          // cell format that the image sends
) (
  input logic       link_clk,
  input logic [4:0] link_d
);

  localparam logic [43:0] ALIGN_SYNC = 44'hB38F0E5AC6D;
  localparam logic [47:0] IDLE_WORD  = 48'hF0F0F0F0F0F0;
  localparam int          NDATA      = 1344;
  localparam int          NQUAD      = NDATA / 4;
  localparam int          MAX_GROUPS = 13;                   // a format 1 cell, 10 in format 0

  // EXPECTED SYMBOLS
  // exp<k>.hex holds per symbol its header, then its 1344 bin words, and
  // noise<k>.hex, when given, its 336 noise words.
  logic [47:0] expected [3][MAX_WORDS];
  logic [47:0] expected_noise [3][MAX_WORDS / 4];
  bit          noise_given [3] = '{0, 0, 0};
  int          noise_words_checked = 0;
  int          expected_symbols [3];
  longint      symbol_done_ps [3][MAX_WORDS / (NDATA + 1)];

  // RESULTS
  int cells_good = 0;
  int cells_bad = 0;                         // CRC or tail errors
  int cells_other_format = 0;                // good CRC, but not the format the image sends
  int cells_unexpected = 0;                  // good CRC, but not the next cell of its sector
  int unknown_groups = 0;
  int align_groups = 0;
  int idle_groups = 0;
  int locks = 0;
  int symbols_matched [3] = '{0, 0, 0};
  int symbols_failed [3] = '{0, 0, 0};
  int next_symbol [3] = '{0, 0, 0};
  int next_cell [3] = '{0, 0, 0};
  bit symbol_bad [3] = '{0, 0, 0};
  bit symbol_gap [3] = '{0, 0, 0};
  int cells_in_symbol [3] = '{0, 0, 0};
  int symbols_incomplete [3] = '{0, 0, 0};
  int missing_cells = 0;                     // in symbols of which some cells arrived
  int symbols_absent = 0;                    // symbols of which no cell arrived
  int duplicate_cells = 0;
  bit allow_gaps = 0;                        // resets may drop cells, which are then counted as missing
  bit allow_absent = 0;                      // link_enable low may drop whole symbols
  int first_errors = 0;

  // RECEIVED SYMBOLS
  // Every sector's cells are also put together by header alone, whatever the
  // expected file says, and written to got<k>.txt. A sector marked free is
  // judged from that file after the run, not against exp<k>.hex.
  bit          free [3] = '{0, 0, 0};
  int          got_file [3] = '{0, 0, 0};
  bit          got_open [3] = '{0, 0, 0};
  logic [31:0] got_header [3];
  int          got_last_cell [3];
  int          got_cells [3];
  longint      got_done_ps [3];
  logic [47:0] got_words [3][NDATA];
  bit          got_present [3][NDATA];
  logic [47:0] got_noise [3][NQUAD];
  int          sector_cells [3] = '{0, 0, 0};          // good cells per sector
  int          complete_symbols = 0;
  longint      first_complete_ps = -1;
  longint      last_complete_ps = -1;

  initial begin
    string path;
    allow_gaps = $test$plusargs("allow_gaps") || $test$plusargs("link_reset_cells")
                 || $test$plusargs("link_reset_us") || $test$plusargs("link_disable");
    allow_absent = $test$plusargs("link_disable");
    if ($value$plusargs("out=%s", path))
      for (int k = 0; k < 3; k++) got_file[k] = $fopen($sformatf("%s/got%0d.txt", path, k), "w");
    for (int k = 0; k < 3; k++) begin
      expected_symbols[k] = 0;
      if ($value$plusargs($sformatf("exp%0d=%%s", k), path)) begin
        $readmemh(path, expected[k]);
        void'($value$plusargs($sformatf("nsym%0d=%%d", k), expected_symbols[k]));
      end
      if ($value$plusargs($sformatf("noise%0d=%%s", k), path)) begin
        $readmemh(path, expected_noise[k]);
        noise_given[k] = 1;
      end
    end
  end

  function automatic bit all_done();
    for (int k = 0; k < 3; k++)
      if (!free[k] && symbols_matched[k] + symbols_failed[k] + symbols_incomplete[k] < expected_symbols[k]) return 0;
    return 1;
  endfunction

  // CRC-32/MPEG-2
  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [47:0] word);
    for (int b = 47; b >= 0; b--) begin
      logic top = crc[31] ^ word[b];
      crc = crc << 1;
      if (top) crc ^= 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic logic [47:0] align_pattern(int lane);
    return {ALIGN_SYNC, 4'(lane)};
  endfunction

  // LANE CAPTURE
  // Every lane is sampled on both edges of the forwarded clock.
  longint   bit_count = 0;
  logic [47:0] history [5];
  longint   last_hit [5] = '{-1000, -1000, -1000, -1000, -1000};
  longint   prev_hit [5] = '{-1000, -1000, -1000, -1000, -1000};
  bit       locked = 0;
  longint   phase [5];                       // bit count at which each lane's group ends
  logic [47:0] chunks [5][8];               // 48-bit lane words waiting for the other lanes
  int          chunk_in [5] = '{0, 0, 0, 0, 0};
  int          chunk_out = 0;

  // GROUP PARSER
  logic [47:0] words [5];                    // group being parsed
  logic [47:0] cell_words [5 * MAX_GROUPS];
  int          cell_groups = 0;              // groups of the open cell taken so far
  int          cell_format = 0;              // of the open cell

  // In format 1 the 12 noise words follow the header, and the bins follow them.
  function automatic logic [47:0] cell_bin(int n);
    return cell_words[(cell_format == 1 ? 13 : 1) + n];
  endfunction

  function automatic int crc_word_index();
    return cell_format == 1 ? 61 : 49;
  endfunction

  function automatic int cell_group_count();
    return cell_format == 1 ? 13 : 10;
  endfunction

  task automatic report_error(string text);
    if (first_errors < 20) $display("%.3f us: link: %s", $realtime / 1.0e6, text);
    first_errors++;
  endtask

  task automatic close_got(int sector);
    string line;
    if (!got_open[sector]) return;
    if (got_cells[sector] == 28) begin
      complete_symbols++;
      if (first_complete_ps < 0) first_complete_ps = got_done_ps[sector];
      last_complete_ps = got_done_ps[sector];
    end
    if (got_file[sector] != 0) begin
      line = $sformatf("%0d %08h %0d", got_done_ps[sector], got_header[sector], 48 * got_cells[sector]);
      for (int n = 0; n < NDATA; n++)
        line = {line, got_present[sector][n] ? $sformatf(" %012h", got_words[sector][n]) : " -"};
      if (FORMAT == 1)
        for (int q = 0; q < NQUAD; q++)
          line = {line, got_present[sector][4 * q] ? $sformatf(" %012h", got_noise[sector][q]) : " -"};
      $fwrite(got_file[sector], "%s\n", line);
    end
    got_open[sector] = 0;
  endtask

  // A new header, or a cell index that does not move on, starts the next symbol.
  task automatic take_got(int sector, logic [31:0] header, int index);
    if (got_open[sector] && (header != got_header[sector] || index <= got_last_cell[sector])) close_got(sector);
    if (!got_open[sector]) begin
      got_open[sector] = 1;
      got_header[sector] = header;
      got_cells[sector] = 0;
      for (int n = 0; n < NDATA; n++) got_present[sector][n] = 0;
    end
    for (int n = 0; n < 48; n++) begin
      got_words[sector][index * 48 + n] = cell_bin(n);
      got_present[sector][index * 48 + n] = 1;
    end
    if (cell_format == 1)
      for (int j = 0; j < 12; j++) got_noise[sector][index * 12 + j] = cell_words[1 + j];
    got_cells[sector]++;
    got_last_cell[sector] = index;
    got_done_ps[sector] = longint'($realtime);
    if (index == 27) close_got(sector);
  endtask

  task automatic check_cell();
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [31:0] header;
    int sector, index, s, base;
    bit last;
    for (int w = 0; w < crc_word_index(); w++) crc = crc_word(crc, cell_words[w]);
    if (cell_words[crc_word_index()][47:32] != 16'h0 || cell_words[crc_word_index()][31:0] != crc) begin
      cells_bad++;
      report_error($sformatf("cell with bad CRC (header %012h)", cell_words[0]));
      return;
    end
    if (cell_format != FORMAT) begin
      cells_other_format++;
      report_error($sformatf("cell of format %0d where the image sends format %0d (header %012h)", cell_format,
                             FORMAT, cell_words[0]));
      return;
    end
    for (int w = crc_word_index() + 1; w < 5 * cell_group_count(); w++)
      if (cell_words[w] != IDLE_WORD) begin
        cells_bad++;
        report_error($sformatf("cell word %0d %012h where an idle word was due (header %012h)", w, cell_words[w],
                               cell_words[0]));
        return;
      end
    cells_good++;
    header = cell_words[0][39:8];
    sector = header[31:30];
    index  = cell_words[0][7:3];
    last   = cell_words[0][2];
    if (sector > 2 || index > 27) begin
      cells_unexpected++;
      report_error($sformatf("cell %0d of sector %0d", index, sector));
      return;
    end
    sector_cells[sector]++;
    take_got(sector, header, index);
    if (free[sector]) return;

    // A symbol is identified by its sector, modulation, index and frame. A
    // header that names a later symbol closes the ones before it.
    s = next_symbol[sector];
    while (s < expected_symbols[sector] && expected[sector][s * (NDATA + 1)][31:8] != header[31:8]) begin
      close_symbol(sector, s);
      s++;
    end
    next_symbol[sector] = s;
    if (s >= expected_symbols[sector]) begin
      cells_unexpected++;
      report_error($sformatf("sector %0d: unexpected cell, header %08h cell %0d", sector, header, index));
      return;
    end
    if (header[7:0] != expected[sector][s * (NDATA + 1)][7:0]) begin
      if (!symbol_bad[sector])
        report_error($sformatf("sector %0d symbol %0d: header %08h, expected %08h", sector, s, header,
                               expected[sector][s * (NDATA + 1)][31:0]));
      symbol_bad[sector] = 1;
    end

    // cells of a symbol arrive in order, never twice
    if (index < next_cell[sector]) begin
      duplicate_cells++;
      report_error($sformatf("sector %0d symbol %0d: cell %0d again or out of order (cell %0d due)", sector, s, index,
                             next_cell[sector]));
      return;
    end
    if (index > next_cell[sector] || last != (index == 27)) begin
      if (!allow_gaps || last != (index == 27)) begin
        report_error($sformatf("sector %0d symbol %0d: cell %0d (last %0d) where cell %0d was due",
                               sector, s, index, last, next_cell[sector]));
        symbol_bad[sector] = 1;
      end
      symbol_gap[sector] = 1;
    end
    base = s * (NDATA + 1) + 1 + index * 48;
    for (int n = 0; n < 48; n++)
      if (index < 28 && cell_bin(n) != expected[sector][base + n]) begin
        if (!symbol_bad[sector])
          report_error($sformatf("sector %0d symbol %0d bin word %0d: %012h, expected %012h",
                                 sector, s, index * 48 + n, cell_bin(n), expected[sector][base + n]));
        symbol_bad[sector] = 1;
      end
    if (noise_given[sector] && cell_format == 1 && index < 28)
      for (int j = 0; j < 12; j++) begin
        noise_words_checked++;
        if (cell_words[1 + j] != expected_noise[sector][s * NQUAD + index * 12 + j]) begin
          if (!symbol_bad[sector])
            report_error($sformatf("sector %0d symbol %0d noise word %0d: %012h, expected %012h", sector, s,
                                   index * 12 + j, cell_words[1 + j],
                                   expected_noise[sector][s * NQUAD + index * 12 + j]));
          symbol_bad[sector] = 1;
        end
      end
    next_cell[sector] = index + 1;
    cells_in_symbol[sector]++;
    if (index == 27) begin
      symbol_done_ps[sector][s] = longint'($realtime);
      close_symbol(sector, s);
      next_symbol[sector] = s + 1;
    end
  endtask

  // A symbol that lost cells is incomplete where resets may drop cells, and failed otherwise.
  task automatic close_symbol(int sector, int s);
    int missing;
    missing = 28 - cells_in_symbol[sector];
    if (cells_in_symbol[sector] > 0) missing_cells += missing;
    else symbols_absent++;
    // A reset drops cells for a few microseconds, never a whole symbol, but
    // link_enable low may drop any number.
    if (symbol_bad[sector] || (missing > 0 && !allow_gaps) || (missing == 28 && !allow_absent)) begin
      if (missing > 0)
        report_error($sformatf("sector %0d: symbol %0d (header %08h) lost %0d cells", sector, s,
                               expected[sector][s * (NDATA + 1)][31:0], missing));
      symbols_failed[sector]++;
    end else if (missing > 0) begin
      symbols_incomplete[sector]++;
    end else begin
      symbols_matched[sector]++;
    end
    next_cell[sector] = 0;
    cells_in_symbol[sector] = 0;
    symbol_bad[sector] = 0;
    symbol_gap[sector] = 0;
  endtask

  // symbols never reached by the end of the run
  task automatic close_all();
    for (int k = 0; k < 3; k++) begin
      close_got(k);
      if (got_file[k] != 0) $fclose(got_file[k]);
      got_file[k] = 0;
      if (free[k]) continue;
      for (int s = next_symbol[k]; s < expected_symbols[k]; s++) begin
        close_symbol(k, s);
        next_symbol[k] = s + 1;
      end
    end
  endtask

  task automatic take_group();
    if (cell_groups > 0) begin
      for (int w = 0; w < 5; w++) cell_words[cell_groups * 5 + w] = words[w];
      cell_groups++;
      if (cell_groups == cell_group_count()) begin
        cell_groups = 0;
        check_cell();
      end
      return;
    end
    if (words[0] == IDLE_WORD && words[1] == IDLE_WORD && words[2] == IDLE_WORD
        && words[3] == IDLE_WORD && words[4] == IDLE_WORD) begin
      idle_groups++;
    end else if (words[0] == 48'hBBBBB3333388 && words[1] == 48'h888FFFFF0000
                 && words[2] == 48'h0EEEEE55555A && words[3] == 48'hAAAACCCCC666
                 && words[4] == 48'h66DDDDD01234) begin
      align_groups++;
    end else if (words[0][47:40] == 8'hD3 && words[0][1:0] <= 2'd1) begin
      for (int w = 0; w < 5; w++) cell_words[w] = words[w];
      cell_format = int'(words[0][1:0]);
      cell_groups = 1;
    end else begin
      unknown_groups++;
      report_error($sformatf("unknown group %012h %012h", words[0], words[1]));
    end
  endtask

  // lane l carries group bits 20p + 4l .. 20p + 4l + 3 in beat p
  task automatic assemble();
    logic [239:0] group;
    logic [47:0]  lane_bits;
    for (int l = 0; l < 5; l++) begin
      lane_bits = chunks[l][chunk_out % 8];
      for (int n = 0; n < 48; n++)
        group[239 - ((n / 4) * 20 + l * 4 + n % 4)] = lane_bits[47 - n];
    end
    chunk_out++;
    for (int w = 0; w < 5; w++) words[w] = group[239 - 48 * w -: 48];
    take_group();
  endtask

  // optional lane dump for model/link.py, one line of five bits per sample
  int dump_file = 0;

  initial begin
    string path;
    if ($value$plusargs("linkdump=%s", path)) dump_file = $fopen(path, "w");
  end

  always @(posedge link_clk or negedge link_clk) begin
    bit     all_hit;
    bit     same_phase;
    longint base;
    bit_count++;
    if (dump_file != 0) $fwrite(dump_file, "%05b\n", link_d);
    for (int l = 0; l < 5; l++) begin
      history[l] = {history[l][46:0], link_d[l]};
      if (history[l] === align_pattern(l)) begin
        prev_hit[l] = last_hit[l];
        last_hit[l] = bit_count;
      end
    end

    // lock when every lane has shown its pattern twice, one group apart, within the skew
    all_hit = 1;
    for (int l = 0; l < 5; l++)
      if (last_hit[l] < bit_count - MAX_SKEW || prev_hit[l] != last_hit[l] - 48) all_hit = 0;
    if (all_hit) begin
      base = last_hit[0];
      for (int l = 1; l < 5; l++)
        if (last_hit[l] > base + MAX_SKEW || last_hit[l] < base - MAX_SKEW) all_hit = 0;
    end
    if (all_hit) begin
      same_phase = locked;
      for (int l = 0; l < 5; l++)
        if (((last_hit[l] - phase[l]) % 48) != 0) same_phase = 0;
      if (!same_phase) begin
        locked = 1;
        locks++;
        if (cell_groups != 0) begin
          cells_bad++;
          report_error("cell cut by a new alignment");
        end
        cell_groups = 0;
        chunk_out = 0;
        for (int l = 0; l < 5; l++) begin
          phase[l] = last_hit[l];
          chunk_in[l] = 0;
        end
        // the two groups that made the lock are alignment groups already seen
        align_groups += 2;
      end
    end

    if (locked)
      for (int l = 0; l < 5; l++)
        if (bit_count > phase[l] && ((bit_count - phase[l]) % 48) == 0) begin
          chunks[l][chunk_in[l] % 8] = history[l];
          chunk_in[l]++;
        end

    while (locked && chunk_in[0] > chunk_out && chunk_in[1] > chunk_out && chunk_in[2] > chunk_out
           && chunk_in[3] > chunk_out && chunk_in[4] > chunk_out)
      assemble();
  end

endmodule
