// Planted RAM hazards of an input buffer and a delay line, each of which an assertion must refuse.
module tb_fft_hazards;
  import darter_pkg::*;

  logic clk = 0, rst = 1;
  string plant = "none";

  always #5 clk = !clk;

  // INPUT BUFFER
  logic        wr_valid = 0, wr_first = 0;
  logic signed [12:0] wr_i = '0, wr_q = '0;
  logic        ready, start = 0, read = 0, read_last = 0;
  logic [26:0] read_data;
  logic        overflow, dropped;
  logic [11:0] high_water;
  sym_tag_t    ready_tag;

  fft_buffer buffer (
    .clk, .rst, .sector_rst(1'b0),
    .wr_valid, .wr_first, .wr_i, .wr_q, .wr_tag('{sector: 2'd0, seq: 8'd1}),
    .ready, .ready_tag, .start, .read, .read_last, .read_data,
    .overflow, .dropped, .high_water
  );

  // DELAY LINE
  // The span-64 stage of the engine reads its distributed line from a
  // registered address on the next cycle.
  logic        in_early = 0, out_early;
  logic signed [15:0] in_i = '0, in_q = '0, out_i, out_q;

  fft_stage #(.SPAN(64), .WIDTH(16)) stage (
    .clk, .rst, .in_early, .in_i, .in_q, .out_early, .out_i, .out_q
  );

  always @(posedge clk) begin
    in_i <= 16'($urandom);
    in_q <= 16'($urandom);
  end

  initial begin
    void'($value$plusargs("plant=%s", plant));
    repeat (3) @(posedge clk);
    rst <= 0;
    repeat (3) @(posedge clk);

    case (plant)
      // a symbol read while the next is written, then a read of the empty
      // buffer on the cycle its next word is written
      "buffer": begin
        for (int n = 0; n < 2048; n++) begin
          wr_valid <= 1;
          wr_first <= n == 0;
          wr_i     <= 13'(n);
          @(posedge clk);
        end
        wr_valid <= 0;
        for (int symbol = 0; symbol < 2; symbol++) begin
          wait (ready);
          @(posedge clk);
          for (int n = 0; n < 2048; n++) begin
            start     <= n == 0;
            read      <= 1;
            read_last <= n == 2047;
            wr_valid  <= symbol == 0;
            wr_first  <= n == 0;
            @(posedge clk);
          end
          start     <= 0;
          read      <= 0;
          read_last <= 0;
          wr_valid  <= 0;
          repeat (10) @(posedge clk);
        end
        $display("symbol written while the previous is read accepted");
        wr_valid <= 1;
        wr_first <= 1;
        start    <= 1;
        read     <= 1;
        @(posedge clk);
        wr_valid <= 0;
        start    <= 0;
        read     <= 0;
      end
      // the read address of a used read is moved onto the word being written
      "stage": begin
        repeat (2000) begin
          in_early <= $urandom_range(0, 3) != 0;
          @(posedge clk);
        end
        in_early <= 0;
        repeat (200) @(posedge clk);
        $display("stage input with gaps accepted");
        in_early <= 1;
        wait (stage.g_ram.line_write && (stage.second || stage.take_old));
        @(negedge clk);
        force stage.g_ram.read_addr = stage.g_ram.line_addr;
        @(negedge clk);
        release stage.g_ram.read_addr;
      end
      default: $fatal(1, "unknown plant %s", plant);
    endcase
    repeat (10) @(posedge clk);
    $display("planted %s hazard not refused", plant);
    $finish;
  end
endmodule
