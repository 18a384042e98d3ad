// Behavioural ODDRX2F: four bits per SCLK cycle out on both ECLK edges, D0 first.
module ODDRX2F (
  input  wire D0,
  input  wire D1,
  input  wire D2,
  input  wire D3,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  output reg  Q
);

  reg [3:0] hold;
  reg [3:0] shift;
  reg [1:0] index;
  reg       load_next;

  // SCLK CAPTURE
  always @(posedge SCLK or posedge RST)
    if (RST) hold <= 4'b0000;
    else     hold <= {D3, D2, D1, D0};

  // ECLK OUTPUT
  // The word moves across at the ECLK rising edge that coincides with the
  // SCLK rising edge. SCLK is sampled at the ECLK falling edge before it,
  // where it is stable, to find that edge without a race.
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      shift     <= 4'b0000;
      index     <= 2'd0;
      load_next <= 1'b0;
      Q         <= 1'b0;
    end else if (ECLK) begin
      if (load_next) begin
        shift <= hold;
        Q     <= hold[0];
        index <= 2'd1;
      end else begin
        Q     <= shift[index];
        index <= index + 2'd1;
      end
    end else begin
      load_next <= !SCLK;
      Q         <= shift[index];
      index     <= index + 2'd1;
    end

endmodule
