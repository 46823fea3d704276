`timescale 1ns / 1fs
// Behavioural EHXPLLL for simulation: integer dividers, outputs phase-locked to CLKI by measuring its period.
module EHXPLLL #(
  parameter int  CLKI_DIV         = 1,
  parameter int  CLKFB_DIV        = 1,
  parameter int  CLKOP_DIV        = 8,
  parameter int  CLKOS_DIV        = 8,
  parameter int  CLKOS2_DIV       = 8,
  parameter int  CLKOS3_DIV       = 8,
  parameter      CLKOP_ENABLE     = "ENABLED",
  parameter      CLKOS_ENABLE     = "DISABLED",
  parameter      CLKOS2_ENABLE    = "DISABLED",
  parameter      CLKOS3_ENABLE    = "DISABLED",
  parameter int  CLKOP_CPHASE     = 0,
  parameter int  CLKOS_CPHASE     = 0,
  parameter int  CLKOS2_CPHASE    = 0,
  parameter int  CLKOS3_CPHASE    = 0,
  parameter int  CLKOP_FPHASE     = 0,
  parameter int  CLKOS_FPHASE     = 0,
  parameter int  CLKOS2_FPHASE    = 0,
  parameter int  CLKOS3_FPHASE    = 0,
  parameter      FEEDBK_PATH      = "CLKOP",
  parameter      CLKOP_TRIM_POL   = "RISING",
  parameter int  CLKOP_TRIM_DELAY = 0,
  parameter      CLKOS_TRIM_POL   = "RISING",
  parameter int  CLKOS_TRIM_DELAY = 0,
  parameter      OUTDIVIDER_MUXA  = "DIVA",
  parameter      OUTDIVIDER_MUXB  = "DIVB",
  parameter      OUTDIVIDER_MUXC  = "DIVC",
  parameter      OUTDIVIDER_MUXD  = "DIVD",
  parameter int  PLL_LOCK_MODE    = 0,
  parameter int  PLL_LOCK_DELAY   = 200,
  parameter      STDBY_ENABLE     = "DISABLED",
  parameter      REFIN_RESET      = "DISABLED",
  parameter      SYNC_ENABLE      = "DISABLED",
  parameter      INT_LOCK_STICKY  = "ENABLED",
  parameter      DPHASE_SOURCE    = "DISABLED",
  parameter      PLLRST_ENA       = "DISABLED",
  parameter      INTFB_WAKE       = "DISABLED",
  parameter real SIM_LOCK_NS      = 20000.0     // model only, from steady input to LOCK
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // FEEDBACK DIVIDER
  // VCO cycles per phase-detector cycle, from the output that closes the loop.
  function automatic int feedback_div();
    if (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  localparam int VCO_PER_PFD = CLKFB_DIV * feedback_div();

  int      divs     [4] = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
  int      cphase   [4] = '{CLKOP_CPHASE, CLKOS_CPHASE, CLKOS2_CPHASE, CLKOS3_CPHASE};
  logic    enabled  [4];
  logic    outs     [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  realtime pfd_edge     = -1.0;
  realtime pfd_period   = 0.0;
  realtime steady_since = 0.0;
  int      input_count  = 0;
  longint  vco_count    = 0;
  logic    locked       = 1'b0;
  event    pfd_event;

  initial begin
    enabled[0] = (CLKOP_ENABLE  == "ENABLED");
    enabled[1] = (CLKOS_ENABLE  == "ENABLED");
    enabled[2] = (CLKOS2_ENABLE == "ENABLED");
    enabled[3] = (CLKOS3_ENABLE == "ENABLED");
    if (CLKOP_FPHASE != 0 || CLKOS_FPHASE != 0 || CLKOS2_FPHASE != 0 || CLKOS3_FPHASE != 0)
      $warning("EHXPLLL model: fine phase settings are ignored");
  end

  // PHASE DETECTOR INPUT
  // LOCK needs SIM_LOCK_NS of input within 0.5 % of a steady period.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      input_count = 0;
      pfd_edge    = -1.0;
      pfd_period  = 0.0;
      locked      = 1'b0;
    end else begin
      input_count = input_count + 1;
      if (input_count >= CLKI_DIV) begin
        input_count = 0;
        if (pfd_edge >= 0.0) begin
          if (pfd_period > 0.0 &&
              (($realtime - pfd_edge) > 1.005 * pfd_period || ($realtime - pfd_edge) < 0.995 * pfd_period)) begin
            locked       = 1'b0;
            steady_since = $realtime;
          end
          pfd_period = $realtime - pfd_edge;
        end else begin
          steady_since = $realtime;
        end
        pfd_edge = $realtime;
        if (!locked && pfd_period > 0.0 && $realtime - steady_since >= SIM_LOCK_NS) locked = 1'b1;
        -> pfd_event;
      end
    end
  end

  // VCO
  // Each burst of VCO_PER_PFD ticks starts on a phase-detector edge. Without one, the VCO runs on
  // at a slightly lower rate and LOCK drops. The file keeps a 1 fs precision because Icarus rounds
  // each tick delay to it. At 1 ps the ticks came out at 1,356 ps with a long one before every
  // phase-detector edge, so link cycles were 10,848 or 10,856 ps long instead of 10,850.67 ps.
  task automatic vco_tick();
    int phase;
    for (int i = 0; i < 4; i++) begin
      phase   = int'((vco_count + longint'(divs[i] - 1 - cphase[i]) + longint'(divs[i]) * 64) % longint'(divs[i]));
      outs[i] = enabled[i] && (phase < (divs[i] + 1) / 2);
    end
    vco_count = vco_count + 1;
  endtask

  initial begin
    forever begin
      if (RST || pfd_period <= 0.0) begin
        for (int i = 0; i < 4; i++) outs[i] = 1'b0;
        vco_count = 0;
        @(pfd_event or posedge RST);
      end else begin
        vco_count = (vco_count + VCO_PER_PFD - 1) / VCO_PER_PFD * VCO_PER_PFD;
        for (int k = 0; k < VCO_PER_PFD; k++) begin
          vco_tick();
          if (k != VCO_PER_PFD - 1) #(pfd_period / VCO_PER_PFD);
        end
        fork
          @(pfd_event);
          #(1.5 * pfd_period / VCO_PER_PFD);
        join_any
        disable fork;
        if ($realtime != pfd_edge) begin
          locked       = 1'b0;
          steady_since = $realtime;
        end
      end
    end
  end

  assign CLKOP    = outs[0];
  assign CLKOS    = outs[1];
  assign CLKOS2   = outs[2];
  assign CLKOS3   = outs[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = outs[0];

endmodule
