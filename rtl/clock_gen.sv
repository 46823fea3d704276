// PLL_REF and PLL_OSC with lock outputs, and the reference activity toggle.
module clock_gen (
  input  logic ref_clk,                 // 30.72 MHz, LRC PLL input pin
  input  logic osc_clk,                 // 25 MHz
  output logic dp_clk,                  // 122.88 MHz
  output logic link_edge_clk,           // 184.32 MHz, to the link ECLKSYNCB
  output logic ref_locked,
  output logic ref_toggle,              // ref_clk / 2, not reset
  output logic sdram_clk,               // 100 MHz
  output logic ctrl_clk,                // 50 MHz
  output logic osc_locked
);

  // Unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // PLL_REF
  // VCO 737.28 MHz from 30.72 MHz x 4 x 6. CLKOP closes the loop, so the datapath clock
  // keeps a fixed phase to the reference pin. CPHASE = DIV - 1 is zero phase.
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (4),
    .CLKOP_DIV     (6),
    .CLKOS_DIV     (4),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (5),
    .CLKOS_CPHASE  (3),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_ref (
    .CLKI          (ref_clk),
    .CLKFB         (dp_clk),
    .PHASESEL1     (1'b0),
    .PHASESEL0     (1'b0),
    .PHASEDIR      (1'b0),
    .PHASESTEP     (1'b0),
    .PHASELOADREG  (1'b0),
    .STDBY         (1'b0),
    .PLLWAKESYNC   (1'b0),
    .RST           (1'b0),
    .ENCLKOP       (1'b1),
    .ENCLKOS       (1'b1),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0),
    .CLKOP         (dp_clk),
    .CLKOS         (link_edge_clk),
    .CLKOS2        (),
    .CLKOS3        (),
    .LOCK          (ref_locked),
    .INTLOCK       (),
    .REFCLK        (),
    .CLKINTFB      ()
  );

  // PLL_OSC
  // VCO 600 MHz from 25 MHz x 4 x 6.
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (4),
    .CLKOP_DIV     (6),
    .CLKOS_DIV     (12),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (5),
    .CLKOS_CPHASE  (11),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_osc (
    .CLKI          (osc_clk),
    .CLKFB         (sdram_clk),
    .PHASESEL1     (1'b0),
    .PHASESEL0     (1'b0),
    .PHASEDIR      (1'b0),
    .PHASESTEP     (1'b0),
    .PHASELOADREG  (1'b0),
    .STDBY         (1'b0),
    .PLLWAKESYNC   (1'b0),
    .RST           (1'b0),
    .ENCLKOP       (1'b1),
    .ENCLKOS       (1'b1),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0),
    .CLKOP         (sdram_clk),
    .CLKOS         (ctrl_clk),
    .CLKOS2        (),
    .CLKOS3        (),
    .LOCK          (osc_locked),
    .INTLOCK       (),
    .REFCLK        (),
    .CLKINTFB      ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // REFERENCE ACTIVITY
  // Power-up value only: the monitor must see the reference pin itself, never the PLL.
  // The toggle flop takes the reference through a global buffer: routed through the fabric,
  // the reference reached the flop up to 7 ns late wherever the placer put it, and link_phase
  // must see the toggle change 1.6 to 6.5 ns after the reference edge (clock and reset plan).
  logic ref_global;

  DCCA u_ref_buffer (.CLKI(ref_clk), .CE(1'b1), .CLKO(ref_global));

  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_global) toggle <= !toggle;

  assign ref_toggle = toggle;

endmodule
