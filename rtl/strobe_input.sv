// Frame strobe input register, taken at each reference edge and passed on to its copies.
module strobe_input (
  input  logic       clk,                          // datapath
  input  logic       ref_locked,                   // PLL_REF lock, asynchronous
  input  logic       pin,                          // frame_strobe pad, nothing else may load it
  input  logic       ref_slot,                     // dp cycle that ends on a reference edge
  output logic       strobe_ref,                   // to dp_timeline, a reference period after the hand-over
  output logic [3:0] strobe_capture,               // one per capture unit
  output logic       strobe_link_n                 // to the link strobe flop
);

  // I/O REGISTER
  // An instance rather than an inferred flop, so that the I/O attribute comes from the cell
  // library. nextpnr packs it into the pin's IOLOGIC only while the pad drives nothing else.
  logic strobe_io;

  IFS1P3DX #(.GSR("DISABLED")) u_io (
    .D    (pin),
    .SP   (1'b1),
    .SCLK (clk),
    .CD   (1'b0),
    .Q    (strobe_io)
  );

  // STROBE SEEN IN THIS REFERENCE PERIOD
  // Cleared only by the loss of PLL_REF lock, so a strobe read before a relock is not handed on
  // after it. No domain reset reaches this unit.
  logic lock_rst;
  logic strobe_caught;
  logic seen;

  reset_sync u_lock_rst (
    .clk  (clk),
    .arst (!ref_locked),
    .rst  (lock_rst)
  );

  always_ff @(posedge clk or posedge lock_rst) begin
    if (lock_rst)       strobe_caught <= 1'b0;
    else if (ref_slot)  strobe_caught <= 1'b0;
    else if (strobe_io) strobe_caught <= 1'b1;
  end

  assign seen = strobe_io || strobe_caught;

  // HAND-OVER REGISTER, BESIDE THE PIN
  // No reset, so that a domain reset never moves the strobe.
  /* verilator lint_off PROCASSINIT */
  logic strobe_taken = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) if (ref_slot) strobe_taken <= seen;

  // STAGES ACROSS THE DEVICE
  // Three free-running stages and the copy take four datapath cycles, one reference period, so a
  // copy still changes only on a reference edge while each hop across the device gets a whole
  // cycle. The floorplan holds capture_middle halfway, so that no hop spans the device.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [2:0] stage          = '0;    // to the datapath and link copies
  (* keep *) logic       capture_near   = 1'b0;
  (* keep *) logic       capture_middle = 1'b0;
  (* keep *) logic       capture_far    = 1'b0;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk) stage <= {stage[1:0], strobe_taken};

  (* keep *) always_ff @(posedge clk) begin
    capture_near   <= strobe_taken;
    capture_middle <= capture_near;
    capture_far    <= capture_middle;
  end

  // COPIES
  // Each capture copy is kept apart, because the floorplan places it beside its own ADC's pins.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic ref_copy    = 1'b0;
  (* keep *) logic link_copy_n = 1'b1;            // stored inverted
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk) ref_copy <= stage[2];
  (* keep *) always_ff @(posedge clk) link_copy_n <= !stage[2];

  for (genvar a = 0; a < 4; a++) begin : g_capture
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic copy = 1'b0;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clk) copy <= capture_far;

    assign strobe_capture[a] = copy;
  end

  assign strobe_ref    = ref_copy;
  assign strobe_link_n = link_copy_n;

endmodule
