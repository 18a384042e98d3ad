// Bench of the link decoder on lane streams written by model/link.py.
`timescale 1ps / 1fs
module tb_decoder #(
  parameter int FORMAT = 0
);

  localparam real HALF_BIT_PS = 1.0e6 / (2.0 * 537.6);

  logic       link_clk = 0;
  logic [4:0] link_d = '0;
  logic [4:0] bits [1 << 20];
  int         count = 0;

  link_decoder #(.FORMAT(FORMAT)) decoder (.link_clk, .link_d);

  // the forwarded clock toggles in the middle of every bit
  initial begin
    string path;
    int    expect_bad = 0;
    int    expect_missing = 0;
    int    failed = 0;
    if (!$value$plusargs("lanes=%s", path) || !$value$plusargs("nbits=%d", count)) begin
      $display("FAIL: +lanes and +nbits needed");
      $finish;
    end
    void'($value$plusargs("expect_bad=%d", expect_bad));
    void'($value$plusargs("expect_missing=%d", expect_missing));
    $readmemb(path, bits);
    for (int n = 0; n < count; n++) begin
      link_d = bits[n];
      #(HALF_BIT_PS);
      link_clk = !link_clk;
      #(HALF_BIT_PS);
    end

    decoder.close_all();
    for (int k = 0; k < 3; k++) begin
      $display("sector %0d: %0d matched, %0d failed, %0d incomplete of %0d", k, decoder.symbols_matched[k],
               decoder.symbols_failed[k], decoder.symbols_incomplete[k], decoder.expected_symbols[k]);
      if (expect_bad == 0 && (decoder.symbols_matched[k] + decoder.symbols_incomplete[k] != decoder.expected_symbols[k]
                              || decoder.symbols_failed[k] != 0))
        failed++;
    end
    $display("%0d cells missing", decoder.missing_cells);
    if (expect_bad == 0 && decoder.missing_cells != expect_missing) failed++;
    $display("cells %0d good, %0d bad, %0d of another format, %0d unexpected, %0d unknown groups, %0d align groups, %0d idle, %0d locks",
             decoder.cells_good, decoder.cells_bad, decoder.cells_other_format, decoder.cells_unexpected,
             decoder.unknown_groups, decoder.align_groups, decoder.idle_groups, decoder.locks);
    $display("noise words compared %0d", decoder.noise_words_checked);
    if (expect_bad == 0 && (decoder.cells_bad != 0 || decoder.cells_other_format != 0 || decoder.unknown_groups != 0
                            || decoder.locks != 1)) failed++;
    if (expect_bad != 0 && decoder.cells_bad + decoder.symbols_failed[0] + decoder.symbols_failed[1]
        + decoder.symbols_failed[2] == 0) failed++;
    $display("%0d passed, %0d failed", failed == 0, failed);
    $finish;
  end

endmodule
