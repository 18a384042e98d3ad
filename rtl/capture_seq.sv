// Capture training sequencer: sets each converter to its user test pattern while its capture unit trains.
module capture_seq
  import darter_pkg::*;
#(
  parameter logic [11:0] PATTERN       = 12'hE38,
  parameter int          SETTLE_CYCLES = 256,        // 5.7 us of steady alignment before normal output
  parameter int          RETRY_CYCLES  = 4096        // 91 us without alignment before the entry is sent again
) (
  input  logic                      clk,             // ctrl
  input  logic                      rst,             // power-on reset only
  input  logic                      bus_rst,         // reset of cfg_bus (ctrl reset)

  // capture units, gear domains
  input  logic [NSECTOR-1:0]        train_req,
  input  logic [NSECTOR-1:0]        aligned,

  // converter domains held by the reset sequencer, ctrl
  input  logic [NSECTOR-1:0]        converter_in_reset,

  // cfg_bus sequencer port
  output logic                      sequencer_valid,
  output logic [31:0]               sequencer_command,
  input  logic                      sequencer_ready,
  input  logic                      sequencer_done,

  // status
  output logic [NSECTOR-1:0]        training,
  output logic [NSECTOR-1:0]        trained,
  output logic [NSECTOR-1:0][7:0]   retrain_count
);

  // CONVERTER REGISTERS
  localparam logic [12:0] REG_TEST_MODE    = 13'h00D;
  localparam logic [12:0] REG_PATTERN_LOW  = 13'h019;
  localparam logic [12:0] REG_PATTERN_HIGH = 13'h01A;
  localparam logic [12:0] REG_TRANSFER     = 13'h0FF;

  localparam logic [7:0]  MODE_NORMAL      = 8'h00;
  localparam logic [7:0]  MODE_USER        = 8'h08;
  localparam logic [7:0]  TRANSFER_UPDATE  = 8'h01;

  // Steps 0 to 3 enter the pattern and steps 4 and 5 leave it. The test mode
  // and pattern registers are shadowed, so each group ends on the transfer
  // register.
  localparam logic [2:0]  STEP_ENTER_LAST  = 3'd3;
  localparam logic [2:0]  STEP_EXIT_FIRST  = 3'd4;
  localparam logic [2:0]  STEP_EXIT_LAST   = 3'd5;

  function automatic logic [20:0] step_access(logic [2:0] step);
    unique case (step)
      3'd0:    return {REG_PATTERN_LOW, PATTERN[3:0], 4'h0};
      3'd1:    return {REG_PATTERN_HIGH, PATTERN[11:4]};
      3'd2:    return {REG_TEST_MODE, MODE_USER};
      3'd4:    return {REG_TEST_MODE, MODE_NORMAL};
      default: return {REG_TRANSFER, TRANSFER_UPDATE};
    endcase
  endfunction

  // SYNCHRONIZERS
  logic [NSECTOR-1:0] request, locked;

  cdc_sync #(.WIDTH(2 * NSECTOR)) sync_capture (
    .clk(clk), .rst(rst), .d({train_req, aligned}), .q({request, locked}));

  // COMMAND ISSUE
  // One transfer at a time, round-robin from the converter after the last
  // one served. A transfer cut by a bus reset is issued again, and the port
  // is closed while the bus is in reset.
  typedef enum logic [1:0] {ISSUE_IDLE, ISSUE_VALID, ISSUE_WAIT} issue_state_t;

  issue_state_t issue_state;
  logic [1:0]   owner, last_served;
  logic [2:0]   owner_step;
  logic [NSECTOR-1:0] wants, advance;

  logic       found;
  logic [1:0] next_owner;

  always_comb begin
    found      = 1'b0;
    next_owner = last_served;
    for (int offset = 1; offset <= NSECTOR; offset++) begin
      logic [1:0] candidate;
      candidate = 2'((int'(last_served) + offset) % NSECTOR);
      if (!found && wants[candidate]) begin
        found      = 1'b1;
        next_owner = candidate;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issue_state <= ISSUE_IDLE;
      owner       <= 2'd0;
      last_served <= 2'(NSECTOR - 1);
    end else begin
      unique case (issue_state)
        ISSUE_IDLE:
          if (found) begin
            owner       <= next_owner;
            issue_state <= ISSUE_VALID;
          end
        ISSUE_VALID:
          if (sequencer_ready && !bus_rst) issue_state <= ISSUE_WAIT;
        ISSUE_WAIT:
          if (bus_rst) begin
            issue_state <= ISSUE_VALID;
          end else if (sequencer_done) begin
            last_served <= owner;
            issue_state <= ISSUE_IDLE;
          end
        default: issue_state <= ISSUE_IDLE;
      endcase
    end

  logic [NSECTOR-1:0][2:0] steps;

  assign owner_step        = steps[owner];
  assign sequencer_valid   = issue_state == ISSUE_VALID && !bus_rst;
  assign sequencer_command = {owner, 1'b0, 8'h00, step_access(owner_step)};

  for (genvar k = 0; k < NSECTOR; k++) begin : g_advance
    assign advance[k] = issue_state == ISSUE_WAIT && owner == 2'(k) && sequencer_done && !bus_rst;
  end

  // PER-CONVERTER TRAINING
  typedef enum logic [2:0] {DOWN, COMMAND, WAIT_ALIGN, SETTLE, READY} train_state_t;

  localparam int COUNT_BITS = $clog2((SETTLE_CYCLES > RETRY_CYCLES ? SETTLE_CYCLES : RETRY_CYCLES) + 1);

  for (genvar k = 0; k < NSECTOR; k++) begin : g_converter
    train_state_t             state;
    logic [2:0]               step;
    logic [COUNT_BITS-1:0]    count;
    logic [7:0]               retrains;
    logic                     was_trained;
    logic                     in_flight;
    logic                     restart;      // reset seen while a transfer was in flight

    assign in_flight = issue_state != ISSUE_IDLE && owner == 2'(k);
    assign wants[k]  = state == COMMAND && !converter_in_reset[k] && !restart;

    // A converter whose domains are in reset may have lost its clock and its
    // settings, so it is set up from the first step once it returns. A
    // transfer already on the bus is let finish first. The restart is kept
    // in a flag, because a reset can end before that transfer does, and the
    // transfer's completion must then not advance the step.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        state       <= DOWN;
        step        <= 3'd0;
        count       <= '0;
        was_trained <= 1'b0;
        retrains    <= 8'd0;
        restart     <= 1'b0;
      end else if (converter_in_reset[k] || restart) begin
        if (in_flight) begin
          restart <= 1'b1;
        end else begin
          state   <= DOWN;
          restart <= 1'b0;
        end
      end else begin
        unique case (state)
          DOWN: begin
            step  <= 3'd0;
            state <= COMMAND;
            if (was_trained) retrains <= retrains + 8'd1;
          end

          COMMAND:
            if (advance[k]) begin
              step  <= step + 3'd1;
              count <= '0;
              if (step == STEP_ENTER_LAST) state <= WAIT_ALIGN;
              if (step == STEP_EXIT_LAST)  state <= READY;
            end

          // A converter that missed its entry writes, for example after a
          // power glitch of its own, gets them again.
          WAIT_ALIGN:
            if (locked[k]) begin
              count <= '0;
              state <= SETTLE;
            end else if (count == COUNT_BITS'(RETRY_CYCLES - 1)) begin
              step  <= 3'd0;
              state <= COMMAND;
            end else begin
              count <= count + 1'b1;
            end

          SETTLE:
            if (!locked[k]) begin
              count <= '0;
              state <= WAIT_ALIGN;
            end else if (count == COUNT_BITS'(SETTLE_CYCLES - 1)) begin
              step  <= STEP_EXIT_FIRST;
              state <= COMMAND;
            end else begin
              count <= count + 1'b1;
            end

          READY: begin
            was_trained <= 1'b1;
            if (request[k]) begin
              step     <= 3'd0;
              state    <= COMMAND;
              retrains <= retrains + 8'd1;
            end
          end

          default: state <= DOWN;
        endcase
      end

    assign steps[k]         = step;
    assign training[k]      = (state == COMMAND || state == WAIT_ALIGN || state == SETTLE) && !restart;
    assign trained[k]       = state == READY;
    assign retrain_count[k] = retrains;
  end

endmodule
