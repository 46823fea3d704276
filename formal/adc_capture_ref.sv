// ADC capture with the enumerated alignment state machine, the reference of the equivalence proof.
module adc_capture_ref
  import cambric_pkg::*;
#(
  parameter int SCAN_SAMPLES = 128,     // frame words checked at each delay tap
  parameter int LOCK_SAMPLES = 64       // good frame words needed before the FIFO starts
) (
  input  logic        clk,              // bit clock of this ADC
  input  logic        rst,
  input  logic [3:0]  lane,             // data lane pads, MSB first, lane 0 carries I[11:6]
  input  logic        frame_lane,       // frame-clock lane pad
  input  logic        strobe,           // frame strobe pin, asynchronous to clk

  input  logic [4:0]  rd_addr,          // FIFO read port, reader clock
  output logic [25:0] rd_data,          // {frame_mark, symbol_mark, adc_sample_t}, asynchronous read

  output logic [4:0]  wr_gray,          // FIFO write pointer, Gray code
  output logic        running,          // aligned and marking frames
  output logic [7:0]  error_gray,       // frame-pattern errors, Gray-coded count
  output logic [7:0]  align_gray,       // completed alignments, Gray-coded count
  output logic        activity          // clk / 32 square wave, not reset
);

  localparam int          TAPS         = 128;
  localparam int          SETTLE       = 16;                  // cycles after a tap move before checking
  localparam int          CHECK_CYCLES = 3 * SCAN_SAMPLES;
  localparam int          FIND_CYCLES  = 48;                  // a frame word must show up within this
  localparam int          FIND_TRIES   = 4;
  localparam logic [5:0]  FRAME_WORD   = 6'b111000;
  localparam int          TIMER_BITS   = $clog2(CHECK_CYCLES + SETTLE + 1) + 1;
  localparam int          LOCK_BITS    = $clog2(LOCK_SAMPLES + 1);

  // LOCAL RESET
  // The domain reset comes from across the die, so it is retimed by two flops of our own
  // before it fans out. Each flop is set by the one before it rather than by rst, so that
  // every reset net has two ends and the placer can spread the chain along the distance.
  // Assertion still passes through without a clock edge, and release comes two cycles after rst.
  // The alignment logic sits by the pins and the write side by the FIFO, so each group has its
  // own kept copy of the second flop.
  logic reset_first, reset, reset_write;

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
  typedef enum logic [3:0] {
    S_LOAD, S_SETTLE, S_CHECK, S_STEP, S_CENTRE, S_SEEK, S_SEEK_SETTLE, S_FIND, S_VERIFY, S_LOCKED
  } state_t;

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic [7:0]            tap;                 // current DELAYF setting
  logic                  tap_bad;
  logic [7:0]            run_start, run_length;
  logic [7:0]            best_start, best_length;
  logic [7:0]            half_length;
  logic [7:0]            target;
  logic [7:0]            target_before;       // target - 1
  logic                  target_zero;
  logic [2:0]            move_phase;          // MOVE pulse: two cycles high, then low
  logic                  longer;
  logic [1:0]            phase;               // cycle within a word, word complete at 2
  logic                  slip;                // frame word found one bit earlier in the history
  logic                  slip_lanes;          // copy of slip for the lane word select
  logic [2:0]            tries;
  logic [LOCK_BITS-1:0]  good_words;
  logic                  locked;
  logic                  pattern_error;

  // Registered compares. Each flag is set one cycle ahead from the counter's own next value,
  // so it equals its compare in every cycle and keeps the wide compares off the state logic.
  logic timer_at_load, timer_at_settle, timer_at_check, timer_at_find;
  logic tap_last, tap_at_target;
  logic run_empty, best_empty, good_last;

  localparam logic [TIMER_BITS-1:0] LOAD_END  = TIMER_BITS'(7);
  localparam logic [TIMER_BITS-1:0] CHECK_END = TIMER_BITS'(CHECK_CYCLES - 1);
  localparam logic [LOCK_BITS-1:0]  GOOD_END  = LOCK_BITS'(LOCK_SAMPLES - 1);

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
      word_good  <= (state == S_VERIFY || state == S_LOCKED) && word_cycle && frame_ok;
      word_bad   <= (state == S_VERIFY || state == S_LOCKED) && word_cycle && !frame_ok;
      found      <= (state == S_FIND) && (word_at_0 || word_at_1);
      found_slip <= word_at_1;
    end
  end

  // Counter controls
  logic timer_clear, timer_count, tap_clear, tap_count;

  always_comb begin
    timer_clear = 1'b0;
    timer_count = 1'b0;
    tap_clear   = 1'b0;
    tap_count   = 1'b0;
    case (state)
      S_LOAD: begin
        timer_count = 1'b1;
        timer_clear = timer_at_load;
        tap_clear   = 1'b1;
      end
      S_SETTLE, S_SEEK_SETTLE: begin
        timer_count = 1'b1;
        timer_clear = timer_at_settle;
      end
      S_CHECK: begin
        timer_count = 1'b1;
        timer_clear = timer_at_check;
      end
      S_STEP:   tap_count = (move_phase == 3'd7) && !tap_last;
      S_CENTRE: begin
        timer_clear = 1'b1;
        tap_clear   = 1'b1;
      end
      S_SEEK: begin
        if (!delay_loadn) begin
          timer_count = 1'b1;
          timer_clear = timer_at_load;
        end else begin
          tap_count = !tap_at_target && (move_phase == 3'd3);
        end
      end
      S_FIND: begin
        timer_count = 1'b1;
        timer_clear = found || timer_at_find;
      end
      S_VERIFY, S_LOCKED: timer_clear = word_bad;
      default: ;
    endcase
  end

  // Timer and tap with their flags
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      timer           <= '0;
      timer_at_load   <= 1'b0;
      timer_at_settle <= 1'b0;
      timer_at_check  <= 1'b0;
      timer_at_find   <= 1'b0;
      tap             <= '0;
      tap_last        <= 1'b0;
      tap_at_target   <= 1'b0;
    end else begin
      if (timer_clear) begin
        timer           <= '0;
        timer_at_load   <= 1'b0;
        timer_at_settle <= 1'b0;
        timer_at_check  <= 1'b0;
        timer_at_find   <= 1'b0;
      end else if (timer_count) begin
        timer           <= timer + 1'b1;
        timer_at_load   <= (timer == LOAD_END - 1'b1);
        timer_at_settle <= (timer == TIMER_BITS'(SETTLE - 1));
        timer_at_check  <= (timer == CHECK_END - 1'b1);
        timer_at_find   <= (timer == TIMER_BITS'(FIND_CYCLES - 1));
      end

      // tap_at_target is only used in S_SEEK, which always starts from tap 0
      if (tap_clear) begin
        tap           <= '0;
        tap_last      <= 1'b0;
        tap_at_target <= target_zero;
      end else if (tap_count) begin
        tap           <= tap + 8'd1;
        tap_last      <= (tap == 8'(TAPS - 2));
        tap_at_target <= (tap == target_before);
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= S_LOAD;
      tap_bad       <= 1'b0;
      run_start     <= '0;
      run_length    <= '0;
      best_start    <= '0;
      best_length   <= '0;
      half_length   <= '0;
      target        <= '0;
      target_before <= '1;
      target_zero   <= 1'b1;
      run_empty     <= 1'b1;
      best_empty    <= 1'b1;
      good_last     <= (LOCK_SAMPLES == 1);
      move_phase    <= '0;
      longer        <= 1'b0;
      phase         <= '0;
      slip          <= 1'b0;
      tries         <= '0;
      good_words    <= '0;
      locked        <= 1'b0;
      pattern_error <= 1'b0;
      delay_loadn   <= 1'b0;
      delay_move    <= 1'b0;
    end else begin
      pattern_error <= 1'b0;
      phase         <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

      case (state)
        // Back to tap 0 with LOADN held low for a few cycles
        S_LOAD: begin
          locked      <= 1'b0;
          delay_loadn <= 1'b0;
          delay_move  <= 1'b0;
          run_length  <= '0;
          run_empty   <= 1'b1;
          best_length <= '0;
          best_empty  <= 1'b1;
          best_start  <= '0;
          if (timer_at_load) begin
            delay_loadn <= 1'b1;
            state       <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          tap_bad <= 1'b0;
          if (timer_at_settle) state <= S_CHECK;
        end

        S_CHECK: begin
          tap_bad <= tap_bad | scan_bad;
          if (timer_at_check) state <= S_STEP;
        end

        // Record the run of good taps over the eight cycles of one MOVE pulse up
        S_STEP: begin
          case (move_phase)
            3'd0: begin
              run_length <= tap_bad ? 8'd0 : run_length + 8'd1;
              run_empty  <= tap_bad;
              if (run_empty) run_start <= tap;
            end
            3'd1: longer <= run_length > best_length;
            3'd2: begin
              if (longer) begin
                best_length <= run_length;
                best_empty  <= run_empty;
                best_start  <= run_start;
              end
            end
            3'd3: half_length <= (best_length - 8'd1) >> 1;
            3'd4: target      <= best_start + half_length;
            3'd5: begin
              target_before <= target - 8'd1;
              target_zero   <= (target == 8'd0);
            end
            default: ;
          endcase
          move_phase <= move_phase + 3'd1;
          delay_move <= !tap_last && (move_phase == 3'd0 || move_phase == 3'd1);
          if (move_phase == 3'd7) state <= tap_last ? S_CENTRE : S_SETTLE;
        end

        S_CENTRE: begin
          delay_loadn <= 1'b0;
          state       <= best_empty ? S_LOAD : S_SEEK;
        end

        // Reload tap 0 and step up to the centre of the widest good run
        S_SEEK: begin
          if (!delay_loadn) begin
            if (timer_at_load) delay_loadn <= 1'b1;
          end else if (tap_at_target) begin
            state <= S_SEEK_SETTLE;
          end else begin
            move_phase <= (move_phase == 3'd3) ? 3'd0 : move_phase + 3'd1;
            delay_move <= (move_phase == 3'd0) || (move_phase == 3'd1);
          end
        end

        S_SEEK_SETTLE: begin
          tries <= '0;
          if (timer_at_settle) state <= S_FIND;
        end

        // Word phase from the first 111000 seen on the frame lane
        S_FIND: begin
          good_words <= '0;
          good_last  <= (LOCK_SAMPLES == 1);
          if (found) begin
            slip  <= found_slip;
            phase <= 2'd1;
            state <= S_VERIFY;
          end else if (timer_at_find) begin
            state <= S_LOAD;
          end
        end

        S_VERIFY: begin
          if (word_bad) begin
            tries <= tries + 3'd1;
            if (tries == 3'(FIND_TRIES - 1)) state <= S_LOAD;
            else                             state <= S_FIND;
          end else if (word_good) begin
            good_words <= good_words + 1'b1;
            good_last  <= (good_words == GOOD_END - 1'b1);
            if (good_last) begin
              locked <= 1'b1;
              state  <= S_LOCKED;
            end
          end
        end

        // Any frame-pattern error drops the lock and rescans. The bad word itself is never
        // written, because the FIFO write checks the frame word directly.
        S_LOCKED: begin
          if (word_bad) begin
            pattern_error <= 1'b1;
            locked        <= 1'b0;
            state         <= S_LOAD;
          end
        end

        default: state <= S_LOAD;
      endcase
    end
  end

  // WORD ASSEMBLY
  logic            strobe_sync, strobe_seen, mark_pending;
  logic [3:0][5:0] lane_word;

  sync_bit u_strobe_sync (.clk(clk), .d(strobe), .q(strobe_sync));

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset)                         slip_lanes <= 1'b0;
    else if (state == S_FIND && found) slip_lanes <= found_slip;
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

  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write)            word_sample <= '0;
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

  always_ff @(posedge clk or posedge reset_write) begin
    if (reset_write) begin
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
  logic [7:0] error_count, align_count;
  logic       locked_seen;
  logic       align_event;                   // lock gained, counted one cycle later

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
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
