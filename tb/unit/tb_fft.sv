// FFT unit against the FFT model, word by word and cycle by cycle.
module tb_fft;
  import cambric_pkg::*;

  localparam int LATENCY     = 49;
  localparam int WINDOW      = 2 * FFT_SIZE;   // words, antenna 0 then antenna 1 of each sample
  localparam int MAX_RUNS    = 128;
  localparam int MAX_WORDS   = 1 << 21;
  localparam int MAX_WINDOWS = MAX_WORDS / WINDOW;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // DUT
  logic       rst = 1'b1;
  logic       in_valid = 1'b0, in_antenna = 1'b0, in_first = 1'b0, in_stop = 1'b0;
  logic [7:0] in_symbol = '0;
  cplx16_t    in_data = '0;
  logic [9:0] scale = '0;
  logic       out_valid, out_antenna;
  logic [9:0] out_bin;
  logic [7:0] out_symbol;
  cplx16_t    out_data;

  fft1024 dut (
    .clk, .rst, .in_valid, .in_antenna, .in_first, .in_stop, .in_symbol, .in_data, .scale,
    .out_valid, .out_antenna, .out_bin, .out_symbol, .out_data
  );

  // CASES
  logic [95:0] runs [MAX_RUNS];                 // reset cycles, cut, words, windows, by symbol, scale
  logic [53:0] stim [MAX_WORDS];                // idle cycles, first, antenna, symbol, re, im
  logic [23:0] window_list [MAX_WINDOWS];       // lateness of the next window, words fed
  logic [11:0] window_length [MAX_WINDOWS];     // words fed, fewer in a short window, 0 in a missing one
  logic [11:0] window_late [MAX_WINDOWS];       // cycles from a missing window's word 0 to the next window's
  cplx16_t     expect_word [MAX_WORDS];         // window, antenna, natural bin
  int run_count, word_count, window_count, expected_checked;

  // EXPECTATION QUEUE
  typedef struct {
    longint cycle;
    int     window;
    int     position;                           // output position in the window
  } pending_t;

  pending_t   queue [$];
  logic [7:0] window_symbol [MAX_WINDOWS];
  longint cycle = 0;
  bit started = 1'b0;                          // outputs are unknown before the first reset
  int errors = 0, wrong_words = 0, checked = 0, missing = 0, dropped = 0, released = 0, fed = 0;

  // WORDS DUE AFTER A SHORT OR MISSING WINDOW
  // A short window stops the words that would release the rest of the window before it, and a
  // missing window has none. Those words must still leave, each in the cycle that the rest of a
  // whole window would have given it. They are matched by window and position, and SPAN_LATE
  // would allow them that many cycles more.
  localparam int SPAN_LATE = 0;
  longint     span_start [int];                 // by window and position
  bit         span_open [int];
  int         span_order [$];
  int         span_windows [$];
  int         span_left [int];                  // by window
  int         span_missing [int];
  string      span_note [int];

  // WINDOWS BY SYMBOL
  // In runs with two short windows in a row only the values are checked. Every window of such a
  // run has its own symbol, and no word of a short window may leave.
  bit         by_symbol = 1'b0;
  int         symbol_window [256];
  bit         symbol_seen [int];
  int         symbol_checked = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int b = 0; b < 10; b++) bit_reverse[b] = value[9-b];
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  task automatic open_span(input int owner, input int at, input longint due);
    automatic int key = owner * WINDOW + at;
    if (span_start.exists(key)) $fatal(1, "window %0d position %0d opened twice", owner, at);
    if (span_order.size() != 0 && span_start[span_order[$]] > due)
      $fatal(1, "window %0d position %0d due ahead of an earlier span", owner, at);
    if (!span_left.exists(owner)) begin
      span_windows.push_back(owner);
      span_left[owner]    = 0;
      span_missing[owner] = 0;
    end
    span_left[owner]++;
    span_start[key] = due;
    span_open[key]  = 1'b1;
    span_order.push_back(key);
    released++;
  endtask

  task automatic close_spans(input longint now);
    while (span_order.size() != 0 && span_start[span_order[0]] + SPAN_LATE < now) begin
      automatic int key = span_order.pop_front();
      automatic int owner = key / WINDOW;
      checked++;
      if (span_open[key]) begin
        span_missing[owner]++;
        missing++;
      end
      span_start.delete(key);
      span_open.delete(key);

      // window done
      span_left[owner]--;
      if (span_left[owner] == 0) begin
        if (span_missing[owner] != 0)
          fail($sformatf("window %0d: %0d words missing, %s", owner, span_missing[owner], span_note[owner]));
        span_left.delete(owner);
        span_missing.delete(owner);
        foreach (span_windows[i])
          if (span_windows[i] == owner) begin
            span_windows.delete(i);
            break;
          end
      end
    end
  endtask

  task automatic take_span(output bit taken);
    automatic logic [10:0] at = {bit_reverse(out_bin), out_antenna};
    automatic cplx16_t     want;
    automatic int          owner, key;
    taken = 1'b0;
    foreach (span_windows[i]) begin
      owner = span_windows[i];
      key   = owner * WINDOW + int'(at);
      taken = span_open.exists(key) && span_open[key] && cycle >= span_start[key];
      if (taken) break;
    end
    if (!taken) return;
    want           = expect_word[owner * WINDOW + int'(out_antenna) * FFT_SIZE + int'(out_bin)];
    span_open[key] = 1'b0;
    if (out_symbol != window_symbol[owner] || out_data != want) begin
      wrong_words++;
      fail($sformatf("window %0d antenna %0d bin %0d: symbol %0d (%0d, %0d), want symbol %0d (%0d, %0d)",
                     owner, out_antenna, out_bin, out_symbol, out_data.re, out_data.im,
                     window_symbol[owner], want.re, want.im));
    end
  endtask

  task automatic check_by_symbol();
    automatic int owner = symbol_window[out_symbol];
    automatic int index = owner * WINDOW + int'(out_antenna) * FFT_SIZE + int'(out_bin);
    automatic int previous_errors = errors;
    symbol_checked++;
    if (owner < 0) begin
      fail($sformatf("antenna %0d bin %0d: symbol %0d of no window", out_antenna, out_bin, out_symbol));
    end else if (window_length[owner] != WINDOW) begin
      fail($sformatf("antenna %0d bin %0d: symbol %0d of short window %0d", out_antenna, out_bin, out_symbol, owner));
    end else if (symbol_seen.exists(index)) begin
      fail($sformatf("window %0d antenna %0d bin %0d left twice", owner, out_antenna, out_bin));
    end else begin
      symbol_seen[index] = 1'b1;
      if (out_data != expect_word[index])
        fail($sformatf("window %0d antenna %0d bin %0d: (%0d, %0d), want (%0d, %0d)", owner, out_antenna,
                       out_bin, out_data.re, out_data.im, expect_word[index].re, expect_word[index].im));
    end
    if (errors != previous_errors) wrong_words++;
  endtask

  // STAGE SHARING
  // A flush slot and an input slot may share a stage in one cycle only with the flush reading and
  // the input slot writing, both in the lower half
  for (genvar i = 0; i < 10; i++) begin : g_share
    always @(posedge clk) begin
      if (started && dut.g_stage[i].write_flush && dut.g_stage[i].write_main)
        fail($sformatf("stage %0d: flush and input slot write in one cycle", i));
      if (started && dut.g_stage[i].slot_flush && dut.g_stage[i].write_main
          && (dut.g_stage[i].pos[10 - i] || dut.g_stage[i].write_pos[10 - i]))
        fail($sformatf("stage %0d: flush read and input write outside the lower half", i));
    end
  end

  // OUTPUT CHECK
  task automatic check_output();
    automatic bit taken;
    close_spans(cycle);
    if (by_symbol) begin
      if (out_valid && started) check_by_symbol();
    end else if (queue.size() != 0 && queue[0].cycle == cycle) begin
      automatic pending_t   head = queue.pop_front();
      automatic logic       antenna = head.position[0];
      automatic logic [9:0] bin = bit_reverse(head.position[10:1]);
      automatic cplx16_t    want = expect_word[head.window * WINDOW + int'(antenna) * FFT_SIZE + int'(bin)];
      automatic int         previous_errors = errors;
      checked++;
      if (!out_valid) begin
        missing++;
        fail($sformatf("window %0d antenna %0d bin %0d missing", head.window, antenna, bin));
      end else begin
        if (out_antenna != antenna || out_bin != bin)
          fail($sformatf("window %0d: antenna %0d bin %0d, want antenna %0d bin %0d", head.window,
                         out_antenna, out_bin, antenna, bin));
        if (out_symbol != window_symbol[head.window])
          fail($sformatf("window %0d bin %0d: symbol %0d, want %0d", head.window, bin, out_symbol,
                         window_symbol[head.window]));
        if (out_data != want)
          fail($sformatf("window %0d antenna %0d bin %0d: (%0d, %0d), want (%0d, %0d)", head.window, antenna, bin,
                         out_data.re, out_data.im, want.re, want.im));
      end
      if (errors != previous_errors) wrong_words++;
    end else if (out_valid && started) begin
      take_span(taken);
      if (!taken) fail($sformatf("unexpected word, antenna %0d bin %0d symbol %0d", out_antenna, out_bin, out_symbol));
    end
  endtask

  // DRIVE
  // Every cycle is checked before its inputs are set, so a reset driven in a cycle follows the check
  // of that cycle's outputs. Inputs of idle cycles are random to show that only valid words count.
  task automatic step();
    @(negedge clk);
    check_output();
    rst        = 1'b0;
    in_valid   = 1'b0;
    in_first   = 1'b0;
    in_stop    = 1'b0;
    in_antenna = 1'($urandom);
    in_symbol  = 8'($urandom);
    in_data    = $urandom;
  endtask

  int window = -1, position = 0, run_windows = 0;

  // Words of a window ahead of a short window go to a span, the others are due in one cycle
  task automatic schedule(input int owner, input int at, input bit late);
    if (late) begin
      open_span(owner, at, cycle + LATENCY);
    end else begin
      queue.push_back('{cycle: cycle + LATENCY, window: owner, position: at});
      released++;
    end
  endtask

  task automatic drive(input logic [53:0] word, input int window_base, input int gap);
    automatic int current;
    in_valid = 1'b1;
    {in_first, in_antenna, in_symbol, in_data} = word[41:0];
    fed++;
    if (in_first) begin
      if (window >= 0 && position + 1 != int'(window_length[window_base + window]))
        $fatal(1, "window %0d has %0d words, listed with %0d", window_base + window, position + 1,
               window_length[window_base + window]);
      window++;
      while (window < run_windows && window_length[window_base + window] == 0) window++;
      position = 0;
      window_symbol[window_base + window] = in_symbol;
      if (by_symbol && window < run_windows) begin
        if (symbol_window[in_symbol] >= 0) $fatal(1, "symbol %0d names two windows", in_symbol);
        symbol_window[in_symbol] = window_base + window;
      end
    end else begin
      position++;
    end
    current = window_base + window;
    if (window < 0 || window >= run_windows || position >= int'(window_length[current]))
      $fatal(1, "stimulus word %0d outside a window", fed);
    // The front end marks a stop with the last word of a short window
    in_stop = position + 1 == int'(window_length[current]) && position + 1 != WINDOW;
    if (by_symbol) return;

    // position t releases output position t + 2 of the window before, or bin 0 of its own
    if (position >= WINDOW - 2) begin
      schedule(current, position - (WINDOW - 2), window + 1 < run_windows && window_length[current + 1] != WINDOW);
    end else if (window > 0 && window_length[current - 1] == WINDOW) begin
      schedule(current - 1, position + 2, window_length[current] != WINDOW);
    end

    // SHORT WINDOW
    // The words that the rest of the window would have released, one per cycle from the next
    if (position + 1 == int'(window_length[current]) && position + 1 != WINDOW) begin
      if (window == 0 || window_length[current - 1] != WINDOW || (window > 1 && window_length[current - 2] != WINDOW))
        $fatal(1, "short window %0d without two whole windows ahead of it", current);
      for (int t = position + 1; t < WINDOW - 2; t++) open_span(current - 1, t + 2, cycle + (t - position) + LATENCY);
      span_note[current - 1] = $sformatf("short window %0d of %0d words and a gap of %0d after it", current,
                                         position + 1, gap);
    end
  endtask

  // MISSING WINDOW
  // A window that never starts is marked by in_stop alone in the cycle before its word 0. The
  // window before it must still leave as if the missing window had started in the next cycle.
  function automatic int missing_stop(input int window_base, input int idle);
    automatic int current = window_base + window;
    automatic int late = int'(window_late[current + 1]);
    if (window < 0 || window_length[current] != WINDOW || position + 1 != WINDOW)
      $fatal(1, "missing window %0d without a whole window ahead of it", current + 1);
    if (window + 2 >= run_windows || window_length[current + 2] == 0)
      $fatal(1, "missing window %0d without a window after it", current + 1);
    if (late < 1 || late >= idle)
      $fatal(1, "missing window %0d: next window %0d cycles late with %0d idle cycles", current + 1, late, idle);
    return idle - late;
  endfunction

  task automatic stop_missing(input int window_base);
    automatic int current = window_base + window;
    in_stop = 1'b1;
    if (by_symbol) return;
    for (int t = 0; t < WINDOW - 2; t++) open_span(current, t + 2, cycle + 1 + t + LATENCY);
    span_note[current] = $sformatf("missing window %0d and the next window %0d cycles late", current + 1,
                                   window_late[current + 1]);
  endtask

  initial begin
    automatic int next = 0, window_base = 0;
    if (!$value$plusargs("runs=%d", run_count)) $fatal(1, "runs plusarg missing");
    if (!$value$plusargs("words=%d", word_count)) $fatal(1, "words plusarg missing");
    if (!$value$plusargs("windows=%d", window_count)) $fatal(1, "windows plusarg missing");
    if (!$value$plusargs("checked=%d", expected_checked)) $fatal(1, "checked plusarg missing");
    if (run_count > MAX_RUNS || word_count > MAX_WORDS || window_count > MAX_WINDOWS)
      $fatal(1, "%0d runs, %0d words and %0d windows exceed the bench", run_count, word_count, window_count);
    $readmemh("fft_runs.hex", runs, 0, run_count - 1);
    $readmemh("fft_stim.hex", stim, 0, word_count - 1);
    $readmemh("fft_windows.hex", window_list, 0, window_count - 1);
    for (int w = 0; w < window_count; w++) {window_late[w], window_length[w]} = window_list[w];
    $readmemh("fft_expect.hex", expect_word, 0, window_count * WINDOW - 1);

    for (int r = 0; r < run_count; r++) begin
      automatic int reset_cycles = int'(runs[r][95:88]);
      automatic int cut = int'(runs[r][87:64]);
      automatic int words = int'(runs[r][63:40]);
      automatic int feed = cut != 0 ? cut : words;
      automatic int short_windows = 0, missing_windows = 0, run_errors = errors, run_missing = missing;
      automatic string heading;

      // RESET
      // Words still in flight at a reset in mid-traffic are dropped, and out_valid must stay low in
      // their cycles.
      step();
      while (queue.size() != 0 && queue[$].cycle > cycle) begin
        void'(queue.pop_back());
        dropped++;
      end
      rst     = 1'b1;
      scale   = runs[r][9:0];
      started = 1'b1;
      repeat (reset_cycles - 1) begin
        step();
        rst = 1'b1;
      end
      run_windows = int'(runs[r][39:24]);
      by_symbol   = runs[r][16];
      symbol_window = '{default: -1};
      symbol_seen.delete();
      for (int w = 0; w < run_windows; w++) begin
        short_windows   += window_length[window_base + w] != WINDOW && window_length[window_base + w] != 0;
        missing_windows += window_length[window_base + w] == 0;
      end
      if (cut != 0 && short_windows + missing_windows != 0)
        $fatal(1, "run %0d: reset in a run with short or missing windows", r);
      heading = $sformatf("tb_fft: run %0d, scale %h, %0d windows, %0d words", r, scale, run_windows, words);
      if (cut != 0) heading = {heading, $sformatf(", reset after word %0d", cut)};
      if (short_windows != 0) heading = {heading, $sformatf(", %0d short windows", short_windows)};
      if (missing_windows != 0) heading = {heading, $sformatf(", %0d missing windows", missing_windows)};
      if (by_symbol) heading = {heading, ", checked by symbol"};
      $display("%s", heading);

      // WINDOWS
      window = -1;
      for (int k = 0; k < feed; k++) begin
        automatic logic [53:0] word = stim[next + k];
        automatic int idle = int'(word[53:42]);
        automatic int stop_at = 0;
        if (word[41] && window + 1 < run_windows && window_length[window_base + window + 1] == 0)
          stop_at = missing_stop(window_base, idle);
        for (int i = 1; i <= idle; i++) begin
          step();
          if (i == stop_at) stop_missing(window_base);
        end
        step();
        drive(word, window_base, k + 1 < words ? int'(stim[next + k + 1][53:42]) : 0);
      end
      next += words;
      window_base += run_windows;

      if (cut == 0) begin
        if (window + 1 != run_windows || position + 1 != int'(window_length[window_base - 1]))
          $fatal(1, "run %0d ends in window %0d after %0d words", r, window, position + 1);
        repeat (LATENCY + 8) step();
        if (queue.size() != 0) fail($sformatf("run %0d: %0d words never came out", r, queue.size()));
        if (span_order.size() != 0) fail($sformatf("run %0d: %0d spans still open", r, span_order.size()));
        queue.delete();
      end
      if (errors != run_errors)
        $display("tb_fft: run %0d failed, %0d errors, %0d words missing", r, errors - run_errors,
                 missing - run_missing);
    end
    repeat (LATENCY + 8) step();

    if (queue.size() != 0) fail($sformatf("%0d words never came out", queue.size()));
    if (next != word_count) fail($sformatf("%0d of %0d stimulus words used", next, word_count));
    if (checked != expected_checked) fail($sformatf("%0d words checked, want %0d", checked, expected_checked));
    if (checked + dropped != released)
      fail($sformatf("%0d checked and %0d dropped of %0d", checked, dropped, released));
    if (window_base != window_count) fail($sformatf("%0d of %0d windows used", window_base, window_count));
    $display("tb_fft: %0d runs, %0d windows, %0d words in, %0d checked, %0d missing, %0d dropped at resets, %0d checked by symbol, %0d wrong, %0d errors",
             run_count, window_base, fed, checked, missing, dropped, symbol_checked, wrong_words, errors);
    if (errors == 0) begin
      $display("PASS tb_fft");
      $finish;
    end else begin
      $display("FAIL tb_fft");
      $fatal(1, "tb_fft: %0d errors", errors);
    end
  end

endmodule
