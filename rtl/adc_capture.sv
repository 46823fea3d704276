// Lane capture, eye scan and word alignment of one ADC, with the capture FIFO write side.
module adc_capture
  import cambric_pkg::*;
#(
  parameter int SCAN_SAMPLES = 128,     // frame words checked at each delay tap
  parameter int LOCK_SAMPLES = 64       // good frame words needed before the FIFO starts
) (
  input  logic        clk,              // bit clock of this ADC
  input  logic        rst,
  input  logic [3:0]  lane,             // data lane pads, MSB first, lane 0 carries I[11:6]
  input  logic        frame_lane,       // frame-clock lane pad
  input  logic        strobe,           // own copy of strobe_ref, asynchronous to clk

  input  logic [4:0]  rd_addr,          // FIFO read port, reader clock
  output logic [25:0] rd_data,          // {frame_mark, symbol_mark, adc_sample_t}, asynchronous read

  output logic [4:0]  wr_gray,          // FIFO write pointer, Gray code
  output logic        running,          // aligned and marking frames
  output logic [7:0]  error_gray,       // frame-pattern errors, Gray-coded count
  output logic [7:0]  align_gray,       // completed alignments, Gray-coded count
  output logic        activity          // clk / 32 square wave, not reset
);

  localparam int          TAPS         = 128;
  localparam int          LOAD_CYCLES  = 8;                   // cycles of LOADN low
  localparam int          SETTLE       = 16;                  // cycles after a tap move before checking
  localparam int          CHECK_CYCLES = 3 * SCAN_SAMPLES;
  localparam int          FIND_CYCLES  = 48;                  // a frame word must show up within this
  localparam int          FIND_TRIES   = 4;
  localparam logic [5:0]  FRAME_WORD   = 6'b111000;
  localparam int          LOAD_END     = LOAD_CYCLES - 1;
  localparam int          CHECK_END    = CHECK_CYCLES - 1;
  localparam int          LOAD_BITS    = $clog2(LOAD_END);
  localparam int          SETTLE_BITS  = $clog2(SETTLE);
  localparam int          CHECK_BITS   = $clog2(CHECK_END > FIND_CYCLES ? CHECK_END : FIND_CYCLES);
  localparam int          LOCK_BITS    = $clog2(LOCK_SAMPLES + 1);

  // LOCAL RESET
  // The domain reset comes from across the die, so it is retimed by two flops of our own
  // before it fans out. Each flop is set by the one before it rather than by rst, so that
  // every reset net has two ends and the placer can spread the chain along the distance.
  // Assertion still passes through without a clock edge, and release comes two cycles after rst.
  // The alignment logic sits by the pins and the write side by the FIFO, so each group has its
  // own kept copy of the second flop. The state machine, the scan record, the counters, the
  // write control and the write data each have a copy, so that no copy drives more than about
  // a hundred resets and each can sit among its own loads.
  logic reset_first, reset, reset_scan, reset_count, reset_write, reset_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reset_first <= 1'b1;
    else     reset_first <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset_first) begin
    if (reset_first) reset <= 1'b1;
    else             reset <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset_first) begin
    if (reset_first) reset_write <= 1'b1;
    else             reset_write <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset_first) begin
    if (reset_first) reset_scan <= 1'b1;
    else             reset_scan <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset_first) begin
    if (reset_first) reset_count <= 1'b1;
    else             reset_count <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset_first) begin
    if (reset_first) reset_data <= 1'b1;
    else             reset_data <= 1'b0;
  end

  // ACTIVITY
  // Power-up value only: the monitor must see this clock while the domain is held in reset.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] activity_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) activity_count <= activity_count + 5'd1;

  assign activity = activity_count[4];

  // INPUT DELAYS AND DDR REGISTERS
  logic       delay_loadn, delay_move;
  logic [4:0] pad, delayed, rise_bit, fall_bit;

  assign pad = {frame_lane, lane};

  // The scan counts its own taps, so CFLAG is left open
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar l = 0; l < 5; l++) begin : g_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (pad[l]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move),
      .DIRECTION (1'b0),                 // the scan only moves up
      .Z         (delayed[l]),
      .CFLAG     ()
    );

    IDDRX1F u_iddr (
      .D    (delayed[l]),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (rise_bit[l]),
      .Q1   (fall_bit[l])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // BIT HISTORY
  // Oldest bit in bit 7. Lane 4 is the frame lane.
  logic [4:0][7:0] history;

  for (genvar l = 0; l < 5; l++) begin : g_history
    always_ff @(posedge clk) history[l] <= {history[l][5:0], rise_bit[l], fall_bit[l]};
  end

  logic [7:0] frame_bits;
  assign frame_bits = history[4];

  // PATTERN CHECKS
  // The scan check holds at any word phase: the frame lane repeats every 6 bits, inverts
  // every 3, and never changes on two bits in a row. The frame word compares and the lane
  // words are registered, so everything after them runs one cycle behind the history.
  logic            scan_bad;
  logic            word_at_0, word_at_1;
  logic [3:0][5:0] lane_word_0, lane_word_1;

  always_ff @(posedge clk) begin
    scan_bad <= (frame_bits[0] == frame_bits[3]) | (frame_bits[1] == frame_bits[4])
              | (frame_bits[0] != frame_bits[6]) | (frame_bits[1] != frame_bits[7])
              | ((frame_bits[0] != frame_bits[1]) & (frame_bits[1] != frame_bits[2]))
              | ((frame_bits[1] != frame_bits[2]) & (frame_bits[2] != frame_bits[3]));
    word_at_0 <= (frame_bits[5:0] == FRAME_WORD);
    word_at_1 <= (frame_bits[6:1] == FRAME_WORD);
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane_word
    always_ff @(posedge clk) begin
      lane_word_0[l] <= history[l][5:0];
      lane_word_1[l] <= history[l][6:1];
    end
  end

  // ALIGNMENT STATE
  // One flag per state, so no register decodes a state. The step has a flag per move phase,
  // and the seek is split into the reload, the phases of a tap step and the arrival.
  logic       in_load, in_settle, in_check, in_centre;
  logic [7:0] in_step;                        // one flag per move phase
  logic       in_seek_load;                   // seek with LOADN low
  logic [3:0] in_seek_step;                   // seek stepping up, one flag per move phase
  logic       in_seek_end;                    // seek at the target
  logic       in_seek_settle, in_find, in_verify;
  logic       locked;

  logic [LOAD_BITS:0]    load_timer;          // LOADN low, in the load and the seek
  logic [SETTLE_BITS:0]  settle_timer;        // both settle waits
  logic [CHECK_BITS:0]   check_timer;         // tap check and frame word search
  logic [7:0]            tap;                 // current DELAYF setting
  logic                  tap_step;            // tap moves up at the end of this cycle
  logic                  tap_bad;
  logic [7:0]            run_start, run_length;
  logic [7:0]            best_start, best_length;
  logic [7:0]            half_length;
  logic [7:0]            target;
  logic [7:0]            target_before;       // target - 1
  logic                  target_zero;
  logic                  longer;
  logic [1:0]            phase;               // cycle within a word, word complete at 2
  logic                  slip;                // frame word found one bit earlier in the history
  logic                  slip_lanes;          // copy of slip for the lane word select
  logic [2:0]            tries;
  logic [LOCK_BITS-1:0]  good_words;
  logic                  pattern_error;

  // Flags. The try and lock-word counts hold for at least one cycle before their flag is read,
  // so those compares are simply registered and read one cycle late.
  logic timer_at_load, timer_at_settle, timer_at_check, timer_at_find;
  logic tap_last, tap_before_last, tap_before_target;
  logic run_empty, best_empty, tries_last, good_last;

  localparam logic [LOCK_BITS-1:0] GOOD_END = LOCK_BITS'(LOCK_SAMPLES - 1);

  logic word_cycle, frame_ok;
  assign word_cycle = (phase == 2'd2);
  assign frame_ok   = slip ? word_at_1 : word_at_0;

  // Word results reach the state machine one cycle late
  logic word_good, word_bad, found, found_slip;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      word_good  <= 1'b0;
      word_bad   <= 1'b0;
      found      <= 1'b0;
      found_slip <= 1'b0;
    end else begin
      word_good  <= (in_verify || locked) && word_cycle && frame_ok;
      word_bad   <= (in_verify || locked) && word_cycle && !frame_ok;
      found      <= in_find && (word_at_0 || word_at_1);
      found_slip <= word_at_1;
    end
  end

  // Recovery. A legal state has exactly one flag. A state with none or several (an upset, or a
  // timing fault) is seen two cycles later and sends the machine to the load state. The flags
  // are summarised in groups of four on a register, so the check adds no logic level to the
  // transitions, and only the registered verdict reaches them.
  logic [23:0] flags;
  logic [5:0]  group_any, group_multi;
  logic [5:0]  group_any_next;
  logic        group_pair, group_pair_next;  // two or more groups, a register beside group_any
  logic        illegal;

  assign flags = {2'b00, in_load, in_settle, in_check, in_step, in_centre, in_seek_load,
                  in_seek_step, in_seek_end, in_seek_settle, in_find, in_verify, locked};

  // group_pair is registered from the same next value as group_any, so in every cycle it equals
  // "two or more bits of group_any set". Taken from group_any itself, that test was a subtract on
  // a carry chain in front of two LUTs, the capture clock's worst path in every routed seed of the
  // two-layer image.
  always_comb begin
    for (int g = 0; g < 6; g++) group_any_next[g] = |flags[4*g +: 4];
    group_pair_next = 1'b0;
    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 6; j++)
        group_pair_next = group_pair_next || (group_any_next[i] && group_any_next[j]);
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      group_any   <= 6'b100000;               // the load state's group
      group_pair  <= 1'b0;
      group_multi <= '0;
      illegal     <= 1'b0;
    end else begin
      group_any  <= group_any_next;
      group_pair <= group_pair_next;
      for (int g = 0; g < 6; g++) begin
        group_multi[g] <= (flags[4*g] && flags[4*g+1]) || (flags[4*g] && flags[4*g+2])
                       || (flags[4*g] && flags[4*g+3]) || (flags[4*g+1] && flags[4*g+2])
                       || (flags[4*g+1] && flags[4*g+3]) || (flags[4*g+2] && flags[4*g+3]);
      end
      illegal <= (group_any == '0) || (group_multi != '0) || group_pair;
    end
  end

  // State flags
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      in_load        <= 1'b1;
      in_settle      <= 1'b0;
      in_check       <= 1'b0;
      in_step        <= '0;
      in_centre      <= 1'b0;
      in_seek_load   <= 1'b0;
      in_seek_step   <= '0;
      in_seek_end    <= 1'b0;
      in_seek_settle <= 1'b0;
      in_find        <= 1'b0;
      in_verify      <= 1'b0;
      locked         <= 1'b0;
    end else if (illegal) begin
      // Recovery from a state with no flag or several flags, to the load state
      in_load        <= 1'b1;
      in_settle      <= 1'b0;
      in_check       <= 1'b0;
      in_step        <= '0;
      in_centre      <= 1'b0;
      in_seek_load   <= 1'b0;
      in_seek_step   <= '0;
      in_seek_end    <= 1'b0;
      in_seek_settle <= 1'b0;
      in_find        <= 1'b0;
      in_verify      <= 1'b0;
      locked         <= 1'b0;
    end else begin
      in_load        <= (in_load && !timer_at_load) || (in_centre && best_empty)
                      || (in_find && !found && timer_at_find)
                      || (word_bad && ((in_verify && tries_last) || locked));
      in_settle      <= (in_load && timer_at_load) || (in_step[7] && !tap_last)
                      || (in_settle && !timer_at_settle);
      in_check       <= (in_settle && timer_at_settle) || (in_check && !timer_at_check);
      in_step        <= {in_step[6:0], in_check && timer_at_check};
      in_centre      <= in_step[7] && tap_last;
      in_seek_load   <= (in_centre && !best_empty) || (in_seek_load && !timer_at_load);
      in_seek_step   <= {in_seek_step[2:0], (in_seek_load && timer_at_load && !target_zero)
                                            || (in_seek_step[3] && !tap_before_target)};
      in_seek_end    <= (in_seek_load && timer_at_load && target_zero)
                      || (in_seek_step[3] && tap_before_target);
      in_seek_settle <= in_seek_end || (in_seek_settle && !timer_at_settle);
      in_find        <= (in_seek_settle && timer_at_settle) || (in_find && !found && !timer_at_find)
                      || (in_verify && word_bad && !tries_last);
      in_verify      <= (in_find && found) || (in_verify && !word_bad && !(word_good && good_last));
      locked         <= !word_bad && ((in_verify && word_good && good_last) || locked);
    end
  end

  // Wait timers
  // Each timer runs only in its own waits and is preset in every other cycle. No wait follows
  // another of the same timer, so every wait starts from the preset, which is chosen so that
  // the top bit rises in exactly the last cycle of the wait. The top bits are the flags, and
  // the states that read them qualify them.
  localparam logic [LOAD_BITS:0]   LOAD_START   = (LOAD_BITS + 1)'(2 ** LOAD_BITS - LOAD_END);
  localparam logic [SETTLE_BITS:0] SETTLE_START = (SETTLE_BITS + 1)'(2 ** SETTLE_BITS - SETTLE);
  localparam logic [CHECK_BITS:0]  CHECK_START  = (CHECK_BITS + 1)'(2 ** CHECK_BITS - CHECK_END);
  localparam logic [CHECK_BITS:0]  FIND_START   = (CHECK_BITS + 1)'(2 ** CHECK_BITS - FIND_CYCLES);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      load_timer   <= LOAD_START;
      settle_timer <= SETTLE_START;
      check_timer  <= FIND_START;
    end else begin
      load_timer   <= (in_load || in_seek_load) ? load_timer + 1'b1 : LOAD_START;
      settle_timer <= (in_settle || in_seek_settle) ? settle_timer + 1'b1 : SETTLE_START;
      check_timer  <= (in_check || in_find) ? check_timer + 1'b1
                    : in_settle ? CHECK_START : FIND_START;
    end
  end

  assign timer_at_load   = load_timer[LOAD_BITS];
  assign timer_at_settle = settle_timer[SETTLE_BITS];
  assign timer_at_check  = check_timer[CHECK_BITS];
  assign timer_at_find   = check_timer[CHECK_BITS];

  // Tap with its flags
  // The tap holds for at least two cycles before tap_last or the arrival at the target is
  // decided, so both compares are registered in two steps.
  logic [1:0] tap_last_half;                  // halves of tap == TAPS - 2
  logic [3:0] tap_target_pair;                // bit pairs of tap == target_before

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      tap               <= '0;
      tap_step          <= 1'b0;
      tap_last          <= 1'b0;
      tap_last_half     <= '0;
      tap_before_last   <= 1'b0;
      tap_target_pair   <= '0;
      tap_before_target <= 1'b0;
    end else begin
      tap_step          <= (in_step[6] && !tap_last) || in_seek_step[2];
      tap_last_half     <= {tap[7:4] == 4'((TAPS - 2) >> 4), tap[3:0] == 4'(TAPS - 2)};
      tap_before_last   <= &tap_last_half;
      tap_before_target <= &tap_target_pair;
      for (int pair = 0; pair < 4; pair++)
        tap_target_pair[pair] <= (tap[2 * pair +: 2] == target_before[2 * pair +: 2]);

      if (in_load || in_centre) begin
        tap      <= '0;
        tap_last <= 1'b0;
      end else if (tap_step) begin
        tap      <= tap + 8'd1;
        tap_last <= tap_before_last;
      end
    end
  end

  // DELAYF controls
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
    end else begin
      delay_loadn <= !(((in_load || in_seek_load) && !timer_at_load) || in_centre);
      delay_move  <= ((in_step[0] || in_step[1]) && !tap_last) || in_seek_step[0] || in_seek_step[1];
    end
  end

  // Scan record
  // The run of good taps is updated over the eight cycles of one step. The length compare is
  // taken from the borrow of a subtraction, which keeps it on the carry chain alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] length_difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign length_difference = {1'b0, best_length} - {1'b0, run_length};

  always_ff @(posedge clk or posedge reset_scan) begin
    if (reset_scan) begin
      tap_bad       <= 1'b0;
      run_start     <= '0;
      run_length    <= '0;
      run_empty     <= 1'b1;
      best_start    <= '0;
      best_length   <= '0;
      best_empty    <= 1'b1;
      longer        <= 1'b0;
      half_length   <= '0;
      target        <= '0;
      target_before <= '1;
      target_zero   <= 1'b1;
    end else begin
      if (in_settle)     tap_bad <= 1'b0;
      else if (in_check) tap_bad <= tap_bad | scan_bad;

      if (in_load) begin
        run_length  <= '0;
        run_empty   <= 1'b1;
        best_length <= '0;
        best_empty  <= 1'b1;
        best_start  <= '0;
      end

      if (in_step[0]) begin
        run_length <= tap_bad ? 8'd0 : run_length + 8'd1;
        run_empty  <= tap_bad;
        if (run_empty) run_start <= tap;
      end

      longer <= length_difference[8];

      if (in_step[2] && longer) begin
        best_length <= run_length;
        best_empty  <= run_empty;
        best_start  <= run_start;
      end

      if (in_step[3]) half_length <= (best_length - 8'd1) >> 1;
      if (in_step[4]) target      <= best_start + half_length;

      if (in_step[5]) begin
        target_before <= target - 8'd1;
        target_zero   <= (target == 8'd0);
      end
    end
  end

  // Word phase and lock count
  always_ff @(posedge clk or posedge reset_scan) begin
    if (reset_scan) begin
      phase         <= '0;
      slip          <= 1'b0;
      tries         <= '0;
      tries_last    <= 1'b0;
      good_words    <= '0;
      good_last     <= (LOCK_SAMPLES == 1);
      pattern_error <= 1'b0;
    end else begin
      phase         <= (in_find && found) ? 2'd1 : (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      tries_last    <= (tries == 3'(FIND_TRIES - 1));
      good_last     <= (good_words == GOOD_END);
      pattern_error <= locked && word_bad;

      if (in_find && found) slip <= found_slip;

      if (in_seek_settle)              tries <= '0;
      else if (in_verify && word_bad) tries <= tries + 3'd1;

      if (in_find)                                      good_words <= '0;
      else if (in_verify && !word_bad && word_good) good_words <= good_words + 1'b1;
    end
  end

  // WORD ASSEMBLY
  logic            strobe_sync, strobe_seen, mark_pending;
  logic [3:0][5:0] lane_word;

  sync_bit u_strobe_sync (.clk(clk), .d(strobe), .q(strobe_sync));

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset)                         slip_lanes <= 1'b0;
    else if (in_find && found)       slip_lanes <= found_slip;
  end

  assign lane_word = slip_lanes ? lane_word_1 : lane_word_0;

  // Write-side retiming
  // The word enable, the lock, the strobe edge and the lane words are registered here, so
  // the write side runs exactly one cycle behind them and its enables come straight from
  // flops. Each wide enable is kept in one copy per register group, because the groups are
  // placed far apart in the full device and synthesis would otherwise merge the copies.
  logic        word_locked;                   // locked, one cycle late
  logic        strobe_rise;                   // strobe edge, one cycle late
  adc_sample_t lane_sample;                   // lane words, one cycle late
  logic        take_sample;                   // word enable for the sample registers
  logic        take_mark;                     // word enable for marks, counts and running

  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) begin
      word_locked <= 1'b0;
      strobe_rise <= 1'b0;
    end else begin
      word_locked <= locked;
      strobe_rise <= strobe_sync && !strobe_seen;
    end
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) take_sample <= 1'b0;
    else       take_sample <= locked && word_cycle && frame_ok;
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) take_mark <= 1'b0;
    else       take_mark <= locked && word_cycle && frame_ok;
  end

  always_ff @(posedge clk) begin
    lane_sample.i <= {lane_word[0], lane_word[1]};
    lane_sample.q <= {lane_word[2], lane_word[3]};
  end

  logic        word_valid;                    // write enable for address, data and pointer
  logic        history_valid;                 // write enable for the repeat history
  logic        word_frame_mark, word_symbol_mark;
  adc_sample_t word_sample;
  logic [10:0] word_count;                    // sample in symbol since the last frame mark
  logic        symbol_last;                   // word_count at the last sample of a symbol, set ahead
  logic [4:0]  write_pointer;                 // next FIFO address to write
  logic        pointer_near_zero;
  logic        repeat_request;                // frame mark came one word early

  assign pointer_near_zero = (write_pointer == 5'd31) || (write_pointer == 5'd0) || (write_pointer == 5'd1);

  always_ff @(posedge clk or posedge reset_data) begin
    if (reset_data)       word_sample <= '0;
    else if (take_sample) word_sample <= lane_sample;
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) word_valid <= 1'b0;
    else       word_valid <= word_locked && take_mark && (running || mark_pending);
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) history_valid <= 1'b0;
    else       history_valid <= word_locked && take_mark && (running || mark_pending);
  end

  // A frame mark normally finds the pointer at 0. One word either side is clock drift between
  // the ADC and the reference and is absorbed. A larger jump stops the FIFO until the next mark.
  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) begin
      strobe_seen      <= 1'b1;                // strobe already high
      mark_pending     <= 1'b0;
      word_frame_mark  <= 1'b0;
      word_symbol_mark <= 1'b0;
      word_count       <= '0;
      symbol_last      <= (SYMBOL_SAMPLES == 1);
      running          <= 1'b0;
      repeat_request   <= 1'b0;
    end else begin
      strobe_seen    <= strobe_sync;
      repeat_request <= 1'b0;

      if (!word_locked) begin
        running      <= 1'b0;
        mark_pending <= 1'b0;
      end else if (take_mark) begin
        word_frame_mark  <= mark_pending;
        word_symbol_mark <= mark_pending || symbol_last;
        mark_pending     <= 1'b0;
        if (mark_pending || symbol_last) begin
          word_count  <= '0;
          symbol_last <= (SYMBOL_SAMPLES == 1);
        end else begin
          word_count  <= word_count + 11'd1;
          symbol_last <= (word_count == 11'(SYMBOL_SAMPLES - 2));
        end
        if (mark_pending) begin
          running        <= !running || pointer_near_zero;
          repeat_request <= running && write_pointer == 5'd31;
        end
      end

      // A strobe seen in a word cycle marks the next word
      if (word_locked && strobe_rise) mark_pending <= 1'b1;
    end
  end

  // FIFO WRITE
  // The write port is registered. When a mark came one word early, the word before the
  // mark is written again at address 31, so the reader repeats a sample instead of reading
  // one from 32 samples back.
  logic [25:0]  fifo [CAPTURE_DEPTH];
  logic         ram_write;
  logic [4:0]   ram_address;
  logic [25:0]  ram_data;
  adc_sample_t  last_sample, repeat_sample;
  logic         repeat_write;

  always_ff @(posedge clk) begin
    if (ram_write) fifo[ram_address] <= ram_data;
  end

  assign rd_data = fifo[rd_addr];

  always_ff @(posedge clk or posedge reset_data) begin
    if (reset_data) begin
      last_sample   <= '0;
      repeat_sample <= '0;
    end else if (history_valid) begin
      last_sample   <= word_sample;
      repeat_sample <= last_sample;
    end
  end

  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) begin
      write_pointer <= '0;
      wr_gray       <= '0;
      ram_write     <= 1'b0;
      ram_address   <= '0;
      ram_data      <= '0;
      repeat_write  <= 1'b0;
    end else begin
      repeat_write <= repeat_request;
      ram_write    <= word_valid || repeat_write;
      if (word_valid) begin
        ram_address   <= word_frame_mark ? 5'd0 : write_pointer;
        ram_data      <= {word_frame_mark, word_symbol_mark, word_sample};
        write_pointer <= word_frame_mark ? 5'd1 : write_pointer + 5'd1;
      end else if (repeat_write) begin
        ram_address <= 5'd31;
        ram_data    <= {2'b00, repeat_sample};
      end
      wr_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // COUNTERS
  // The lock gain is registered before it enables the count, so that neither the state flag nor
  // its delayed copy has to reach the counter's enables in the same cycle as the decode.
  logic [7:0] error_count, align_count;
  logic       locked_seen;
  logic       align_event;                   // lock gained, counted one cycle later

  always_ff @(posedge clk or posedge reset_count) begin
    if (reset_count) begin
      error_count <= '0;
      align_count <= '0;
      error_gray  <= '0;
      align_gray  <= '0;
      locked_seen <= 1'b0;
      align_event <= 1'b0;
    end else begin
      locked_seen <= locked;
      align_event <= locked && !locked_seen;
      if (pattern_error) error_count <= error_count + 8'd1;
      if (align_event)   align_count <= align_count + 8'd1;
      error_gray <= error_count ^ (error_count >> 1);
      align_gray <= align_count ^ (align_count >> 1);
    end
  end

endmodule
