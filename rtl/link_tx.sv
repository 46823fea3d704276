// Link timeline, symbol release, lane sources and link registers.
module link_tx
  import cambric_pkg::*;
  import combiner_pkg::latency;
#(
  parameter int LAYERS = 1
) (
  input  logic        clk,                         // link, 92.16 MHz
  input  logic        rst,
  input  logic        mute,                        // rst as a synchronous clear of the nibbles
  input  logic        strobe_link_n,               // dp copy of the strobe, inverted

  // REGISTER PORT
  input  logic        rq_valid,
  input  logic        rq_write,
  input  logic [11:0] rq_addr,
  input  logic [31:0] rq_wdata,
  output logic [31:0] rq_rdata,

  // SLOTS
  output logic [11:0] rd_addr,
  input  out_word_t [LAYERS-1:0] rd_word,
  input  logic [3:0][7:0] tag_symbol,
  input  logic [3:0][7:0] tag_frame,
  input  logic [3:0][1:0] tag_epoch,
  input  logic [3:0]  tag_valid,
  input  logic [3:0]  tag_pilot,
  input  logic [3:0]  tag_band,
  input  logic [3:0][8:0] tag_pairs,
  input  logic        band,                        // band of the datapath's latest pass

  // SERIALIZER NIBBLES, bit 3 leaves first
  output logic [7:0][3:0] lane_nibble,
  output logic [3:0]  clk_nibble,
  output logic [3:0]  frame_nibble
);

  localparam int OUTPUT_PIPE    = 5;               // sequencer to pins, including ODDRX2F
  localparam int STROBE_TO_ZERO = 24;              // link cycles, equal to CAPTURE_DELAY samples
  localparam int RESTART_COUNT  = STROBE_TO_ZERO - OUTPUT_PIPE - 2;
  localparam int RELEASE_LEAD   = 4;               // timer start, two decision stages and the sequencer start
  localparam logic [11:0] LIMIT_768 = 12'(LATENCY_MAX_768);
  localparam logic [11:0] LIMIT_816 = 12'(LATENCY_MAX_816);
  localparam logic [11:0] FLOOR     = 12'(latency_floor(latency(LAYERS)));
  localparam logic [11:0] HOLD_ELAPSED = 12'd2999;  // timer count 3,000 link cycles after the symbol end
  localparam logic [15:0] SOURCE_DEFAULT  = (LAYERS == 1) ? 16'hAA00 : 16'h0000;

  // SETTINGS, kept through a link reset
  /* verilator lint_off PROCASSINIT */
  logic [11:0] latency_reg   = 12'd2400;
  logic [15:0] lane_source   = SOURCE_DEFAULT;
  logic [31:0] lane_constant = 32'h0;
  logic [30:0] prbs_seed     = 31'h1;
  logic        guard         = 1'b1;               // sampled reset, blocks the settings' writes
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) guard <= rst;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    if (rq_valid && rq_write && !guard) begin
      case (rq_addr)
        REG_LATENCY[11:0]:       latency_reg   <= rq_wdata[11:0];
        REG_LANE_SOURCE[11:0]:   lane_source   <= rq_wdata[15:0];
        REG_LANE_CONSTANT[11:0]: lane_constant <= rq_wdata;
        REG_PRBS_SEED[11:0]:     prbs_seed     <= rq_wdata[30:0];
        default: ;
      endcase
    end
  end

  // STROBE AND TIMELINE
  logic        strobe_now_n;
  logic        strobe_prev_n;
  logic        restart_pending;
  logic [4:0]  restart_count;
  logic        restart;
  logic        running;
  logic [10:0] position;                           // link cycle in symbol
  logic [7:0]  symbol;
  logic [7:0]  frame;
  logic        frame_zero;                         // position 0 of symbol 0
  logic        ended;                              // previous symbol ended at this position 0
  logic [7:0]  ended_symbol;
  logic [7:0]  ended_frame;
  logic [7:0]  frame_symbols;                      // symbols between the last two strobes, 0 unknown
  logic [8:0]  half_count;                         // half symbols since the last strobe, plus one
  logic        wrap;

  assign restart = restart_pending && restart_count == '0;

  // Without strobes the timeline starts a frame after as many symbols as the last two strobes
  // were apart, since FRAME_LEN lives in the datapath domain. A strobe on its way always wins.
  // The spacing is counted in half symbols across the link's own frame starts, so that it rounds
  // to whole symbols for a strobe a few cycles early or late.
  assign wrap = running && !restart_pending && frame_symbols != '0
             && position == 11'(SYMBOL_LINK_CYCLES - 1) && symbol == frame_symbols - 8'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      strobe_now_n    <= 1'b0;                     // strobe already high
      strobe_prev_n   <= 1'b0;
      restart_pending <= 1'b0;
      restart_count   <= '0;
      running         <= 1'b0;
      position        <= '0;
      symbol          <= '0;
      frame           <= '0;
      frame_zero      <= 1'b0;
      frame_symbols   <= '0;
      half_count      <= '0;
      ended           <= 1'b0;
      ended_symbol    <= '0;
      ended_frame     <= '0;
    end else begin
      strobe_now_n  <= strobe_link_n;
      strobe_prev_n <= strobe_now_n;

      if (!strobe_now_n && strobe_prev_n) begin
        restart_pending <= 1'b1;
        restart_count   <= 5'(RESTART_COUNT);
      end else if (restart_count != '0) begin
        restart_count <= restart_count - 5'd1;
      end else begin
        restart_pending <= 1'b0;
      end

      ended        <= running && position == 11'(SYMBOL_LINK_CYCLES - 1);
      ended_symbol <= symbol;
      ended_frame  <= frame;
      frame_zero   <= restart || wrap;

      // A strobe that cuts symbol 0 of a frame started without one moves that frame and keeps its
      // number. A restart in place of position 0 of symbol 1 follows a whole symbol 0.
      if (restart) begin
        running       <= 1'b1;
        position      <= '0;
        symbol        <= '0;
        frame         <= !running ? 8'd0
                       : (symbol == '0 && position != 11'(SYMBOL_LINK_CYCLES - 1)) ? frame : frame + 8'd1;
        half_count    <= 9'd1;
        if (!running)                   frame_symbols <= '0;
        else if (half_count[8:1] != '0) frame_symbols <= half_count[8:1];
      end else if (wrap) begin
        position <= '0;
        symbol   <= '0;
        frame    <= frame + 8'd1;
      end else if (running) begin
        if (position == 11'(SYMBOL_LINK_CYCLES - 1)) begin
          position <= '0;
          symbol   <= symbol + 8'd1;
        end else begin
          position <= position + 11'd1;
        end
      end

      if (!restart && running && half_count != '1
          && (position == 11'(SYMBOL_LINK_CYCLES / 2 - 1) || position == 11'(SYMBOL_LINK_CYCLES - 1)))
        half_count <= half_count + 9'd1;
    end
  end

  // ACTIVE LATENCY
  // The clamp to the band's maximum is applied while a release is pending, because a symbol's
  // band is only known once its slot tag has arrived.
  logic [11:0] latency_active;                     // register value taken at the last frame start
  logic        latency_set;
  logic [11:0] latency_now;
  logic        straddle;

  function automatic logic [11:0] latency_limit(input logic symbol_band);
    return symbol_band ? LIMIT_816 : LIMIT_768;
  endfunction

  always_comb begin
    latency_now = frame_zero ? latency_reg : latency_active;
    straddle    = frame_zero && latency_set && latency_reg != latency_active;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      latency_active <= '0;
      latency_set    <= 1'b0;
    end else if (frame_zero) begin
      latency_active <= latency_reg;
      latency_set    <= 1'b1;
    end
  end

  // RELEASE TIMERS
  // Symbol ends take the four timers in turn and the datapath's passes take the four slots in
  // turn, so a restart, which sets the symbol number back, never reuses a timer or a slot that
  // still waits for its release.
  logic [3:0]       timer_on;
  logic [3:0][11:0] elapsed;
  logic [3:0][11:0] target;
  logic [3:0][7:0]  expect_symbol;
  logic [3:0][7:0]  expect_frame;
  logic [3:0]       expect_straddle;
  logic [3:0]       expect_low;                    // latency below the floor
  logic [3:0]       fire;
  logic [1:0]       ended_timer;
  logic [3:0]       slot_band;                     // band that clamps and sizes the symbol the timer waits for
  logic [3:0]       band_hold;                     // slot_band no longer loaded

  function automatic logic [11:0] limit_lead(input logic symbol_band);
    return symbol_band ? LIMIT_816 - 12'(RELEASE_LEAD) : LIMIT_768 - 12'(RELEASE_LEAD);
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        ended_timer <= '0;
    else if (ended) ended_timer <= ended_timer + 2'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      timer_on        <= '0;
      fire            <= '0;
      elapsed         <= '0;
      target          <= '0;
      expect_symbol   <= '0;
      expect_frame    <= '0;
      expect_straddle <= '0;
      expect_low      <= '0;
      band_hold       <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        fire[j] <= 1'b0;
        if (timer_on[j]) begin
          if (elapsed[j] >= target[j] || elapsed[j] >= limit_lead(slot_band[j])) begin
            fire[j]      <= 1'b1;
            timer_on[j]  <= 1'b0;
            band_hold[j] <= 1'b1;
          end else begin
            elapsed[j] <= elapsed[j] + 12'd1;
          end
          if (elapsed[j] == HOLD_ELAPSED) band_hold[j] <= 1'b1;
        end
      end
      if (ended) begin
        timer_on[ended_timer]        <= 1'b1;
        band_hold[ended_timer]       <= 1'b0;
        elapsed[ended_timer]         <= '0;
        target[ended_timer]          <= (latency_now > 12'(RELEASE_LEAD)) ? latency_now - 12'(RELEASE_LEAD) : '0;
        expect_symbol[ended_timer]   <= ended_symbol;
        expect_frame[ended_timer]    <= ended_frame;
        expect_straddle[ended_timer] <= straddle;
        expect_low[ended_timer]      <= latency_now < FLOOR;
      end
    end
  end

  // SLOT BINDING
  // A pass writes its tag a fixed time after its symbol's end, and the link takes it 8 link
  // cycles before the floor. A new tag is bound to the waiting timer whose elapsed count lies
  // within 64 cycles of the floor and whose symbol carries the tag's number. Symbol ends are at
  // least 1,728 link cycles apart, so the window holds one end at most, and a symbol number that
  // a restart repeats cannot lead a release to another symbol's slot. The tag bits cross one by
  // one, so a tag is taken only after a link cycle without change.
  localparam logic [11:0] BIND_FIRST = FLOOR - 12'd64;
  localparam logic [11:0] BIND_LAST  = FLOOR + 12'd64;

  /* verilator lint_off PROCASSINIT */
  logic [3:0][20:0] tag_last    = '0;
  logic [3:0][1:0]  taken_epoch = '0;              // epoch of each slot's last tag taken
  /* verilator lint_on PROCASSINIT */
  logic [3:0][20:0] tag_now;
  logic [3:0]       arrive;
  logic [3:0]       bind_window;                   // [timer]
  logic [3:0]       bound;
  logic [3:0][1:0]  bound_slot;
  logic [3:0][1:0]  bound_epoch;
  logic             booting;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tag_now[k] = {tag_epoch[k], tag_frame[k], tag_symbol[k], tag_valid[k], tag_pilot[k], tag_band[k]};
      arrive[k]  = tag_now[k] == tag_last[k] && tag_epoch[k] != taken_epoch[k];
    end
  end

  // Epochs are taken from the slots until the timeline runs, so nothing written before its
  // first strobe is bound
  always_ff @(posedge clk) begin
    tag_last <= tag_now;
    for (int k = 0; k < 4; k++) begin
      if (booting || !running || arrive[k]) taken_epoch[k] <= tag_epoch[k];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bind_window <= '0;
      bound       <= '0;
      bound_slot  <= '0;
      bound_epoch <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        bind_window[j] <= timer_on[j] && elapsed[j] >= BIND_FIRST && elapsed[j] <= BIND_LAST;
        if (ended && ended_timer == 2'(j)) begin
          bound[j] <= 1'b0;
        end else begin
          for (int k = 3; k >= 0; k--) begin
            if (arrive[k] && bind_window[j] && tag_symbol[k] == expect_symbol[j]) begin
              bound[j]       <= 1'b1;
              bound_slot[j]  <= 2'(k);
              bound_epoch[j] <= tag_epoch[k];
            end
          end
        end
      end
    end
  end

  // Each timer's band comes from the tag of its symbol once that has arrived, and from the latest
  // pass before that or when the slot check would fail. It is held from the release or from 3,000
  // link cycles after the symbol end, so that a symbol failing the check cannot take 816 bins
  // from the next pass after its timer has passed the 816-bin maximum and leave at once.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_band <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (!band_hold[j]) slot_band[j] <= bound[j] ? tag_band[bound_slot[j]] : band;
      end
    end
  end

  // RELEASE DECISION, selection then check
  logic       fire_any;
  logic [1:0] fire_timer;
  logic [1:0] fire_slot;
  logic       fire_extra;                          // a second timer in the same cycle

  always_comb begin
    fire_any   = 1'b0;
    fire_timer = '0;
    fire_extra = 1'b0;
    for (int j = 3; j >= 0; j--) begin
      if (fire[j]) begin
        fire_extra = fire_any;
        fire_any   = 1'b1;
        fire_timer = 2'(j);
      end
    end
    fire_slot = bound_slot[fire_timer];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) booting <= 1'b1;
    else     booting <= 1'b0;
  end

  logic [3:0][8:0] pairs;

  always_ff @(posedge clk) pairs <= tag_pairs;

  logic       pick;
  logic       pick_extra;
  logic [1:0] pick_slot;
  logic       pick_fresh;
  logic [7:0] pick_tag_symbol;
  logic [7:0] pick_tag_frame;
  logic       pick_written;
  logic       pick_valid;
  logic       pick_pilot;
  logic       pick_band;
  logic [7:0] pick_symbol;
  logic [7:0] pick_frame;
  logic       pick_straddle;
  logic       pick_low;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pick            <= 1'b0;
      pick_extra      <= 1'b0;
      pick_slot       <= '0;
      pick_fresh      <= 1'b0;
      pick_tag_symbol <= '0;
      pick_tag_frame  <= '0;
      pick_written    <= 1'b0;
      pick_valid      <= 1'b0;
      pick_pilot      <= 1'b0;
      pick_band       <= 1'b0;
      pick_symbol     <= '0;
      pick_frame      <= '0;
      pick_straddle   <= 1'b0;
      pick_low        <= 1'b0;
    end else begin
      pick            <= fire_any;
      pick_extra      <= fire_extra;
      pick_slot       <= fire_slot;
      pick_fresh      <= bound[fire_timer] && tag_epoch[fire_slot] == bound_epoch[fire_timer];
      pick_tag_symbol <= tag_symbol[fire_slot];
      pick_tag_frame  <= tag_frame[fire_slot];
      pick_written    <= pairs[fire_slot] != '0;
      pick_valid      <= tag_valid[fire_slot];
      pick_pilot      <= tag_pilot[fire_slot];
      pick_band       <= slot_band[fire_timer];
      pick_symbol     <= expect_symbol[fire_timer];
      pick_frame      <= expect_frame[fire_timer];
      pick_straddle   <= expect_straddle[fire_timer];
      pick_low        <= expect_low[fire_timer];
    end
  end

  logic match;
  logic good;

  // Below the floor the count may or may not have reached the check, so the symbol fails the
  // check whatever the slot shows, to keep the outcome the same in every build.
  assign match = pick_fresh && pick_written && pick_tag_symbol == pick_symbol && !pick_low;
  assign good  = match && !pick_straddle;

  // SEQUENCER
  logic        active;
  logic [10:0] step;                               // word = step / 2, half = step[0]
  logic [10:0] last_step;
  logic [1:0]  slot;
  logic [31:0] header;
  logic [1:0]  layer_valid;
  logic        under;
  logic [9:0]  word_index;
  logic        word_on;
  logic [3:0]  frame_now;
  logic        sent_band;                          // band of the last symbol released

  assign word_index = step[10:1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active      <= 1'b0;
      step        <= '0;
      last_step   <= '0;
      slot        <= '0;
      header      <= '0;
      layer_valid <= '0;
      sent_band   <= 1'b0;
    end else if (pick && !active) begin
      logic [7:0] flags;
      logic [7:0] frame_number;
      logic       symbol_band;
      symbol_band  = pick_band;
      frame_number = match ? pick_tag_frame : pick_frame;
      flags = {good && pick_valid, match && pick_pilot,
               (LAYERS == 2) && good && pick_valid, (LAYERS == 2) && match && pick_pilot,
               symbol_band, 3'd0};
      active      <= 1'b1;
      step        <= '0;
      last_step   <= symbol_band ? 11'(2 * 816 + 1) : 11'(2 * 768 + 1);
      slot        <= pick_slot;
      header      <= {frame_number, pick_symbol, flags, frame_number ^ pick_symbol ^ flags};
      layer_valid <= {flags[5], flags[7]};
      sent_band   <= symbol_band;
    end else if (active) begin
      step <= step + 11'd1;
      if (step == last_step) active <= 1'b0;
    end
  end

  always_comb begin
    word_on   = active && step < last_step - 11'd1;
    under     = pairs[slot] <= word_index[9:1];
    frame_now = '0;
    if (word_on) begin
      if (!step[0])            frame_now = 4'b1111;
      else if (word_index < 8) frame_now = header[31 - 4 * word_index[2:0] -: 4];
    end
  end

  assign rd_addr = {slot, word_index};

  // DELAY TO THE RAM OUTPUT
  logic [1:0]       d_word_on;
  logic [1:0]       d_half;
  logic [1:0]       d_under;
  logic [1:0][3:0]  d_frame;
  logic [1:0][1:0]  d_valid;
  logic             d_zero;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      d_word_on <= '0;
      d_half    <= '0;
      d_under   <= '0;
      d_frame   <= '0;
      d_valid   <= '0;
      d_zero    <= '0;
    end else begin
      d_word_on <= {d_word_on[0], word_on};
      d_half    <= {d_half[0], step[0]};
      d_under   <= {d_under[0], word_on && under};
      d_frame   <= {d_frame[0], frame_now};
      d_valid   <= {d_valid[0], layer_valid};
      d_zero    <= frame_zero;
    end
  end

  // LANE SOURCES
  logic [7:0][3:0] data_nibble;
  logic [7:0][3:0] prbs_bits;

  logic [1:0][31:0] layer_word;

  always_comb begin
    layer_word = '0;
    for (int l = 0; l < LAYERS; l++) begin
      if (d_word_on[1] && d_valid[1][l] && !d_under[1]) layer_word[l] = rd_word[l];
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_nibble
    assign data_nibble[n] = d_half[1] ? layer_word[n / 4][27 - 8 * (n % 4) -: 4]
                                      : layer_word[n / 4][31 - 8 * (n % 4) -: 4];
  end

  for (genvar i = 0; i < 8; i++) begin : g_prbs
    prbs #(.LANE(i)) u_prbs (
      .clk  (clk),
      .rst  (rst),
      .seed (prbs_seed),
      .load (booting || d_zero),
      .bits (prbs_bits[i])
    );
  end

  // Cleared on the clock, never asynchronously: the serializers take these nibbles on every
  // rising edge, and a change between edges would cut a link cycle at the pins.
  always_ff @(posedge clk) begin
    if (mute) begin
      lane_nibble  <= '0;
      clk_nibble   <= '0;
      frame_nibble <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        case (lane_source[2 * i +: 2])
          2'd0:    lane_nibble[i] <= data_nibble[i];
          2'd1:    lane_nibble[i] <= lane_constant[4 * i +: 4];
          2'd2:    lane_nibble[i] <= prbs_bits[i];
          default: lane_nibble[i] <= '0;
        endcase
      end
      clk_nibble   <= 4'b1100;
      frame_nibble <= d_frame[1];
    end
  end

  // COUNTERS AND STATUS
  logic [31:0] invalid_count;
  logic        seen_skip;
  logic        seen_mismatch;
  logic        seen_under;
  logic        count_event;

  assign count_event = (pick && (active || !good)) || pick_extra;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      invalid_count <= '0;
      seen_skip     <= 1'b0;
      seen_mismatch <= 1'b0;
      seen_under    <= 1'b0;
    end else begin
      if (rq_valid && rq_write && rq_addr == REG_INVALID_COUNT[11:0]) begin
        invalid_count <= '0;
      end else if (count_event && invalid_count != '1) begin
        invalid_count <= invalid_count + 32'd1;
      end
      if (rq_valid && rq_write && rq_addr == REG_LINK_STATUS[11:0]) begin
        if (rq_wdata[1]) seen_skip     <= 1'b0;
        if (rq_wdata[2]) seen_mismatch <= 1'b0;
        if (rq_wdata[3]) seen_under    <= 1'b0;
      end else begin
        if ((pick && active) || pick_extra) seen_skip <= 1'b1;
        if (pick && !active && !match)     seen_mismatch <= 1'b1;
        if (word_on && under && |layer_valid)  seen_under <= 1'b1;
      end
    end
  end

  // REGISTER READ, held until the next request
  logic [11:0] latency_shown;

  assign latency_shown = (latency_active > latency_limit(sent_band)) ? latency_limit(sent_band) : latency_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rq_rdata <= '0;
    end else if (rq_valid) begin
      case (rq_addr)
        REG_LATENCY[11:0]:       rq_rdata <= {20'd0, latency_reg};
        REG_LANE_SOURCE[11:0]:   rq_rdata <= {16'd0, lane_source};
        REG_LANE_CONSTANT[11:0]: rq_rdata <= lane_constant;
        REG_PRBS_SEED[11:0]:     rq_rdata <= {1'b0, prbs_seed};
        REG_INVALID_COUNT[11:0]: rq_rdata <= invalid_count;
        REG_LINK_STATUS[11:0]:   rq_rdata <= {4'd0, latency_shown, 11'd0, sent_band, seen_under,
                                              seen_mismatch, seen_skip, running};
        default:                 rq_rdata <= '0;
      endcase
    end
  end

endmodule
