// The frame strobe input with its clocks and loads alone, on the pins of the full design.
module strobe_route_top (
  input  logic       ref_clk,
  input  logic       osc_clk,
  input  logic       frame_strobe,
  input  logic [3:0] adc_dco,
  output logic [3:0] capture_seen,                 // on the ADC data pins, beside each synchronizer
  output logic       link_seen,
  output logic       dp_seen
);

  // CLOCKS
  logic dp_clk, link_edge_clk, ref_locked, ref_toggle;

  /* verilator lint_off PINCONNECTEMPTY */
  clock_gen u_clock_gen (
    .ref_clk       (ref_clk),
    .osc_clk       (osc_clk),
    .dp_clk        (dp_clk),
    .link_edge_clk (link_edge_clk),
    .ref_locked    (ref_locked),
    .ref_toggle    (ref_toggle),
    .sdram_clk     (),
    .ctrl_clk      (),
    .osc_locked    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic lock_rst, alignwd, phase_ok, ref_slot, link_eclk, link_domain_clk;

  reset_sync u_lock_rst (.clk(dp_clk), .arst(!ref_locked), .rst(lock_rst));

  link_clocking u_link_clocking (
    .edge_clk_in (link_edge_clk),
    .alignwd     (alignwd),
    .eclk        (link_eclk),
    .sclk        (link_domain_clk)
  );

  link_phase u_phase (
    .clk        (dp_clk),
    .rst        (lock_rst),
    .ref_toggle (ref_toggle),
    .link_clk   (link_domain_clk),
    .alignwd    (alignwd),
    .phase_ok   (phase_ok),
    .ref_slot   (ref_slot)
  );

  // STROBE INPUT
  logic       strobe_ref, strobe_link_n;
  logic [3:0] strobe_capture;

  strobe_input u_strobe_input (
    .clk            (dp_clk),
    .ref_locked     (ref_locked),
    .pin            (frame_strobe),
    .ref_slot       (ref_slot),
    .strobe_ref     (strobe_ref),
    .strobe_capture (strobe_capture),
    .strobe_link_n  (strobe_link_n)
  );

  // LOADS
  for (genvar a = 0; a < 4; a++) begin : g_adc
    sync_bit u_strobe_sync (.clk(adc_dco[a]), .d(strobe_capture[a]), .q(capture_seen[a]));
  end

  // The link flop leaves through an ODDRX2F, which holds the edge clock synchronizer in bank 3
  logic link_strobe;

  always_ff @(posedge link_domain_clk) link_strobe <= !strobe_link_n && phase_ok;

  ODDRX2F u_oddr (
    .SCLK (link_domain_clk),
    .ECLK (link_eclk),
    .RST  (1'b0),
    .D0   (link_strobe),
    .D1   (link_strobe),
    .D2   (link_strobe),
    .D3   (link_strobe),
    .Q    (link_seen)
  );
  always_ff @(posedge dp_clk) dp_seen <= strobe_ref;

endmodule
