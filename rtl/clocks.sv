// Processing and link clocks from the 44.8 MHz board reference.
module clocks #(
  parameter int GRADE = 8              // speed grade of the image, 7 or 8
) (
  input  logic ref_clk,
  input  logic pll_rst,

  output logic proc_clk,
  output logic proc_lock,

  output logic link_bit_clk,
  output logic link_bit90_clk,       // forwarded clock, a quarter bit later
  output logic link_gear_clk,
  output logic link_lock,
  input  logic link_eclk_stop,
  input  logic link_div_rst
);

  // PROCESSING PLL
  // Grade 8 runs at 112 MHz: 44.8 MHz / 2 = 22.4 MHz at the phase detector,
  // VCO 448 MHz, CLKOP / 4. Grade 7 runs at 98.56 MHz: 44.8 MHz / 5 =
  // 8.96 MHz at the phase detector, VCO 591.36 MHz, CLKOP / 6. read_slang
  // evaluates the frequency attribute per specialization, so one instance
  // serves both grades.
  localparam bit    PROC_GRADE7    = GRADE == 7;
  localparam int    PROC_CLKI_DIV  = PROC_GRADE7 ? 5 : 2;
  localparam int    PROC_CLKFB_DIV = PROC_GRADE7 ? 11 : 5;
  localparam int    PROC_CLKOP_DIV = PROC_GRADE7 ? 6 : 4;
  localparam string PROC_MHZ       = PROC_GRADE7 ? "98.56" : "112";

  if (GRADE != 7 && GRADE != 8) begin : g_bad_grade
    $fatal(1, "clocks: GRADE must be 7 or 8");
  end

  (* FREQUENCY_PIN_CLKI = "44.8" *)
  (* FREQUENCY_PIN_CLKOP = PROC_MHZ *)
  (* ICP_CURRENT = 12 *) (* LPF_RESISTOR = 8 *)
  (* MFG_ENABLE_FILTEROPAMP = 1 *) (* MFG_GMCREF_SEL = 2 *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(PROC_CLKI_DIV),
    .CLKFB_DIV(PROC_CLKFB_DIV),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(PROC_CLKOP_DIV),
    .CLKOP_CPHASE(PROC_CLKOP_DIV - 1),
    .CLKOP_FPHASE(0)
  ) proc_pll (
    .CLKI(ref_clk),
    .CLKFB(proc_clk),
    .RST(pll_rst),
    .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(proc_clk),
    .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(proc_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // LINK PLL
  // 44.8 MHz at the phase detector, VCO 537.6 MHz, CLKOP / 2. CLKOS is the
  // same clock half a VCO cycle later (90 degrees), which centers the
  // forwarded clock in the data eye.
  logic link_pll_clk, link_pll90_clk;

  (* FREQUENCY_PIN_CLKI = "44.8" *)
  (* FREQUENCY_PIN_CLKOP = "268.8" *)
  (* ICP_CURRENT = 12 *) (* LPF_RESISTOR = 8 *)
  (* MFG_ENABLE_FILTEROPAMP = 1 *) (* MFG_GMCREF_SEL = 2 *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(6),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(2),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(4)
  ) link_pll (
    .CLKI(ref_clk),
    .CLKFB(link_pll_clk),
    .RST(pll_rst),
    .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_pll_clk),
    .CLKOS(link_pll90_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(link_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // LINK EDGE CLOCKS AND DIVIDER
  // The forwarded clock has its own edge clock and is packed first, so the
  // data lanes take bank 2 ECLK1 and the link divider is CLKDIV1 of the right
  // side. CLKDIV0 stays free for converter 2 in bank 3.
  ECLKSYNCB link_eclk (
    .ECLKI(link_pll_clk),
    .STOP(link_eclk_stop),
    .ECLKO(link_bit_clk)
  );

  ECLKSYNCB link_eclk90 (
    .ECLKI(link_pll90_clk),
    .STOP(link_eclk_stop),
    .ECLKO(link_bit90_clk)
  );

  CLKDIVF #(.DIV("2.0")) link_divider (
    .CLKI(link_bit_clk),
    .RST(link_div_rst),
    .ALIGNWD(1'b0),
    .CDIVX(link_gear_clk)
  );

endmodule
