// Pass scheduling, pair strobes, pass records and the freeze rules.
module pass_ctrl
  import cambric_pkg::*;
#(
  parameter int LEAD = 5                  // cycles from the lead strobe to the pair strobe
) (
  input  logic       clk,
  input  logic       rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  timeline_t  tl,                  // all but running
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       band,                // BAND register, taken at a frame start
  input  logic       bad,                 // an antenna not ok, or the fault input
  input  logic       swap_write,          // TABLE_SWAP written
  input  logic [7:0] swap_frame_in,
  output logic       lead_valid,          // pair strobe LEAD cycles early, for the allocation table
  output pass_info_t lead_info,
  output logic       valid,               // pair strobe
  output pass_info_t info,
  output logic       frozen,
  output logic       est_bank,
  output logic       table_bank,
  output logic       swap_pending,
  output logic [7:0] swap_frame,
  output logic       swap_due,            // the pending request's frame has started
  output logic       band_in_use
);

  localparam int COUNT_BITS = $clog2(PASS_OFFSET);
  localparam logic [COUNT_BITS-1:0] START_COUNT = COUNT_BITS'(PASS_OFFSET - LEAD - 3);

  // HOST STATE
  // Kept through a datapath reset like the settings registers
  /* verilator lint_off PROCASSINIT */
  logic       table_bank_q   = 1'b0;
  logic       swap_pending_q = 1'b0;
  logic [7:0] swap_frame_q   = 8'd0;
  logic       swap_due_q     = 1'b0;
  logic       band_frame     = 1'b0;      // band in use
  /* verilator lint_on PROCASSINIT */

  // SYMBOL CLEAN FLAGS
  // The symbol start and bad are taken into registers together, so the clean and ok flags
  // follow both one cycle late. The timeline register and the antenna flags lie far apart, and
  // the path through the sample compare and bad to the slots' ok flags missed the clock.
  logic symbol_start, bad_q, clean_current;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      symbol_start <= 1'b0;
      bad_q        <= 1'b0;
    end else begin
      symbol_start <= tl.tick && tl.sample == '0;
      bad_q        <= bad;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clean_current <= 1'b0;
    end else begin
      if (symbol_start)  clean_current <= !bad_q;
      else if (bad_q)    clean_current <= 1'b0;
    end
  end

  // PENDING PASSES
  typedef struct packed {
    logic                  active;
    logic [COUNT_BITS-1:0] count;
    logic [7:0]            symbol;
    logic [7:0]            frame;
    logic                  store_bank;
    logic                  band;
    logic                  due;           // swap request due at the symbol end
    logic                  ok;
    logic [1:0]            starts;        // symbol starts seen since the symbol end
  } slot_t;

  slot_t [1:0] slot;
  logic        slot_next;
  logic [1:0]  slot_fire;

  // A slot fires in the cycle its count reaches zero. The flag is registered a cycle ahead, from
  // count 1, so that the wide compare is off the path through the start decisions; the
  // testbench asserts in every cycle that it equals active && count == 0.
  logic [1:0] slot_load;
  logic [1:0] fire_next;

  for (genvar s = 0; s < 2; s++) begin : g_fire
    assign fire_next[s] = !slot_load[s] && slot[s].active && !slot_fire[s]
                          && slot[s].count == COUNT_BITS'(1);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) slot_fire[s] <= 1'b0;
      else     slot_fire[s] <= fire_next[s];
    end
  end

  // The symbol end is registered before it selects a slot, so that the far timeline register
  // drives one flop and not the slot select behind the start record. The slot loads one cycle
  // after the end tick with a count one shorter. Ticks are two cycles apart, so the timeline
  // fields still hold the end tick's values in that cycle, and the due flag is taken from the
  // end tick's cycle.
  logic symbol_done, due_at_end;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      symbol_done <= 1'b0;
      due_at_end  <= 1'b0;
    end else begin
      symbol_done <= tl.tick && tl.symbol_end;
      due_at_end  <= swap_due_q;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)              slot_next <= 1'b0;
    else if (symbol_done) slot_next <= !slot_next;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_load[s] = symbol_done && slot_next == 1'(s);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        slot[s] <= '0;
      end else if (slot_load[s]) begin
        slot[s].active <= 1'b1;
        slot[s].count  <= START_COUNT;
        slot[s].symbol <= tl.symbol;
        slot[s].frame  <= tl.frame;
        slot[s].store_bank <= tl.store_bank;
        slot[s].band   <= band_frame;
        slot[s].due    <= due_at_end;
        slot[s].ok     <= clean_current && !bad_q;
        slot[s].starts <= 2'd0;
      end else begin
        if (slot[s].active) begin
          slot[s].count <= slot[s].count - 1'b1;
          if (slot_fire[s]) slot[s].active <= 1'b0;
        end
        if (symbol_start && slot[s].starts != 2'd2) slot[s].starts <= slot[s].starts + 2'd1;
        if (bad_q && slot[s].starts != 2'd2 && !(symbol_start && slot[s].starts == 2'd1))
          slot[s].ok <= 1'b0;
      end
    end
  end

  // FRAME EVENTS
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t start_slot;                      // active and count unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic  start, start_pilot, start_ok;
  logic  est_flip;
  logic  pilot0_seen;
  logic  [7:0] pilot0_frame;
  logic  armed;

  // The firing slot is copied in the cycle before it fires, with the values that its ok and
  // starts fields take at that edge, because the slot select and the pilot compare behind a far
  // slot register took four LUT levels to lead_info. The other fields hold, since a slot never
  // loads in the cycle before it fires.
  logic  fire_select, fire_pilot;
  slot_t fire_slot;

  assign fire_select = fire_next[1];
  assign fire_slot   = slot[fire_select];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_slot <= '0;
      fire_pilot <= 1'b0;
    end else begin
      start_slot <= fire_slot;
      fire_pilot <= fire_slot.symbol[7:1] == 7'd0;
      if (symbol_start && fire_slot.starts != 2'd2) start_slot.starts <= fire_slot.starts + 2'd1;
      if (bad_q && fire_slot.starts != 2'd2 && !(symbol_start && fire_slot.starts == 2'd1))
        start_slot.ok <= 1'b0;
    end
  end

  assign start       = |slot_fire;
  assign start_pilot = fire_pilot;
  assign start_ok    = start_slot.ok && !(bad_q && start_slot.starts != 2'd2);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frozen       <= 1'b1;
      est_bank     <= 1'b0;
      est_flip     <= 1'b0;
      pilot0_seen  <= 1'b0;
      pilot0_frame <= '0;
      armed        <= 1'b0;
    end else if (start) begin
      if (!start_pilot && est_flip) begin
        est_bank <= !est_bank;
        est_flip <= 1'b0;
      end
      if (start_slot.symbol == 8'd1) est_flip <= 1'b1;

      if (!start_ok) begin
        frozen      <= 1'b1;
        pilot0_seen <= 1'b0;
        armed       <= 1'b0;
      end else if (start_slot.symbol == 8'd0) begin
        pilot0_seen  <= 1'b1;
        pilot0_frame <= start_slot.frame;
        armed        <= 1'b0;
      end else if (start_slot.symbol == 8'd1) begin
        armed       <= pilot0_seen && pilot0_frame == start_slot.frame;
        pilot0_seen <= 1'b0;
      end else begin
        if (armed) frozen <= 1'b0;
        armed <= 1'b0;
      end
    end
  end

  // TABLE SWAP AND BAND IN USE
  logic       swap_now, start_due, frame_named, swap_due_next, swap_take;

  // due_ready[s] is slot[s].due && swap_due_q, kept as a register from the next values of both, so
  // that the due request adds only a select of two flops to the swap decision.
  logic [1:0] due_ready;

  assign start_due = |(slot_fire & due_ready);
  assign swap_now  = start && !start_pilot && swap_pending_q
                     && (swap_frame_q == start_slot.frame || start_due);

  assign frame_named = swap_pending_q && swap_frame_q == tl.frame;

  // A write is ignored while the request is due, so a band already taken never runs with the old
  // bin map. In the cycle of the swap the due request is done and the write is taken.
  assign swap_take = swap_write && (!swap_due_q || swap_now);

  always_comb begin
    swap_due_next = swap_due_q;
    if (tl.frame_start && frame_named) swap_due_next = 1'b1;
    if (swap_take || swap_now)         swap_due_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (swap_now) table_bank_q <= !table_bank_q;
    if (swap_take) begin
      swap_pending_q <= 1'b1;
      swap_frame_q   <= swap_frame_in;
    end else if (swap_now) begin
      swap_pending_q <= 1'b0;
    end
    swap_due_q <= swap_due_next;
    if (tl.frame_start && (!swap_pending_q || frame_named)) band_frame <= band;
  end

  for (genvar s = 0; s < 2; s++) begin : g_due
    always_ff @(posedge clk or posedge rst) begin
      if (rst) due_ready[s] <= 1'b0;
      else     due_ready[s] <= (slot_load[s] ? due_at_end : slot[s].due) && swap_due_next;
    end
  end

  assign table_bank   = table_bank_q;
  assign swap_pending = swap_pending_q;
  assign swap_frame   = swap_frame_q;
  assign swap_due     = swap_due_q;
  assign band_in_use  = band_frame;

  // EDGE BINS
  // Bands of the last pass and of the pilot-1 pass that last wrote each estimate bank. They
  // describe retained RAM contents, so a reset keeps them.
  /* verilator lint_off PROCASSINIT */
  logic       last_band = 1'b0;
  logic [1:0] bank_band = 2'b00;
  /* verilator lint_on PROCASSINIT */
  logic [1:0] slot_edge;

  always_ff @(posedge clk) begin
    if (start) begin
      last_band <= start_slot.band;
      if (start_pilot && start_slot.symbol[0]) bank_band[!est_bank] <= start_slot.band;
    end
  end

  // Each slot's edge_zero is registered from the state as it stands, a cycle before it is used.
  // That state changes only at a pass start, and two starts are over 2,000 cycles apart, so the
  // flag is current whenever its slot fires.
  for (genvar s = 0; s < 2; s++) begin : g_edge
    logic slot_pilot, slot_bank;

    assign slot_pilot = slot[s].symbol < 8'd2;
    assign slot_bank  = (!slot_pilot && est_flip) ? !est_bank : est_bank;

    always_ff @(posedge clk) slot_edge[s] <= slot[s].band && (!last_band || !bank_band[slot_bank]);
  end

  // NEW PASS RECORD
  // Same decisions as the frame-event block above, so the record of the starting pass
  // already carries the updated banks and flags.
  pass_info_t start_info;
  logic       next_frozen, next_est_bank;

  always_comb begin
    next_est_bank = (!start_pilot && est_flip) ? !est_bank : est_bank;
    if (!start_ok)                      next_frozen = 1'b1;
    else if (!start_pilot && armed)     next_frozen = 1'b0;
    else                                next_frozen = frozen;

    start_info             = '0;
    start_info.first       = 1'b1;
    start_info.last        = 1'b0;
    start_info.symbol      = start_slot.symbol;
    start_info.frame       = start_slot.frame;
    start_info.pilot       = start_pilot;
    start_info.pilot_index = start_pilot && start_slot.symbol[0];
    start_info.store_bank  = start_slot.store_bank;
    start_info.est_bank    = next_est_bank;
    start_info.table_bank  = swap_now ? !table_bank_q : table_bank_q;
    start_info.cov_write   = !start_pilot && !next_frozen;
    start_info.out_valid   = !next_frozen;
    start_info.band        = start_slot.band;
    start_info.grid_pair   = start_slot.band ? 9'd0 : 9'(EDGE_PAIRS);
    start_info.edge_zero   = slot_fire[1] ? slot_edge[1] : slot_edge[0];
  end

  // PAIR SEQUENCE
  logic       running;
  logic [2:0] phase;
  logic [8:0] last_pair;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running    <= 1'b0;
      phase      <= '0;
      last_pair  <= '0;
      lead_valid <= 1'b0;
      lead_info  <= '0;
    end else begin
      lead_valid <= 1'b0;
      if (start) begin
        running    <= 1'b1;
        phase      <= '0;
        last_pair  <= start_slot.band ? 9'(MAX_PAIRS - 1) : 9'(MAX_PAIRS - 1 - EDGE_PAIRS);
        lead_valid <= 1'b1;
        lead_info  <= start_info;
      end else if (running) begin
        phase <= (phase == 3'(PAIR_CYCLES - 1)) ? 3'd0 : phase + 3'd1;
        if (phase == 3'(PAIR_CYCLES - 1)) begin
          if (lead_info.last) begin
            running <= 1'b0;
          end else begin
            lead_valid      <= 1'b1;
            lead_info.first <= 1'b0;
            lead_info.grid_pair <= lead_info.grid_pair + 9'd1;
            lead_info.last      <= lead_info.grid_pair + 9'd1 == last_pair;
          end
        end
      end
    end
  end

  // PAIR STROBE
  logic [LEAD-2:0] lead_delay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lead_delay <= '0;
      valid      <= 1'b0;
    end else begin
      lead_delay <= {lead_delay[LEAD-3:0], lead_valid};
      valid      <= lead_delay[LEAD-2];
    end
  end

  // Loaded at the lead strobe and held for a whole pair slot, so it is current at the pair strobe
  always_ff @(posedge clk) begin
    if (lead_valid) info <= lead_info;
  end

endmodule
