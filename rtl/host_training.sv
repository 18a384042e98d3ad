// Capture sequencer: switches each converter to its test pattern while its capture unit trains.
module host_training
  import darter_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [NSECTOR-1:0]        train_req,           // gear domains
  input  logic [NSECTOR-1:0]        converter_in_reset,  // ctrl
  input  logic [1:0][31:0]          enter_commands,      // bit 31 enables an entry
  input  logic [1:0][31:0]          exit_commands,

  output logic                      sequencer_valid,
  output logic [31:0]               sequencer_command,
  input  logic                      sequencer_ready,
  input  logic                      sequencer_done,

  output logic [NSECTOR-1:0]        training             // the converter was set to its pattern
);

  logic [NSECTOR-1:0] request;

  cdc_sync #(.WIDTH(NSECTOR)) sync_request (.clk(clk), .rst(rst), .d(train_req), .q(request));

  typedef enum logic [1:0] {IDLE, ISSUE, WAIT_DONE} state_t;

  state_t           state;
  logic [1:0]       converter;
  logic             entering;
  logic             entry;
  logic [31:0]      command;

  assign command           = entering ? enter_commands[entry] : exit_commands[entry];
  assign sequencer_valid   = state == ISSUE && command[31];
  assign sequencer_command = {converter, command[29:0]};

  // next converter that needs a change, searched from the one after the last
  logic       found;
  logic [1:0] next_converter;

  always_comb begin
    found          = 1'b0;
    next_converter = converter;
    for (int step = 1; step <= NSECTOR; step++) begin
      int candidate;
      candidate = (int'(converter) + step) % NSECTOR;
      if (!found && !converter_in_reset[candidate] && request[candidate] != training[candidate]) begin
        found          = 1'b1;
        next_converter = 2'(candidate);
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= IDLE;
      converter <= 2'd0;
      entering  <= 1'b0;
      entry     <= 1'b0;
      training  <= '0;
    end else begin
      // a converter coming out of reset has lost its pattern setting
      training <= training & ~converter_in_reset;

      unique case (state)
        IDLE:
          if (found) begin
            converter <= next_converter;
            entering  <= request[next_converter];
            entry     <= 1'b0;
            state     <= ISSUE;
          end

        ISSUE:
          if (command[31]) begin
            if (sequencer_ready) state <= WAIT_DONE;
          end else begin
            entry <= 1'b1;
            if (entry) begin
              training[converter] <= entering;
              state               <= IDLE;
            end
          end

        WAIT_DONE:
          if (sequencer_done) begin
            entry <= 1'b1;
            state <= ISSUE;
            if (entry) begin
              training[converter] <= entering;
              state               <= IDLE;
            end
          end

        default: state <= IDLE;
      endcase
    end

endmodule
