// Pairs on consecutive cycles, which the frame logic's assertion must refuse.
module tb_frame_pairs;
  import darter_pkg::*;

  logic clk = 0, rst = 1;
  logic done0 = 0, done1 = 0;
  logic [7:0] seq = 0;
  logic sync_valid, cls_valid, cls_data, start_t1, start_t2;
  logic [7:0] sync_seq, cls_seq;
  logic [5:0] sync_n, start_shift;
  sym_header_t cls_header;

  always #5 clk = !clk;

  est_frame dut (
    .clk, .rst, .cfg_n(6'd4), .cfg_mod(2'd0),
    .done0, .done0_seq(seq), .done0_training(1'b1), .done0_shift(3'd0),
    .done1, .done1_seq(seq), .done1_training(1'b1), .done1_shift(3'd0),
    .relock(1'b0), .relock_seq(8'd0),
    .sync_valid, .sync_seq, .sync_n, .cls_valid, .cls_seq, .cls_data, .cls_header,
    .start_t1, .start_t2, .start_shift
  );

  initial begin
    repeat (3) @(posedge clk);
    rst <= 0;
    repeat (3) @(posedge clk);
    // spaced pairs are accepted
    done0 <= 1; done1 <= 1; seq <= 8'd1;
    @(posedge clk);
    done0 <= 0; done1 <= 0;
    repeat (5) @(posedge clk);
    $display("spaced pairs accepted");
    // two pairs on consecutive cycles
    done0 <= 1; done1 <= 1; seq <= 8'd2;
    @(posedge clk);
    seq <= 8'd3;
    @(posedge clk);
    done0 <= 0; done1 <= 0;
    repeat (5) @(posedge clk);
    $display("consecutive pairs not refused");
    $finish;
  end
endmodule
