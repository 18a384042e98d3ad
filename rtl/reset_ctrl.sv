// Reset sequencer, clock monitors and clock restart of the converter and link edge clocks.
module reset_ctrl
  import darter_pkg::*;
#(
  parameter int LOST_CYCLES    = 256,      // 5.7 us of ctrl clock without a monitor toggle
  parameter int PRESENT_CYCLES = 4480,     // 100 us of a present clock before restart
  parameter int STEP_CYCLES    = 8,        // between steps of a clock restart
  parameter int PULSE_CYCLES   = 16        // length of a host-requested domain reset
) (
  input  logic clk,                        // ctrl
  input  logic reset_n,                    // board reset, asynchronous

  output logic por_rst,                    // ctrl clock
  output logic ctrl_rst,                   // ctrl clock

  // host requests and soft resets, ctrl clock
  input  logic [6:0]         reset_request,
  input  logic [NSECTOR-1:0] soft_reset,

  // processing clock
  input  logic proc_clk,
  input  logic proc_lock,
  output logic proc_rst,
  output logic [NSECTOR-1:0] sector_rst,   // synchronous to proc, without the proc reset

  // link clock
  input  logic link_gear_clk,
  input  logic link_lock,
  output logic link_rst,                   // link gear clock
  output logic link_eclk_stop,
  output logic link_div_rst,

  // converter clocks
  input  logic [NSECTOR-1:0] word_clk,
  input  logic [NSECTOR-1:0] gear_clk,
  output logic [NSECTOR-1:0] word_rst,
  output logic [NSECTOR-1:0] gear_rst,
  output logic [NSECTOR-1:0] word_monitor_rst,   // word k, power-on reset only
  output logic [NSECTOR-1:0] conv_eclk_stop,
  output logic [NSECTOR-1:0] conv_div_rst,
  output logic [NSECTOR-1:0] conv_dll_freeze,

  // status, ctrl clock
  output logic               proc_locked,
  output logic               link_locked,
  output logic               proc_in_reset,
  output logic               link_in_reset,
  output logic [NSECTOR-1:0] sector_in_reset,
  output logic [NSECTOR-1:0] converter_in_reset,
  output logic [NSECTOR-1:0] clock_good,
  output logic [NSECTOR-1:0] clock_lost,       // one cycle
  output logic [NSECTOR-1:0] clock_restored    // one cycle
);

  // POWER-ON AND CTRL RESETS
  // Everything in this module runs on the power-on reset, so that a ctrl reset
  // leaves the monitors, the sequencer and the clock controls untouched.
  logic [6:0] pulse_active;
  logic       ctrl_hold;

  reset_sync sync_por (.clk(clk), .rst_in(!reset_n), .rst_out(por_rst));

  for (genvar r = 0; r < 7; r++) begin : g_pulse
    logic [$clog2(PULSE_CYCLES+1)-1:0] remaining;

    always_ff @(posedge clk or posedge por_rst)
      if (por_rst) remaining <= '0;
      else if (reset_request[r]) remaining <= PULSE_CYCLES[$bits(remaining)-1:0];
      else if (remaining != '0) remaining <= $bits(remaining)'(count_down(16'(remaining)));

    assign pulse_active[r] = remaining != '0;
  end

  assign ctrl_hold = pulse_active[0];

  reset_sync sync_ctrl (.clk(clk), .rst_in(por_rst || ctrl_hold), .rst_out(ctrl_rst));

  // PROCESSING DOMAIN
  logic proc_hold;

  cdc_sync #(.WIDTH(2)) sync_lock (.clk(clk), .rst(por_rst), .d({link_lock, proc_lock}), .q({link_locked, proc_locked}));

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) proc_hold <= 1'b1;
    else         proc_hold <= !proc_locked || pulse_active[1];

  reset_sync sync_proc (.clk(proc_clk), .rst_in(por_rst || proc_hold), .rst_out(proc_rst));

  assign proc_in_reset = proc_hold;

  // LINK CLOCK START
  // The divider is reset while the edge clock is stopped, then the edge clock
  // starts, and the link domain is released last.
  typedef enum logic [2:0] {L_WAIT_LOCK, L_STOP, L_DIVIDER, L_START, L_RUN} link_state_t;

  link_state_t link_state;
  logic [$clog2(STEP_CYCLES+1)-1:0] link_timer;
  logic link_hold;

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) begin
      link_state     <= L_WAIT_LOCK;
      link_timer     <= '0;
      link_eclk_stop <= 1'b1;
      link_div_rst   <= 1'b1;
    end else begin
      link_timer <= $bits(link_timer)'(count_up(16'(link_timer)));
      unique case (link_state)
        L_WAIT_LOCK: begin
          link_eclk_stop <= 1'b1;
          link_div_rst   <= 1'b1;
          link_timer     <= '0;
          if (link_locked) link_state <= L_STOP;
        end
        L_STOP:
          if (link_timer == STEP_CYCLES[$bits(link_timer)-1:0]) begin
            link_div_rst <= 1'b0;
            link_timer   <= '0;
            link_state   <= L_DIVIDER;
          end
        L_DIVIDER:
          if (link_timer == STEP_CYCLES[$bits(link_timer)-1:0]) begin
            link_eclk_stop <= 1'b0;
            link_timer     <= '0;
            link_state     <= L_START;
          end
        L_START:
          if (link_timer == STEP_CYCLES[$bits(link_timer)-1:0]) link_state <= L_RUN;
        L_RUN:
          if (!link_locked) link_state <= L_WAIT_LOCK;
        default: link_state <= L_WAIT_LOCK;
      endcase
    end

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) link_hold <= 1'b1;
    else         link_hold <= link_state != L_RUN || pulse_active[2];

  reset_sync sync_link (.clk(link_gear_clk), .rst_in(por_rst || link_hold), .rst_out(link_rst));

  assign link_in_reset = link_hold;

  // CONVERTER CLOCK MONITORS AND RESTART
  typedef enum logic [3:0] {C_DOWN, C_WAIT, C_FREEZE, C_STOP, C_DIVIDER, C_START, C_UNFREEZE, C_GEAR_CHECK,
                            C_RUN} conv_state_t;

  localparam int TIMER_BITS = $clog2(PRESENT_CYCLES + 1);

  logic [NSECTOR-1:0] converter_down;

  for (genvar k = 0; k < NSECTOR; k++) begin : g_converter
    // monitor divider in the word domain, on the power-on reset only
    logic       monitor_rst;
    logic [4:0] monitor_count;
    logic       toggle_sync, toggle_last;
    logic [$clog2(LOST_CYCLES+1)-1:0] silent;
    logic       present;

    reset_sync sync_monitor (.clk(word_clk[k]), .rst_in(por_rst), .rst_out(monitor_rst));

    assign word_monitor_rst[k] = monitor_rst;

    always_ff @(posedge word_clk[k] or posedge monitor_rst)
      if (monitor_rst) monitor_count <= '0;
      else             monitor_count <= 5'(count_up(16'(monitor_count)));

    cdc_sync #(.WIDTH(1)) sync_toggle (.clk(clk), .rst(por_rst), .d(monitor_count[4]), .q(toggle_sync));

    always_ff @(posedge clk or posedge por_rst)
      if (por_rst) begin
        toggle_last <= 1'b0;
        silent      <= LOST_CYCLES[$bits(silent)-1:0];
      end else begin
        toggle_last <= toggle_sync;
        if (toggle_sync != toggle_last)        silent <= '0;
        else if (!present)                      silent <= silent;
        else                                    silent <= silent + 1'b1;
      end

    assign present = silent != LOST_CYCLES[$bits(silent)-1:0];

    // monitor divider in the gear domain, on the power-on reset only
    logic       gear_monitor_rst;
    logic [4:0] gear_monitor_count;
    logic       gear_toggle_sync, gear_toggle_last, gear_toggle;
    logic [$clog2(LOST_CYCLES+1)-1:0] gear_silent;
    logic       gear_present;

    reset_sync sync_gear_monitor (.clk(gear_clk[k]), .rst_in(por_rst), .rst_out(gear_monitor_rst));

    always_ff @(posedge gear_clk[k] or posedge gear_monitor_rst)
      if (gear_monitor_rst) gear_monitor_count <= '0;
      else                  gear_monitor_count <= 5'(count_up(16'(gear_monitor_count)));

    cdc_sync #(.WIDTH(1)) sync_gear_toggle (.clk(clk), .rst(por_rst), .d(gear_monitor_count[4]), .q(gear_toggle_sync));

    always_ff @(posedge clk or posedge por_rst)
      if (por_rst) begin
        gear_toggle_last <= 1'b0;
        gear_silent      <= LOST_CYCLES[$bits(gear_silent)-1:0];
      end else begin
        gear_toggle_last <= gear_toggle_sync;
        if (gear_toggle)        gear_silent <= '0;
        else if (!gear_present) gear_silent <= gear_silent;
        else                    gear_silent <= gear_silent + 1'b1;
      end

    assign gear_toggle  = gear_toggle_sync != gear_toggle_last;
    assign gear_present = gear_silent != LOST_CYCLES[$bits(gear_silent)-1:0];

    // restart sequence
    conv_state_t state;
    logic [TIMER_BITS-1:0] timer;
    logic gear_seen;

    // Only toggles seen inside the gear check count, and it takes two, so neither
    // a level left in the synchronizer nor a short burst of a failing bit clock
    // passes it.
    always_ff @(posedge clk or posedge por_rst)
      if (por_rst)                     gear_seen <= 1'b0;
      else if (state != C_GEAR_CHECK)  gear_seen <= 1'b0;
      else if (gear_toggle)            gear_seen <= 1'b1;

    always_ff @(posedge clk or posedge por_rst)
      if (por_rst) begin
        state              <= C_DOWN;
        timer              <= '0;
        conv_eclk_stop[k]  <= 1'b1;
        conv_div_rst[k]    <= 1'b1;
        conv_dll_freeze[k] <= 1'b1;
        clock_lost[k]      <= 1'b0;
        clock_restored[k]  <= 1'b0;
        clock_good[k]      <= 1'b0;
      end else begin
        clock_lost[k]     <= 1'b0;
        clock_restored[k] <= 1'b0;
        timer             <= timer + 1'b1;
        // Every state but C_DOWN has seen the word clock, so its loss is
        // reported there too. A gear check that times out below has not seen
        // the bit clock since the last event and reports nothing.
        if ((!present && state != C_DOWN) || (!gear_present && state == C_RUN)) begin
          state         <= C_DOWN;
          clock_lost[k] <= 1'b1;
          clock_good[k] <= 1'b0;
        end else begin
          unique case (state)
            C_DOWN: begin
              timer <= '0;
              if (present) state <= C_WAIT;
            end
            C_WAIT:
              if (timer == TIMER_BITS'(PRESENT_CYCLES)) begin
                timer <= '0;
                state <= C_FREEZE;
              end
            C_FREEZE: begin
              conv_dll_freeze[k] <= 1'b1;
              if (timer == TIMER_BITS'(STEP_CYCLES)) begin
                conv_eclk_stop[k] <= 1'b1;
                timer             <= '0;
                state             <= C_STOP;
              end
            end
            C_STOP:
              if (timer == TIMER_BITS'(STEP_CYCLES)) begin
                conv_div_rst[k] <= 1'b1;
                timer           <= '0;
                state           <= C_DIVIDER;
              end
            C_DIVIDER:
              if (timer == TIMER_BITS'(STEP_CYCLES)) begin
                conv_div_rst[k]   <= 1'b0;
                timer             <= '0;
                state             <= C_START;
              end
            C_START:
              if (timer == TIMER_BITS'(STEP_CYCLES)) begin
                conv_eclk_stop[k] <= 1'b0;
                timer             <= '0;
                state             <= C_UNFREEZE;
              end
            C_UNFREEZE:
              if (timer == TIMER_BITS'(STEP_CYCLES)) begin
                conv_dll_freeze[k] <= 1'b0;
                timer              <= '0;
                state              <= C_GEAR_CHECK;
              end
            C_GEAR_CHECK:
              if (gear_toggle && gear_seen) begin
                clock_restored[k] <= 1'b1;
                clock_good[k]     <= 1'b1;
                state             <= C_RUN;
              end else if (timer == TIMER_BITS'(LOST_CYCLES - 1)) state <= C_DOWN;
            C_RUN: ;
            default: state <= C_DOWN;
          endcase
        end
      end

    assign converter_down[k] = !clock_good[k];

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!por_rst)
        assert (clock_good[k] == (state == C_RUN))
          else $error("reset_ctrl: clock_good[%0d] is %b in state %s", k, clock_good[k], state.name());
`endif

    // DOMAIN RESETS
    logic converter_hold, sector_hold;

    always_ff @(posedge clk or posedge por_rst)
      if (por_rst) begin
        converter_hold <= 1'b1;
        sector_hold    <= 1'b1;
      end else begin
        converter_hold <= converter_down[k] || pulse_active[4 + k];
        sector_hold    <= proc_hold || soft_reset[k] || converter_down[k];
      end

    // converter_hold is set by por_rst, so it alone drives the set inputs of
    // the two synchronizers, on a net of a few loads rather than the net of
    // por_rst, which spans the device.
    reset_sync sync_word   (.clk(word_clk[k]), .rst_in(converter_hold), .rst_out(word_rst[k]));
    reset_sync sync_gear   (.clk(gear_clk[k]), .rst_in(converter_hold), .rst_out(gear_rst[k]));

    // The sector reset is a synchronous level in proc, because the units
    // take it as a synchronous clear next to their own proc reset. It crosses
    // as the inverted level (run), so that a sector held in reset stays held
    // while the synchronizer refills after a proc reset.
    logic sector_release, sector_run;

    always_ff @(posedge clk or posedge por_rst)
      if (por_rst) sector_release <= 1'b0;
      else         sector_release <= !(soft_reset[k] || converter_down[k]);

    cdc_sync #(.WIDTH(1)) sync_sector (.clk(proc_clk), .rst(proc_rst), .d(sector_release), .q(sector_run));

    assign sector_rst[k] = !sector_run;

    assign converter_in_reset[k] = converter_hold;
    assign sector_in_reset[k]    = sector_hold;
  end

endmodule
