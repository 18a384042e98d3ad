// Planted cell RAM collision, cell FIFO overrun and word taken in a sector reset, which the framer's assertions must refuse.
module tb_link_hazards;
  import darter_pkg::*;

  logic clk = 0, rst = 1;

  always #5 clk = !clk;

  logic [NSECTOR-1:0]        eq_valid = '0, eq_ready, eq_first = '0, eq_last = '0;
  logic [NSECTOR-1:0][31:0]  eq_header = '0;
  logic [NSECTOR-1:0][47:0]  eq_data = '0;
  logic                      out_valid;
  logic [49:0]               out_data;
  logic [NSECTOR-1:0][31:0]  cnt_sent;
  logic [NSECTOR-1:0][15:0]  cnt_drop_sector;
  logic [15:0]               cnt_drop_format, cnt_drop_link;
  logic                      ack_toggle = 0;
  logic                      out_ready = 1;
  logic [NSECTOR-1:0]        sector_rst = '0, offered;
  logic                      hold_off = 1;

  // Like a tracking unit, the source offers no word while its sector is in
  // reset, unless the planted case turns that off.
  assign offered = eq_valid & ~(sector_rst & {NSECTOR{hold_off}});

  // the back end reports a cell sent every 64 cycles
  always begin
    repeat (64) @(posedge clk);
    ack_toggle <= !ack_toggle;
  end

  link_front front (
    .clk, .rst, .sector_rst, .link_enable(1'b1), .link_down(1'b0),
    .eq_valid(offered), .eq_ready, .eq_first, .eq_last, .eq_header, .eq_data,
    .out_valid, .out_ready, .out_data, .ack_toggle, .cut_toggle(1'b0),
    .cnt_sent, .cnt_drop_sector, .cnt_drop_format, .cnt_drop_link
  );

  // header, then words of sector 0 on its own write slots
  task automatic send(input int count);
    for (int n = 0; n <= count; n++) begin
      eq_valid[0]  <= 1;
      eq_first[0]  <= n == 0;
      eq_last[0]   <= n == count;
      eq_header[0] <= 32'h1234_0000;
      eq_data[0]   <= 48'(n);
      @(negedge clk);
      while (!eq_ready[0]) @(negedge clk);
      @(posedge clk);
    end
    eq_valid[0] <= 0;
  endtask

  initial begin
    string plant;
    int    most;

    if (!$value$plusargs("plant=%s", plant)) plant = "collision";
    repeat (3) @(posedge clk);
    rst <= 0;
    repeat (3) @(posedge clk);

    if (plant == "overrun") begin
      // The link FIFO takes nothing, so sector 0 fills its cell FIFO behind
      // the cell that waits in the queue until the space flag stops it.
      out_ready = 0;
      most      = 0;
      fork
        send(4 * 48);
        repeat (2000) begin
          @(posedge clk);
          if (front.used[0] > 8'(most)) most = front.used[0];
        end
      join_any
      disable fork;
      $display("cell FIFO filled to %0d words", most);
      if (most != 127) $fatal(1, "cell FIFO stopped at %0d words, not at its limit of 127", most);
      $display("cell FIFO held at its limit accepted");

      // the space flag forced high lets the next word overrun
      force front.space = '1;
      eq_first[0] <= 0;
      repeat (20) @(posedge clk);
      $display("planted cell FIFO overrun not refused");
      $finish;
    end

    if (plant == "reset") begin
      fork
        send(3 * 48);
        begin
          repeat (100) @(negedge clk);
          sector_rst[0] = 1;
          repeat (8) @(negedge clk);
          sector_rst[0] = 0;
        end
      join
      $display("sector reset with the source held off accepted");

      // a reset that starts while the ready register is high and a word is offered
      hold_off    = 0;
      eq_valid[0] <= 1;
      eq_first[0] <= 1;
      do @(negedge clk); while (!eq_ready[0]);
      sector_rst[0] = 1;
      repeat (4) @(posedge clk);
      $display("planted word in a sector reset not refused");
      $finish;
    end

    // four cells, the later written while the earlier are read out
    send(4 * 48);
    repeat (400) @(posedge clk);
    $display("cells written while read accepted");

    // a read and a write of one word forced onto one cycle
    @(negedge clk);
    force front.ram_we = 1'b1;
    force front.ram_re = 1'b1;
    force front.ram_raddr = front.ram_waddr;
    @(negedge clk);
    release front.ram_we;
    release front.ram_re;
    release front.ram_raddr;
    repeat (10) @(posedge clk);
    $display("planted cell RAM hazard not refused");
    $finish;
  end
endmodule
