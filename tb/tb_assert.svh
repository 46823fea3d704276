// Assertions on design internals that the pins cannot show.

`ifndef TB_NETLIST

// RETAINED RAM WRITES AGAINST THE DATAPATH RESET
// A retained RAM may finish the write that was on its port when the reset arrived, with the same
// address and data, and must write nothing else until the reset ends. Its port registers are
// never reset, so they must not move between the reset edge and the first clock edge either.
localparam int RAM_COUNT = 5;
localparam int PORT_BITS = 1024;

logic [PORT_BITS-1:0] ram_port [RAM_COUNT];
logic [RAM_COUNT-1:0] ram_write;
logic [PORT_BITS-1:0] ram_port_at_reset [RAM_COUNT];
logic [RAM_COUNT-1:0] ram_written_in_reset;
int                   ram_errors = 0;
int                   dp_resets_seen = 0;
string                ram_name [RAM_COUNT] = '{"covariance", "factor", "estimate", "bin map", "terminal table"};

always_comb begin
  ram_port[0] = PORT_BITS'({dut.u_datapath.u_cov.write_addr, dut.u_datapath.u_cov.write_data});
  ram_port[1] = PORT_BITS'({dut.u_datapath.u_factor_store.wr_pair, dut.u_datapath.u_factor_store.wr_f});
  ram_port[2] = PORT_BITS'({dut.u_datapath.u_pilot.write_addr, dut.u_datapath.u_pilot.write_data});
  ram_port[3] = PORT_BITS'({dut.u_datapath.u_table.map_waddr, dut.u_datapath.u_table.map_wdata});
  ram_port[4] = PORT_BITS'({dut.u_datapath.u_table.term_waddr, dut.u_datapath.u_table.term_wdata});
  ram_write[0] = dut.u_datapath.u_cov.write_en && !dut.u_datapath.u_cov.freeze;
  ram_write[1] = dut.u_datapath.u_factor_store.wr_valid && !dut.u_datapath.u_factor_store.freeze;
  ram_write[2] = dut.u_datapath.u_pilot.write_en;
  ram_write[3] = dut.u_datapath.u_table.map_we;
  ram_write[4] = dut.u_datapath.u_table.term_we;
end

always @(posedge dut.dp_rst) begin
  dp_resets_seen++;
  for (int r = 0; r < RAM_COUNT; r++) ram_port_at_reset[r] = ram_port[r];
  ram_written_in_reset = '0;
end

// Values before the edge: the design's flops update after this block has read them
always @(posedge dut.dp_clk) begin
  if (dut.dp_rst) begin
    for (int r = 0; r < RAM_COUNT; r++) begin
      if (ram_write[r]) begin
        if (ram_written_in_reset[r] || ram_port[r] !== ram_port_at_reset[r]) begin
          ram_errors++;
          if (ram_errors <= 5)
            fail($sformatf("%s RAM written during the datapath reset with a port that moved or twice", ram_name[r]));
        end
        ram_written_in_reset[r] = 1'b1;
      end
    end
  end
end

// PASS POSITION AT A DATAPATH RESET
// How far the running pass got in the output slots (pairs published to the link: the slot's count,
// which keeps its value through the reset, not the pairs written to the slot RAM, since a pair
// is published some cycles after its write), the covariance store (chunks, four per
// pair: two per bin, the first holding diagonal terms 0 and 1 and off-diagonal terms 0 to 2) and
// the factor and estimate stores (pairs) when the reset arrived, for the model's cut pass. A write
// counts when it lands in its RAM: the retained RAMs' write enables are not reset, so the write
// presented at the first clock edge after the reset asserts still lands, before the sampled guard
// blocks the next. The counts are taken at the fourth edge of the reset, when no write can follow.
int  output_pairs = 0, cov_chunks = 0, factor_pairs = 0, estimate_pairs = 0;
int  expect_pairs [4] = '{-1, -1, -1, -1};
int  reset_edges = 0;
int  cut_slot = 0;

function automatic int gray_value(input int gray);
  int value = gray;
  for (int shift = 1; shift < 32; shift *= 2) value ^= value >> shift;
  return value;
endfunction

always @(posedge dut.dp_clk) begin
  if (!dut.dp_rst) cut_slot = int'(dut.u_output_link.u_slots.slot);
  output_pairs = gray_value(int'(dut.u_output_link.u_slots.count_dp[cut_slot]));
  // The stores are addressed by grid pair q, which is the pass pair p + 12 at 768 bins, so the
  // counts are taken back to pass pairs (four covariance chunks a pair) for the model's cut pass.
  if (dut.u_datapath.u_cov.write_en && !dut.u_datapath.u_cov.freeze)
    cov_chunks = int'(dut.u_datapath.u_cov.write_addr) + 1 - (dut.u_datapath.band_in_use ? 0 : 48);
  if (dut.u_datapath.u_factor_store.wr_valid && !dut.u_datapath.u_factor_store.freeze)
    factor_pairs = int'(dut.u_datapath.u_factor_store.wr_pair[8:0]) + 1 - (dut.u_datapath.band_in_use ? 0 : 12);
  if (dut.u_datapath.u_pilot.write_en)
    estimate_pairs = int'(dut.u_datapath.u_pilot.write_addr[8:0]) + 1;

  reset_edges = dut.dp_rst ? reset_edges + 1 : 0;
  if (reset_edges == 4) begin
    $fwrite(log_file, "E %0d dp reset at pairs %0d, chunks %0d, pairs %0d %0d\n", now_ps(), output_pairs, cov_chunks,
            factor_pairs, estimate_pairs);
    if (expect_pairs[0] >= 0 && (output_pairs != expect_pairs[0] || cov_chunks != expect_pairs[1]
                                 || factor_pairs != expect_pairs[2]))
      fail($sformatf("datapath reset at output pairs %0d, covariance chunks %0d, factor pairs %0d, the case expects %0d %0d %0d",
                     output_pairs, cov_chunks, factor_pairs, expect_pairs[0], expect_pairs[1], expect_pairs[2]));
    expect_pairs[0] = -1;
  end
end

// PASS START FLAGS
// pass_ctrl registers each slot's fire flag a cycle ahead; it must equal the compare it stands for.
for (genvar s = 0; s < 2; s++) begin : g_slot_fire
  always @(posedge dut.dp_clk) begin
    if (!dut.dp_rst && dut.u_datapath.u_pass.slot_fire[s]
        != (dut.u_datapath.u_pass.slot[s].active && dut.u_datapath.u_pass.slot[s].count == 0))
      fail($sformatf("pass_ctrl: slot %0d fire flag %0b differs from its count", s,
                     dut.u_datapath.u_pass.slot_fire[s]));
  end
end

// The copy of the firing slot, taken a cycle ahead, must equal the slot in the cycle it fires
always @(posedge dut.dp_clk) begin
  if (!dut.dp_rst && dut.u_datapath.u_pass.start) begin
    automatic int s = dut.u_datapath.u_pass.slot_fire[1] ? 1 : 0;
    if (dut.u_datapath.u_pass.start_slot.symbol != dut.u_datapath.u_pass.slot[s].symbol
        || dut.u_datapath.u_pass.start_slot.frame != dut.u_datapath.u_pass.slot[s].frame
        || dut.u_datapath.u_pass.start_slot.band != dut.u_datapath.u_pass.slot[s].band
        || dut.u_datapath.u_pass.start_slot.ok != dut.u_datapath.u_pass.slot[s].ok
        || dut.u_datapath.u_pass.start_slot.due != dut.u_datapath.u_pass.slot[s].due
        || dut.u_datapath.u_pass.start_slot.starts != dut.u_datapath.u_pass.slot[s].starts
        || dut.u_datapath.u_pass.start_pilot != (dut.u_datapath.u_pass.slot[s].symbol < 8'd2))
      fail($sformatf("pass_ctrl: copy of firing slot %0d differs from the slot", s));
  end
end

// The due and edge flags of each slot are registered ahead as well.
for (genvar s = 0; s < 2; s++) begin : g_slot_flags
  always @(posedge dut.dp_clk) begin
    if (!dut.dp_rst && dut.u_datapath.u_pass.due_ready[s]
        != (dut.u_datapath.u_pass.slot[s].due && dut.u_datapath.u_pass.swap_due))
      fail($sformatf("pass_ctrl: slot %0d due flag differs from the request", s));
    if (!dut.dp_rst && dut.u_datapath.u_pass.slot_fire[s] && dut.u_datapath.u_pass.slot_edge[s]
        != (dut.u_datapath.u_pass.slot[s].band && (!dut.u_datapath.u_pass.last_band
            || !dut.u_datapath.u_pass.bank_band[dut.u_datapath.u_pass.next_est_bank])))
      fail($sformatf("pass_ctrl: slot %0d edge flag differs at its start", s));
  end
end

// OUTPUT WORD GATE
// The datapath registers its edge test from the pair before; the words it sends must follow the
// rule on the record itself. The combiner holds its word and record for the cycle after out_valid.
always @(posedge dut.dp_clk) begin
  if (!dut.dp_rst && dut.u_datapath.out_valid) begin
    automatic logic [8:0] q = dut.u_datapath.out_info.grid_pair;
    automatic logic keep = dut.u_datapath.out_info.out_valid
                           && !(dut.u_datapath.out_info.edge_zero && (q < 9'd12 || q >= 9'd396));
    if (dut.u_datapath.out_word !== (keep ? dut.u_datapath.comb_word : '0))
      fail($sformatf("datapath: words of grid pair %0d do not follow out_valid and edge_zero", q));
  end
end

// FACTOR STORE
// The store has no collision bypass, so a read must never meet a write to its pair.
always @(posedge dut.dp_clk) begin
  if (dut.u_datapath.u_factor_store.read_en && dut.u_datapath.u_factor_store.wr_valid
      && dut.u_datapath.u_factor_store.wr_pair[8:0] == dut.u_datapath.u_factor_store.read_addr)
    fail($sformatf("factor store: read of pair %0d meets a write to it",
                   dut.u_datapath.u_factor_store.read_addr));
end

// PAIR STROBE SPACING
// The per-bin engines keep their delay lines in LUT RAM and block RAM written once per pair, which
// is only safe while no pair strobe follows another within 5 cycles.
int since_pass = 100, since_combiner = 100, since_cov = 100;

always @(posedge dut.dp_clk) begin
  since_pass++;
  since_combiner++;
  since_cov++;
  if (dut.u_datapath.pass_valid) begin
    if (since_pass < 5) fail($sformatf("pass strobe %0d cycles after the last", since_pass));
    since_pass = 0;
  end
  if (dut.u_datapath.read_valid[3]) begin
    if (since_combiner < 5) fail($sformatf("combiner strobe %0d cycles after the last", since_combiner));
    since_combiner = 0;
  end
  if (dut.u_datapath.cov_valid) begin
    if (since_cov < 5) fail($sformatf("factor engine strobe %0d cycles after the last", since_cov));
    since_cov = 0;
  end
end

// SLOT BAND HOLD
// The band register of a link release timer sets the clamp, the word slots and the header band
// of its symbol. It may load for the last time at the end of the cycle in which the timer decides
// the release, or 3,000 link cycles after the symbol end, and must then keep its value until the
// timer's next symbol end.
for (genvar j = 0; j < 4; j++) begin : g_slot_band
  int   since_end = -1;                            // link cycles since the symbol end, -1 before one
  logic released = 1'b0;
  logic held = 1'b0;
  logic band_before = 1'b0;

  always @(posedge dut.u_output_link.u_tx.clk or posedge dut.u_output_link.u_tx.rst) begin
    if (dut.u_output_link.u_tx.rst) begin
      since_end = -1;
      released  = 1'b0;
      held      = 1'b0;
    end else begin
      if (held && dut.u_output_link.u_tx.slot_band[j] !== band_before)
        fail($sformatf("link timer %0d: band changed to %0b %0d link cycles after the symbol end%s", j,
                       dut.u_output_link.u_tx.slot_band[j], since_end, released ? ", after the release" : ""));
      band_before = dut.u_output_link.u_tx.slot_band[j];

      if (dut.u_output_link.u_tx.ended && dut.u_output_link.u_tx.ended_timer == 2'(j)) begin
        since_end = 0;
        released  = 1'b0;
      end else if (since_end >= 0) begin
        since_end++;
      end
      if (dut.u_output_link.u_tx.fire[j]) released = 1'b1;
      held = since_end >= 0 && (released || since_end >= 3001);
    end
  end
end

// FIRST ACCESS AFTER A DOMAIN RESET
// No request reaches a domain while it is in reset, and the first one after the release lands no
// earlier than the cycle after the crossing reports ready (READY_GAP + 2 domain cycles).
localparam int FIRST_ACCESS_MIN = 10;

// Every request that a domain executes was started by control and is still outstanding there,
// unless a control reset has cleared control's side since the start.
for (genvar d = 1; d < 4; d++) begin : g_first
  int   cycles = -1;                               // domain cycles since the release, -1 when idle
  int   limit_high = 1 << 30;
  logic control_reset_since_start = 1'b1;

  always @(posedge dut.ctrl_clk or posedge dut.ctrl_rst) begin
    if (dut.ctrl_rst) control_reset_since_start = 1'b1;
    else if (dut.xq_start[d]) control_reset_since_start = 1'b0;
  end

  always @(posedge dut.domain_clk[d]) begin
    if (dut.rq_valid[d] && !dut.g_xing[d].u_xing.busy && !control_reset_since_start)
      fail($sformatf("domain %0d executed a request that control did not start", d));
  end

  always @(posedge dut.domain_clk[d]) begin
    if (dut.domain_rst[d]) begin
      if (dut.rq_valid[d]) fail($sformatf("domain %0d: rq_valid during its reset", d));
      cycles = 0;
    end else if (cycles >= 0) begin
      cycles++;
      if (dut.rq_valid[d]) begin
        $fwrite(log_file, "E %0d first access to domain %0d lands %0d cycles after its reset\n", now_ps(), d, cycles);
        if (cycles < FIRST_ACCESS_MIN || cycles > limit_high)
          fail($sformatf("domain %0d: first access %0d cycles after its reset, expected %0d to %0d", d, cycles,
                         FIRST_ACCESS_MIN, limit_high));
        cycles = -1;
      end
    end
  end
end

// CAPTURE RESET
// The capture port has no register access: its FIFO must stop delivering to the reader, which
// drops the antenna within a few datapath cycles of the reset and stays off while it lasts.
for (genvar a = 0; a < 4; a++) begin : g_capture
  int held = 0;                                    // datapath cycles with the capture reset seen

  always @(posedge dut.dp_clk) begin
    held = dut.cap_rst[a] ? held + 1 : 0;
    if (held > 16 && dut.antenna_ok[a]) fail($sformatf("antenna %0d still ok %0d cycles into its capture reset", a, held));
  end
end

// SERIALIZER INPUTS
// RST and D0 to D3 of every ODDRX2F may change only at a rising edge of its SCLK, which in this
// zero-delay simulation means in the time step of that edge. Anything else can cut a link cycle.
realtime sclk_rise = -1.0;
int      serializer_errors = 0;

always @(posedge dut.u_output_link.u_serializer.sclk) sclk_rise = $realtime;

for (genvar i = 0; i < 10; i++) begin : g_serializer
  always @(dut.u_output_link.u_serializer.g_oddr[i].u_oddr.RST or dut.u_output_link.u_serializer.g_oddr[i].u_oddr.D0
           or dut.u_output_link.u_serializer.g_oddr[i].u_oddr.D1 or dut.u_output_link.u_serializer.g_oddr[i].u_oddr.D2
           or dut.u_output_link.u_serializer.g_oddr[i].u_oddr.D3) begin
    if ($realtime > 0.0 && $realtime != sclk_rise) begin
      serializer_errors++;
      if (serializer_errors <= 5)
        fail($sformatf("ODDRX2F of the %s pair: RST %b, D %b%b%b%b changed %.3f ns after the rising SCLK edge",
                       pair_name((i == 8) ? 9 : (i == 9) ? 8 : i),
                       dut.u_output_link.u_serializer.g_oddr[i].u_oddr.RST, dut.u_output_link.u_serializer.g_oddr[i].u_oddr.D0,
                       dut.u_output_link.u_serializer.g_oddr[i].u_oddr.D1, dut.u_output_link.u_serializer.g_oddr[i].u_oddr.D2,
                       dut.u_output_link.u_serializer.g_oddr[i].u_oddr.D3, ($realtime - sclk_rise) / 1000.0));
    end
  end
end

// STROBE COPIES
// strobe_ref, the capture copies and strobe_link_n may change only at the datapath edge that lies
// on a reference edge. Reference edges stay on their grid through a stop, and the PLL model puts
// the datapath edges on them, so the check needs no reference clock.
int strobe_errors = 0;

always @(dut.strobe_ref or dut.strobe_capture or dut.strobe_link_n) begin
  real offset;
  offset = $realtime - REF_PERIOD * $floor($realtime / REF_PERIOD + 0.5);
  if ($realtime > 0.0 && (offset > 1.0 || offset < -1.0 || dut.dp_clk !== 1'b1)) begin
    strobe_errors++;
    if (strobe_errors <= 5)
      fail($sformatf("strobe copies %b %b %b changed %0.3f ns from a reference edge", dut.strobe_ref,
                     dut.strobe_capture, dut.strobe_link_n, offset / 1.0e3));
  end
end

task automatic expect_reset_pairs(input int output_count, input int cov_count, input int factor_count);
  // output pairs, covariance chunks, factor pairs
  expect_pairs[0] = output_count;
  expect_pairs[1] = cov_count;
  expect_pairs[2] = factor_count;
endtask

`endif
