// Watches the phase of the word clock against the gear clock to catch a lost or extra bit-clock cycle.
module capture_monitor #(
  parameter int SETTLE = 16,                // equal periods before the reference is taken
  parameter int PERSIST = 8                 // unequal periods before a slip is declared
) (
  input  logic       gear_clk,
  input  logic       gear_rst,
  input  logic       word_toggle,           // flips on every rising word clock edge, word domain
  input  logic [1:0] third,                 // gear cycle mod 3
  input  logic       arm,
  output logic       slip
);

  logic toggle_gear, toggle_last;

  cdc_sync #(.WIDTH(1)) u_toggle_sync (
    .clk(gear_clk), .rst(gear_rst), .d(word_toggle), .q(toggle_gear));

  // Signature of one toggle period: the gear phase of its rising and falling
  // edges. The word clock runs at exactly 2/3 of the gear clock, so the
  // signature is constant until a bit-clock cycle is lost or gained.
  logic [1:0] rise_third, fall_third;
  logic [3:0] reference;
  logic       have_reference, period_done;
  logic [4:0] equal_count, unequal_count;
  logic [2:0] quiet;                        // gear cycles since the last toggle edge

  always_ff @(posedge gear_clk or posedge gear_rst)
    if (gear_rst) begin
      toggle_last    <= 1'b0;
      rise_third     <= 2'd0;
      fall_third     <= 2'd0;
      period_done    <= 1'b0;
      quiet          <= 3'd0;
    end else begin
      toggle_last <= toggle_gear;
      period_done <= toggle_gear && !toggle_last;
      if (toggle_gear && !toggle_last) rise_third <= third;
      if (!toggle_gear && toggle_last) fall_third <= third;
      if (toggle_gear != toggle_last) quiet <= 3'd0;
      else if (quiet != 3'd7) quiet <= quiet + 3'd1;
    end

  always_ff @(posedge gear_clk or posedge gear_rst)
    if (gear_rst) begin
      reference      <= 4'd0;
      have_reference <= 1'b0;
      equal_count    <= 5'd0;
      unequal_count  <= 5'd0;
      slip           <= 1'b0;
    end else begin
      slip <= 1'b0;
      if (!arm) begin
        have_reference <= 1'b0;
        equal_count    <= 5'd0;
        unequal_count  <= 5'd0;
      end else if (quiet == 3'd7) begin
        // word clock stopped
        slip           <= have_reference;
        have_reference <= 1'b0;
        equal_count    <= 5'd0;
      end else if (period_done) begin
        if (!have_reference) begin
          if ({rise_third, fall_third} == reference) begin
            if (equal_count == 5'(SETTLE - 1)) have_reference <= 1'b1;
            else equal_count <= equal_count + 5'd1;
          end else begin
            reference   <= {rise_third, fall_third};
            equal_count <= 5'd0;
          end
          unequal_count <= 5'd0;
        end else if ({rise_third, fall_third} == reference) begin
          unequal_count <= 5'd0;
        end else if (unequal_count == 5'(PERSIST - 1)) begin
          slip           <= 1'b1;
          have_reference <= 1'b0;
          equal_count    <= 5'd0;
          unequal_count  <= 5'd0;
        end else begin
          unequal_count <= unequal_count + 5'd1;
        end
      end
    end

endmodule
