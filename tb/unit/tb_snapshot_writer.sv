// Snapshot writer at full depth: raw stream content, trigger address, end address and stop.
module tb_snapshot_writer;

  timeunit 1ps;
  timeprecision 1ps;

  import cambric_pkg::*;

  localparam int  PAGE = 512;
  localparam int  RING = 1 << 23;                  // words in the SDRAM
  localparam real RAW_WORDS_PER_S = 61.44e6 * 24.0 / 32.0;
  localparam int unsigned WRAP = 1152 * 14563;     // whole symbols in 24 bits

  logic clk = 1'b0;
  logic rst = 1'b1;
  initial forever #4000 clk = ~clk;

  // TIMELINE AND SAMPLES
  // Sample value is the tick count, so every word of the stream can be checked
  timeline_t   tl;
  int unsigned ticks = 0;
  adc_sample_t [3:0] sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      tl <= '0;
    end else begin
      tl.running <= 1'b1;
      tl.tick <= !tl.tick;
      if (tl.tick) begin
        ticks <= ticks + 1;
        tl.sample <= (tl.sample == 11'd1151) ? 11'd0 : tl.sample + 11'd1;
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_sample
    assign sample[a] = (a == 2) ? adc_sample_t'(24'(ticks % WRAP)) : adc_sample_t'(24'h0);
  end

  // WRITER
  logic        enable = 1'b0, host_trigger = 1'b0;
  logic [13:0] post_pages = '0;
  logic        fifo_write;
  logic [31:0] fifo_data;
  logic        active, finished, triggered, level_cause, overflow, trigger_valid;
  logic [22:0] trigger_address;

  snapshot_writer #(.LAYERS(1)) u_writer (
    .clk, .rst, .tl_in (tl), .sample_in (sample), .out_valid_in (1'b0), .out_info_in ('0), .out_word_in ('0),
    .level_trigger_in (1'b0),
    .enable, .host_trigger, .source (2'd2), .antenna (2'd2), .level_enable (1'b0), .post_pages,
    .fifo_write, .fifo_data, .fifo_full (1'b0),
    .active, .finished, .triggered, .level_cause, .overflow, .trigger_address, .trigger_valid
  );

  // STREAM CHECK
  int unsigned words = 0;
  int unsigned next_sample;
  logic [63:0] stream;
  int          stream_bits;
  int          errors = 0;
  int          ticks_at_trigger_word = -1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, text);
  endtask

  always @(posedge clk) begin
    if (fifo_write) begin
      if (words == 0) begin
        next_sample = fifo_data[23:0];
        stream = '0;
        stream_bits = 0;
        if (next_sample % 1152 != 0) fail($sformatf("capture starts at sample %0d of a symbol", next_sample % 1152));
      end
      while (stream_bits < 32) begin
        stream = stream | (64'(next_sample & 32'hFFFFFF) << stream_bits);
        stream_bits += 24;
        next_sample = (next_sample + 1) % WRAP;
      end
      if (fifo_data !== stream[31:0] && errors < 5)
        fail($sformatf("word %0d is %08h, expected %08h", words, fifo_data, stream[31:0]));
      stream = stream >> 32;
      stream_bits -= 32;
      words++;
    end
  end

  // One capture: trigger after `delay` symbols, POST pages, then the stop and the addresses
  task automatic capture(input int delay, input int post, input string what);
    int unsigned n, trigger_word, needed, end_address, held;
    real depth;
    words = 0;
    post_pages = 14'(post);
    @(negedge clk);
    enable = 1'b1;
    wait (words > 0);
    repeat (delay * 2304) @(posedge clk);
    host_trigger = !host_trigger;
    wait (finished);
    repeat (100) @(posedge clk);
    n = words;
    trigger_word = trigger_address;

    // the writer stops on the first page end once 512 x POST words follow the trigger word
    needed = trigger_word + ((post == 0) ? 1 : PAGE * post);
    if (n % PAGE != 0) fail($sformatf("%s: %0d words, not whole pages", what, n));
    if (n < needed || n >= needed + PAGE)
      fail($sformatf("%s: stopped after %0d words, trigger word %0d, POST %0d", what, n, trigger_word, post));
    if (trigger_word % 864 != 0)
      fail($sformatf("%s: trigger word %0d is not a symbol start", what, trigger_word));
    if (!triggered || !trigger_valid) fail($sformatf("%s: trigger not reported", what));
    if (overflow) fail($sformatf("%s: overflow", what));

    // the ring keeps the last 2^23 words, and its end address is n modulo 2^23
    end_address = n % RING;
    held = (n > RING) ? RING : n;
    depth = held / RAW_WORDS_PER_S;
    $display("tb_snapshot_writer: %s: %0d words, trigger word %0d, end address %06h, %0d words held, %.4f s",
             what, n, trigger_word, end_address, held, depth);
    if (post == 16383 && depth < 0.18) fail($sformatf("%s: ring holds %.4f s of raw samples, under 0.18 s", what, depth));
    @(negedge clk);
    enable = 1'b0;
    repeat (50) @(posedge clk);
    if (words != n) fail($sformatf("%s: %0d words written after the stop", what, words - n));
  endtask

  initial begin
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (100) @(posedge clk);

    capture(0, 16383, "trigger at the start, POST 16383");
    capture(3, 16383, "trigger after 3 symbols, POST 16383");
    capture(1, 0, "POST 0");
    capture(2, 5, "POST 5");

    $display("tb_snapshot_writer: %0d errors", errors);
    if (errors == 0) $display("PASS tb_snapshot_writer");
    else             $display("FAIL tb_snapshot_writer");
    $finish;
  end

endmodule
