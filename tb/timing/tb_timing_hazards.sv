// Planted line collisions and an early take, each of which an assertion of the timing unit must refuse.
module tb_timing_hazards;
  import darter_pkg::*;

  logic clk = 0, rst = 1;
  string plant = "none";

  always #5 clk = !clk;

  logic        rd_ready, ts_valid, ts_first, relock, locked, synced;
  logic [7:0]  relock_seq;
  logic [47:0] rd_data = '0;
  logic [12:0] ts_i0, ts_q0, ts_i1, ts_q1;
  sym_tag_t    ts_tag;

  timing dut (
    .clk, .rst, .soft_rst(1'b0),
    .rd_valid(1'b1), .rd_ready, .rd_data,
    .sync_valid(1'b0), .sync_seq(8'd0), .sync_n(6'd0),
    .ts_valid, .ts_first, .ts_i0, .ts_q0, .ts_i1, .ts_q1, .ts_tag, .relock, .relock_seq, .locked, .synced
  );

  always @(posedge clk)
    if (rd_ready) rd_data <= {$urandom, $urandom};

  initial begin
    void'($value$plusargs("plant=%s", plant));
    repeat (3) @(posedge clk);
    rst <= 0;

    // acquisition on noise ends in tracking, and a symbol is emitted
    wait (ts_valid);
    repeat (3000) @(posedge clk);
    $display("samples emitted while tracking accepted");

    @(negedge clk);
    case (plant)
      "sample": begin
        force dut.v = 15'b000_0000_0000_0011;
        force dut.address = dut.ctl0.address;
      end
      "product": begin
        force dut.v = 15'b000_0010_0100_0000;
        force dut.ctl1 = dut.ctl2;
      end
      // takes two cycles apart
      "early": force dut.rd_ready = !dut.v[1];
      default: $fatal(1, "unknown plant %s", plant);
    endcase
    repeat (plant == "early" ? 100 : 1) @(negedge clk);
    release dut.v;
    release dut.address;
    release dut.ctl1;
    release dut.rd_ready;
    repeat (10) @(posedge clk);
    $display("planted %s hazard not refused", plant);
    $finish;
  end
endmodule
