// Miter of the one-hot and the enumerated alignment state machines of the ADC capture unit.
module adc_capture_equiv
  import cambric_pkg::*;
(
  input logic       rst,
  input logic [3:0] lane,
  input logic       frame_lane,
  input logic       strobe,
  input logic [4:0] rd_addr
);

  // CLOCK
  // One solver step is half a bit clock period, so the DDR model takes a free pad bit on both
  // edges. The unit has no other clock, since the reader clock only drives the asynchronous read
  // address. The proof script turns the registers on formal_step into registers of the solver step.
  (* gclk *) logic formal_step;
  logic clk        = 1'b0;
  logic first_step = 1'b1;

  always_ff @(posedge formal_step) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

  // UNITS
  // Default parameters, as at the top level
  logic [25:0] rd_data, rd_data_ref;
  logic [4:0]  wr_gray, wr_gray_ref;
  logic        running, running_ref;
  logic [7:0]  error_gray, error_gray_ref;
  logic [7:0]  align_gray, align_gray_ref;
  logic        activity, activity_ref;

  adc_capture u_capture (
    .clk        (clk),
    .rst        (rst),
    .lane       (lane),
    .frame_lane (frame_lane),
    .strobe     (strobe),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_gray    (wr_gray),
    .running    (running),
    .error_gray (error_gray),
    .align_gray (align_gray),
    .activity   (activity)
  );

  adc_capture_ref u_reference (
    .clk        (clk),
    .rst        (rst),
    .lane       (lane),
    .frame_lane (frame_lane),
    .strobe     (strobe),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data_ref),
    .wr_gray    (wr_gray_ref),
    .running    (running_ref),
    .error_gray (error_gray_ref),
    .align_gray (align_gray_ref),
    .activity   (activity_ref)
  );

  // START
  // Registers with neither reset nor initial value power up alike in both units, because the two
  // stand for one device. The FIFO is among them and is read before it is first written.
  always_comb begin
    if (first_step) begin
      assume (rst);                           // the state encodings correspond from reset only
      assume (u_capture.history == u_reference.history);
      assume (u_capture.scan_bad == u_reference.scan_bad);
      assume (u_capture.word_at_0 == u_reference.word_at_0);
      assume (u_capture.word_at_1 == u_reference.word_at_1);
      assume (u_capture.lane_word_0 == u_reference.lane_word_0);
      assume (u_capture.lane_word_1 == u_reference.lane_word_1);
      assume (u_capture.lane_sample == u_reference.lane_sample);
      for (int address = 0; address < CAPTURE_DEPTH; address++)
        assume (u_capture.fifo[address] == u_reference.fifo[address]);
    end
  end

  // PORTS
  // The DELAYF controls count as ports, since the pad bits depend on them.
  always_comb begin
    assert (rd_data == rd_data_ref);
    assert (wr_gray == wr_gray_ref);
    assert (running == running_ref);
    assert (error_gray == error_gray_ref);
    assert (align_gray == align_gray_ref);
    assert (activity == activity_ref);
    assert (u_capture.delay_loadn == u_reference.delay_loadn);
    assert (u_capture.delay_move == u_reference.delay_move);
  end

  // COMMON REGISTERS
  // These and the state mapping below strengthen the induction, which does not go through on the
  // ports alone.
