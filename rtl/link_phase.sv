// Link clock phase check against the reference and CLKDIVF slip.
module link_phase #(
  parameter int   SAMPLE_CYCLE = 3,                // dp cycle, counted from the reference toggle, 8.14 ns after a ref edge
  parameter logic WANTED       = 1'b1,             // link clock level there on the strobe phase
  parameter int   GOOD_RUN     = 16,
  parameter int   BAD_RUN      = 4
) (
  input  logic clk,                                // datapath
  input  logic rst,                                // from PLL_REF lock
  input  logic ref_toggle,
  input  logic link_clk,                           // sampled as data
  output logic alignwd,
  output logic phase_ok,
  output logic ref_slot                            // dp cycle that ends on a reference edge
);

  localparam int SLIP_CYCLES   = 4;
  localparam int SETTLE_CYCLES = 64;

  logic       ref_sync;
  logic       ref_prev;
  logic [1:0] cycle;
  logic [1:0] cycle_next;
  logic       toggled;
  logic       toggle_seen;
  logic       aligned;
  logic       clk_sample;
  logic       take;

  sync_bit u_ref (.clk(clk), .d(ref_toggle), .q(ref_sync));

  // The link clock edges sit a quarter link period away from this dp edge, so one flop is enough.
  always_ff @(posedge clk) clk_sample <= link_clk;

  // CYCLE MODULO 4 FROM THE REFERENCE
  assign toggled    = ref_sync != ref_prev;
  assign cycle_next = toggled ? 2'd1 : cycle + 2'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ref_prev <= 1'b0;
      cycle    <= '0;
    end else begin
      ref_prev <= ref_sync;
      cycle    <= cycle_next;
    end
  end

  // REFERENCE SLOT FOR THE STROBE COPIES
  // The first change after the reset may come from the reset value of ref_prev, so the slot
  // starts only after the second change, when the count is known to follow the reference.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      aligned     <= 1'b0;
      ref_slot    <= 1'b0;
    end else begin
      if (toggled) begin
        toggle_seen <= 1'b1;
        aligned     <= toggle_seen;
      end
      ref_slot <= aligned && cycle_next == 2'd1;
    end
  end

  assign take = cycle == 2'(SAMPLE_CYCLE);

  // DECISION AND SLIP
  logic [4:0] good_count;
  logic [2:0] bad_count;
  logic [6:0] hold;
  logic       phase_good;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      good_count <= '0;
      bad_count  <= '0;
      hold       <= 7'(SETTLE_CYCLES);
      alignwd    <= 1'b0;
      phase_good <= 1'b0;
    end else if (hold != '0) begin
      hold    <= hold - 7'd1;
      alignwd <= hold > 7'(SETTLE_CYCLES);
    end else if (take) begin
      if (clk_sample == WANTED) begin
        bad_count <= '0;
        if (good_count == 5'(GOOD_RUN - 1)) phase_good <= 1'b1;
        else good_count <= good_count + 5'd1;
      end else begin
        good_count <= '0;
        phase_good <= 1'b0;
        if (bad_count == 3'(BAD_RUN - 1)) begin
          bad_count <= '0;
          hold      <= 7'(SETTLE_CYCLES + SLIP_CYCLES);
        end else begin
          bad_count <= bad_count + 3'd1;
        end
      end
    end
  end

  // The flag's readers (control and the reset logic) sit far from the link pins, so it leaves
  // through a register of its own with no logic in front.
  always_ff @(posedge clk or posedge rst)
    if (rst) phase_ok <= 1'b0;
    else phase_ok <= phase_good;

endmodule
