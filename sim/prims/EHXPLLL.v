// Behavioural model of the ECP5 EHXPLLL: output frequencies and phases, lock and loss of lock.
module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // The feedback divider counts the output named by FEEDBK_PATH, so the VCO
  // runs at CLKI / CLKI_DIV * CLKFB_DIV * (divider of that output).
  // Plain variables rather than localparams, so that synthesis can read this
  // file as the primitive's declaration.
  integer feedback_div;
  integer lock_cycles;

  initial begin
    feedback_div = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
                   (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                   (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
    lock_cycles  = 64;
  end

  // INPUT PERIOD AND LOCK
  realtime last_edge;
  realtime input_period;
  realtime vco_period;
  integer  stable_edges;
  reg      locked;

  initial begin
    last_edge    = 0.0;
    input_period = 0.0;
    vco_period   = 1.0;
    stable_edges = 0;
    locked       = 1'b0;
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      stable_edges = 0;
      locked       = 1'b0;
    end else begin
      if (last_edge > 0.0 && input_period > 0.0 &&
          $realtime - last_edge < input_period * 1.01 && $realtime - last_edge > input_period * 0.99)
        stable_edges = stable_edges + 1;
      else
        stable_edges = 0;
      if (last_edge > 0.0) input_period = $realtime - last_edge;
      last_edge = $realtime;
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * feedback_div);
      if (stable_edges >= lock_cycles) locked = 1'b1;
    end

  // loss of the reference drops lock within four of its periods
  always begin
    #(input_period > 0.0 ? input_period : 10.0);
    if (locked && $realtime - last_edge > 4.0 * input_period) begin
      locked       = 1'b0;
      stable_edges = 0;
    end
  end

  // OUTPUTS
  reg op, os, os2, os3;

  initial begin
    op  = 1'b0;
    os  = 1'b0;
    os2 = 1'b0;
    os3 = 1'b0;
  end

  function automatic real phase_delay(input integer div, input integer cphase, input integer fphase);
    real cycles;
    begin
      cycles = (cphase - (div - 1)) + fphase / 8.0;
      while (cycles < 0.0) cycles = cycles + div;
      phase_delay = cycles;
    end
  endfunction

  always begin
    @(posedge locked);
    #(phase_delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE) * vco_period);
    while (locked) begin
      op = 1'b1; #(vco_period * CLKOP_DIV / 2.0);
      op = 1'b0; #(vco_period * CLKOP_DIV / 2.0);
    end
  end

  always begin
    @(posedge locked);
    #(phase_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) * vco_period);
    while (locked) begin
      os = 1'b1; #(vco_period * CLKOS_DIV / 2.0);
      os = 1'b0; #(vco_period * CLKOS_DIV / 2.0);
    end
  end

  always begin
    @(posedge locked);
    #(phase_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) * vco_period);
    while (locked) begin
      os2 = 1'b1; #(vco_period * CLKOS2_DIV / 2.0);
      os2 = 1'b0; #(vco_period * CLKOS2_DIV / 2.0);
    end
  end

  always begin
    @(posedge locked);
    #(phase_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE) * vco_period);
    while (locked) begin
      os3 = 1'b1; #(vco_period * CLKOS3_DIV / 2.0);
      os3 = 1'b0; #(vco_period * CLKOS3_DIV / 2.0);
    end
  end

  assign CLKOP    = CLKOP_ENABLE  == "ENABLED" ? op  : 1'b0;
  assign CLKOS    = CLKOS_ENABLE  == "ENABLED" ? os  : 1'b0;
  assign CLKOS2   = CLKOS2_ENABLE == "ENABLED" ? os2 : 1'b0;
  assign CLKOS3   = CLKOS3_ENABLE == "ENABLED" ? os3 : 1'b0;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