`define SAME(name) assert (u_capture.name == u_reference.name);

  always_comb begin
    `SAME(reset_first)
    `SAME(reset)
    `SAME(reset_write)
    // The unit's further reset copies are set and cleared like the first
    assert (u_capture.reset_scan == u_reference.reset);
    assert (u_capture.reset_count == u_reference.reset);
    assert (u_capture.reset_data == u_reference.reset_write);
    `SAME(activity_count)
    `SAME(u_strobe_sync.stages)
    `SAME(history)
    `SAME(scan_bad)
    `SAME(word_at_0)
    `SAME(word_at_1)
    `SAME(lane_word_0)
    `SAME(lane_word_1)

    `SAME(tap)
    `SAME(tap_last)
    `SAME(tap_bad)
    `SAME(run_start)
    `SAME(run_length)
    `SAME(run_empty)
    `SAME(best_start)
    `SAME(best_length)
    `SAME(best_empty)
    `SAME(half_length)
    `SAME(target)
    `SAME(target_before)
    `SAME(target_zero)
    `SAME(phase)
    `SAME(slip)
    `SAME(slip_lanes)
    `SAME(tries)
    `SAME(good_words)
    `SAME(locked)
    `SAME(pattern_error)
    `SAME(word_good)
    `SAME(word_bad)
    `SAME(found)
    `SAME(found_slip)

    `SAME(word_locked)
    `SAME(strobe_rise)
    `SAME(take_sample)
    `SAME(take_mark)
    `SAME(lane_sample)
    `SAME(word_valid)
    `SAME(history_valid)
    `SAME(word_sample)
    `SAME(strobe_seen)
    `SAME(mark_pending)
    `SAME(word_frame_mark)
    `SAME(word_symbol_mark)
    `SAME(word_count)
    `SAME(symbol_last)
    `SAME(repeat_request)
    `SAME(last_sample)
    `SAME(repeat_sample)
    `SAME(write_pointer)
    `SAME(ram_write)
    `SAME(ram_address)
    `SAME(ram_data)
    `SAME(repeat_write)
    `SAME(error_count)
    `SAME(align_count)
    `SAME(locked_seen)
    `SAME(align_event)

    // The recovery check of the one-hot machine sees a legal state in every reachable cycle
    assert (!u_capture.illegal);
    assert (u_capture.group_multi == '0);
    assert (u_capture.group_any != '0);
    assert ((u_capture.group_any & (u_capture.group_any - 6'd1)) == '0);
    assert (!u_capture.group_pair);

    for (int address = 0; address < CAPTURE_DEPTH; address++)
      `SAME(fifo[address])
  end

`undef SAME

  for (genvar l = 0; l < 5; l++) begin : g_lane
    always_comb begin
      assert (u_capture.g_lane[l].u_iddr.rise_bit == u_reference.g_lane[l].u_iddr.rise_bit);
      assert (u_capture.g_lane[l].u_iddr.fall_bit == u_reference.g_lane[l].u_iddr.fall_bit);
      assert (u_capture.g_lane[l].u_iddr.rise_word == u_reference.g_lane[l].u_iddr.rise_word);
      assert (u_capture.g_lane[l].u_iddr.fall_word == u_reference.g_lane[l].u_iddr.fall_word);
    end
  end

  // STATE MAPPING
  // Same encoding as the state of the reference
  typedef enum logic [3:0] {
    S_LOAD, S_SETTLE, S_CHECK, S_STEP, S_CENTRE, S_SEEK, S_SEEK_SETTLE, S_FIND, S_VERIFY, S_LOCKED
  } state_t;

  state_t     state;
  logic [2:0] move_phase;
  logic [9:0] timer;
  logic       seek_load, seek_move;

  assign state      = state_t'(u_reference.state);
  assign move_phase = u_reference.move_phase;
  assign timer      = 10'(u_reference.timer);
  assign seek_load  = (state == S_SEEK) && !u_reference.delay_loadn;
  assign seek_move  = (state == S_SEEK) && u_reference.delay_loadn;

  always_comb begin
    assert (state <= S_LOCKED);
    assert (u_capture.in_load == (state == S_LOAD));
    assert (u_capture.in_settle == (state == S_SETTLE));
    assert (u_capture.in_check == (state == S_CHECK));
    for (int step = 0; step < 8; step++)
      assert (u_capture.in_step[step] == (state == S_STEP && move_phase == 3'(step)));
    assert (u_capture.in_centre == (state == S_CENTRE));
    assert (u_capture.in_seek_load == seek_load);
    assert (u_capture.in_seek_step[0]
            == (seek_move && move_phase == 3'd0 && !u_reference.tap_at_target));
    for (int step = 1; step < 4; step++)
      assert (u_capture.in_seek_step[step] == (seek_move && move_phase == 3'(step)));
    assert (u_capture.in_seek_end
            == (seek_move && move_phase == 3'd0 && u_reference.tap_at_target));
    assert (u_capture.in_seek_settle == (state == S_SEEK_SETTLE));
    assert (u_capture.in_find == (state == S_FIND));
    assert (u_capture.in_verify == (state == S_VERIFY));
    assert (u_capture.locked == (state == S_LOCKED));

    // Move phase of the reference
    if (state == S_SEEK)
      assert (move_phase < 3'd4 && (u_reference.delay_loadn || move_phase == 3'd0));
    if (seek_move && move_phase != 3'd0)
      assert (!u_reference.tap_at_target);
    if (state != S_STEP && state != S_SEEK)
      assert (move_phase == 3'd0);

    // Timer flags of the reference
    assert (u_reference.timer_at_load == (timer == 10'(u_reference.LOAD_END)));
    assert (u_reference.timer_at_settle == (timer == 10'(u_reference.SETTLE)));
    assert (u_reference.timer_at_check == (timer == 10'(u_reference.CHECK_END)));
    assert (u_reference.timer_at_find == (timer == 10'(u_reference.FIND_CYCLES)));

    // Reference timer against the three timers
    if (state == S_LOAD || seek_load)
      assert (timer <= 10'(u_reference.LOAD_END)
              && u_capture.load_timer == 4'(u_capture.LOAD_START + timer));
    else if (state == S_SETTLE || state == S_SEEK_SETTLE)
      assert (timer <= 10'(u_reference.SETTLE)
              && u_capture.settle_timer == 5'(u_capture.SETTLE_START + timer));
    else if (state == S_CHECK)
      assert (timer <= 10'(u_reference.CHECK_END)
              && u_capture.check_timer == 10'(u_capture.CHECK_START + timer));
    else if (state == S_FIND)
      assert (timer <= 10'(u_reference.FIND_CYCLES)
              && u_capture.check_timer == 10'(u_capture.FIND_START + timer));
    else
      assert (timer == 10'd0);

    // Seek target
    if (!u_capture.in_step[5])
      assert (u_capture.target_before == u_capture.target - 8'd1
              && u_capture.target_zero == (u_capture.target == 8'd0));
    if (state == S_SEEK)
      assert (u_reference.tap_at_target == (u_capture.tap == u_capture.target));
    if (seek_load)
      assert (u_capture.tap == 8'd0);

    // Registered tap compares
    if (u_capture.in_check || u_capture.in_step != '0)
      assert (u_capture.tap_before_last == (u_capture.tap == 8'(u_capture.TAPS - 2)));
    for (int step = 1; step < 4; step++)
      if (u_capture.in_seek_step[step])
        for (int pair = 0; pair < 4; pair++)
          assert (u_capture.tap_target_pair[pair]
                  == (u_capture.tap[2 * pair +: 2] == u_capture.target_before[2 * pair +: 2]));
    if (u_capture.in_seek_step[2] || u_capture.in_seek_step[3])
      assert (u_capture.tap_before_target == (u_capture.tap == u_capture.target_before));

    // Registered try and lock word compares
    if (u_capture.word_good || u_capture.word_bad)
      assert (u_capture.phase == 2'd0);
    if (u_capture.in_verify)
      assert (u_capture.tries_last == (u_capture.tries == 3'(u_capture.FIND_TRIES - 1)));
    if (u_capture.in_verify && u_capture.word_good)
      assert (u_capture.good_last == (u_capture.good_words == u_capture.GOOD_END));

    // Registers kept differently
    assert (u_reference.good_last == (u_reference.good_words == u_reference.GOOD_END));
    if (u_capture.in_step[2])
      assert (u_capture.longer == u_reference.longer);
  end

endmodule
