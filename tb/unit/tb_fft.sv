// FFT unit against the FFT model, word by word and cycle by cycle.
module tb_fft;
  import cambric_pkg::*;

  localparam int LATENCY     = 49;
  localparam int WINDOW      = 2 * FFT_SIZE;   // words, antenna 0 then antenna 1 of each sample
  localparam int MAX_RUNS    = 64;
  localparam int MAX_WORDS   = 1 << 20;
  localparam int MAX_WINDOWS = MAX_WORDS / WINDOW;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // DUT
  logic       rst = 1'b1;
  logic       in_valid = 1'b0, in_antenna = 1'b0, in_first = 1'b0;
  logic [7:0] in_symbol = '0;
  cplx16_t    in_data = '0;
  logic [9:0] scale = '0;
  logic       out_valid, out_antenna;
  logic [9:0] out_bin;
  logic [7:0] out_symbol;
  cplx16_t    out_data;

  fft1024 dut (
    .clk, .rst, .in_valid, .in_antenna, .in_first, .in_symbol, .in_data, .scale,
    .out_valid, .out_antenna, .out_bin, .out_symbol, .out_data
  );

  // CASES
  logic [71:0] runs [MAX_RUNS];                 // reset cycles, cut, words, scale
  logic [53:0] stim [MAX_WORDS];                // idle cycles, first, antenna, symbol, re, im
  cplx16_t     expect_word [MAX_WORDS];         // window, antenna, natural bin
  int run_count, word_count, expected_checked;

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
  int errors = 0, wrong_words = 0, checked = 0, dropped = 0, released = 0, fed = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int b = 0; b < 10; b++) bit_reverse[b] = value[9-b];
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // OUTPUT CHECK
  task automatic check_output();
    if (queue.size() != 0 && queue[0].cycle == cycle) begin
      automatic pending_t   head = queue.pop_front();
      automatic logic       antenna = head.position[0];
      automatic logic [9:0] bin = bit_reverse(head.position[10:1]);
      automatic cplx16_t    want = expect_word[head.window * WINDOW + int'(antenna) * FFT_SIZE + int'(bin)];
      automatic int         previous_errors = errors;
      checked++;
      if (!out_valid) begin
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
      fail($sformatf("unexpected word, antenna %0d bin %0d symbol %0d", out_antenna, out_bin, out_symbol));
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
    in_antenna = 1'($urandom);
    in_symbol  = 8'($urandom);
    in_data    = $urandom;
  endtask

  int window = -1, position = 0;

  task automatic drive(input logic [53:0] word, input int window_base);
    in_valid = 1'b1;
    {in_first, in_antenna, in_symbol, in_data} = word[41:0];
    fed++;
    if (in_first) begin
      window++;
      position = 0;
      window_symbol[window_base + window] = in_symbol;
    end else begin
      position++;
    end
    if (window < 0 || position >= WINDOW) $fatal(1, "stimulus word %0d outside a window", fed);

    // position t releases output position t + 2 of the window before, or bin 0 of its own
    if (position >= WINDOW - 2) begin
      queue.push_back('{cycle: cycle + LATENCY, window: window_base + window, position: position - (WINDOW - 2)});
      released++;
    end else if (window > 0) begin
      queue.push_back('{cycle: cycle + LATENCY, window: window_base + window - 1, position: position + 2});
      released++;
    end
  endtask

  initial begin
    automatic int next = 0, window_base = 0;
    if (!$value$plusargs("runs=%d", run_count)) $fatal(1, "runs plusarg missing");
    if (!$value$plusargs("words=%d", word_count)) $fatal(1, "words plusarg missing");
    if (!$value$plusargs("checked=%d", expected_checked)) $fatal(1, "checked plusarg missing");
    $readmemh("fft_runs.hex", runs, 0, run_count - 1);
    $readmemh("fft_stim.hex", stim, 0, word_count - 1);
    $readmemh("fft_expect.hex", expect_word, 0, word_count - 1);

    for (int r = 0; r < run_count; r++) begin
      automatic int reset_cycles = int'(runs[r][71:64]);
      automatic int cut = int'(runs[r][63:40]);
      automatic int words = int'(runs[r][39:16]);
      automatic int feed = cut != 0 ? cut : words;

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
      $display("tb_fft: run %0d, scale %h, %0d words%s", r, scale, words,
               cut != 0 ? $sformatf(", reset after word %0d", cut) : "");

      // WINDOWS
      window = -1;
      for (int k = 0; k < feed; k++) begin
        automatic logic [53:0] word = stim[next + k];
        repeat (int'(word[53:42])) step();
        step();
        drive(word, window_base);
      end
      next += words;
      window_base += words / WINDOW;

      if (cut == 0) begin
        repeat (LATENCY + 8) step();
        if (queue.size() != 0) fail($sformatf("run %0d: %0d words never came out", r, queue.size()));
        queue.delete();
      end
    end
    repeat (LATENCY + 8) step();

    if (queue.size() != 0) fail($sformatf("%0d words never came out", queue.size()));
    if (next != word_count) fail($sformatf("%0d of %0d stimulus words used", next, word_count));
    if (checked != expected_checked) fail($sformatf("%0d words checked, want %0d", checked, expected_checked));
    if (checked + dropped != released)
      fail($sformatf("%0d checked and %0d dropped of %0d", checked, dropped, released));
    $display("tb_fft: %0d runs, %0d windows, %0d words in, %0d checked, %0d dropped at resets, %0d wrong, %0d errors",
             run_count, window_base, fed, checked, dropped, wrong_words, errors);
    if (errors == 0) begin
      $display("PASS tb_fft");
      $finish;
    end else begin
      $display("FAIL tb_fft");
      $fatal(1, "tb_fft: %0d errors", errors);
    end
  end

endmodule
