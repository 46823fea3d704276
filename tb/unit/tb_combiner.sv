// Combiner alone against the combiner model, pair by pair and cycle by cycle.
module tb_combiner;
  import cambric_pkg::*;

  parameter int LAYERS = 1;

  localparam int LATENCY   = combiner_pkg::latency(LAYERS);
  localparam int MAX_RECS  = 4096;
  localparam int INFO_BITS = $bits(pass_info_t);
  localparam int VEC_BITS  = $bits(antvec_t);
  localparam int MOD_BITS  = 2 * LAYERS * 3;
  localparam int H_BITS    = 2 * LAYERS * VEC_BITS;
  localparam int F_BITS    = 2 * FACTOR_BITS;
  localparam int Y_BITS    = 2 * VEC_BITS;
  localparam int DATA_BITS = INFO_BITS + Y_BITS + F_BITS + H_BITS + MOD_BITS;
  localparam int STIM_BITS = 32 + DATA_BITS;
  localparam int WORD_BITS = 2 * LAYERS * $bits(out_word_t);
  localparam int EXP_BITS  = WORD_BITS + Y_BITS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // DUT
  logic                                   in_valid;
  pass_info_t                             in_info;
  antvec_t      [1:0]                     in_y;
  factor_word_t [1:0]                     in_f;
  antvec_t      [1:0][LAYERS-1:0]         in_h;
  logic         [1:0][LAYERS-1:0][2:0]    in_mod;
  logic                                   out_valid;
  pass_info_t                             out_info;
  out_word_t    [1:0][LAYERS-1:0]         out_word;
  antvec_t      [1:0]                     out_e;

  combiner #(.LAYERS(LAYERS)) dut (
    .clk, .rst, .in_valid, .in_info, .in_y, .in_f, .in_h, .in_mod,
    .out_valid, .out_info, .out_word, .out_e
  );

  // CASES
  logic [STIM_BITS-1:0] stim [MAX_RECS];
  logic [EXP_BITS-1:0]  expect_word [MAX_RECS];
  int records;

  // EXPECTATION QUEUE
  typedef struct {
    int     index;
    longint due;
  } pending_t;

  pending_t queue [$];
  longint cycle = 0;
  longint last_strobe = -1;
  int errors = 0, checked = 0, dropped = 0, resets = 0, held_checks = 0, invalid_records = 0;
  int spacing [int];
  logic have_last = 1'b0;
  pass_info_t                     last_info;
  out_word_t [1:0][LAYERS-1:0]    last_word;
  antvec_t   [1:0]                last_e;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // FIELD COMPARISON
  task automatic compare(input int index);
    automatic logic [EXP_BITS-1:0] want = expect_word[index];
    automatic logic [DATA_BITS-1:0] s = stim[index][DATA_BITS-1:0];
    automatic pass_info_t want_info = s[DATA_BITS-1 -: INFO_BITS];
    automatic out_word_t [1:0][LAYERS-1:0] want_word = want[EXP_BITS-1 -: WORD_BITS];
    automatic antvec_t [1:0] want_e = want[Y_BITS-1:0];
    if (out_info != want_info)
      fail($sformatf("record %0d out_info %h, want %h", index, out_info, want_info));
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (out_word[b][l].i != want_word[b][l].i)
          fail($sformatf("record %0d bin %0d layer %0d I %0d, want %0d", index, b, l,
                         out_word[b][l].i, want_word[b][l].i));
        if (out_word[b][l].q != want_word[b][l].q)
          fail($sformatf("record %0d bin %0d layer %0d Q %0d, want %0d", index, b, l,
                         out_word[b][l].q, want_word[b][l].q));
        if (out_word[b][l].sinr != want_word[b][l].sinr)
          fail($sformatf("record %0d bin %0d layer %0d SINR code %0d, want %0d", index, b, l,
                         out_word[b][l].sinr, want_word[b][l].sinr));
      end
      for (int a = 0; a < 4; a++) begin
        if (out_e[b][a].re != want_e[b][a].re)
          fail($sformatf("record %0d bin %0d residual antenna %0d re %0d, want %0d", index, b, a,
                         out_e[b][a].re, want_e[b][a].re));
        if (out_e[b][a].im != want_e[b][a].im)
          fail($sformatf("record %0d bin %0d residual antenna %0d im %0d, want %0d", index, b, a,
                         out_e[b][a].im, want_e[b][a].im));
      end
    end
    if (!want_info.out_valid) invalid_records++;
    checked++;
  endtask

  // OUTPUT CHECK
  // out_valid must come exactly LATENCY cycles after each live strobe and never otherwise,
  // and every output must hold its value between strobes, across a reset too.
  always @(negedge clk) begin
    automatic logic due = queue.size() != 0 && queue[0].due == cycle;
    if (rst && out_valid) fail("out_valid during reset");
    if (out_valid && !due) begin
      fail($sformatf("out_valid with no pair due, %0d in flight", queue.size()));
    end else if (!out_valid && due) begin
      fail($sformatf("record %0d missing at +%0d", queue[0].index, LATENCY));
      void'(queue.pop_front());
    end else if (out_valid) begin
      compare(queue.pop_front().index);
    end
    if (out_valid) begin
      have_last = 1'b1;
      last_info = out_info;
      last_word = out_word;
      last_e    = out_e;
    end else if (have_last) begin
      held_checks++;
      if (out_info != last_info)
        fail($sformatf("out_info changed without out_valid, %h to %h", last_info, out_info));
      for (int b = 0; b < 2; b++) begin
        for (int l = 0; l < LAYERS; l++)
          if (out_word[b][l] != last_word[b][l])
            fail($sformatf("bin %0d layer %0d word changed without out_valid, %h to %h", b, l,
                           last_word[b][l], out_word[b][l]));
        if (out_e[b] != last_e[b])
          fail($sformatf("bin %0d residual changed without out_valid, %h to %h", b, last_e[b], out_e[b]));
      end
      // each change is reported once
      last_info = out_info;
      last_word = out_word;
      last_e    = out_e;
    end
  end

  // DRIVE
  // Between strobes every input carries random values, so nothing is taken outside in_valid.
  task automatic scramble();
    automatic logic [DATA_BITS-1:0] noise;
    for (int k = 0; k < DATA_BITS; k += 32) noise[k +: 32] = $urandom;
    {in_info, in_y, in_f, in_h, in_mod} = noise;
  endtask

  task automatic drive(input int index);
    automatic logic [DATA_BITS-1:0] s = stim[index][DATA_BITS-1:0];
    in_valid = 1'b1;
    {in_info, in_y, in_f, in_h, in_mod} = s;
    if (last_strobe >= 0) begin
      automatic int gap = int'(cycle - last_strobe);
      spacing[gap > 160 ? 161 : gap]++;
      if (gap < 5) fail($sformatf("record %0d only %0d cycles after the last strobe", index, gap));
    end
    last_strobe = cycle;
    queue.push_back('{index: index, due: cycle + LATENCY});
    @(negedge clk);
    in_valid = 1'b0;
    scramble();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      scramble();
    end
  endtask

  // Reset in the middle of the cycle `after` cycles after the last strobe, just after that
  // cycle's outputs are checked, held for `length` cycles. Asserted right after a clock edge
  // instead, it would let the output registers load on that edge while out_valid is cleared.
  task automatic reset_pulse(input int after, input int length);
    idle(after - 1);
    #1;
    $display("reset in mid-stream at cycle %0d, %0d pairs in flight", cycle, queue.size());
    rst = 1'b1;
    resets++;
    dropped += queue.size();
    queue.delete();
    last_strobe = -1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    automatic int reset_after = 0, reset_length = 0;
    if (!$value$plusargs("records=%d", records)) $fatal(1, "records plusarg missing");
    $readmemh($sformatf("combiner_%0dl_stim.hex", LAYERS), stim, 0, records - 1);
    $readmemh($sformatf("combiner_%0dl_expect.hex", LAYERS), expect_word, 0, records - 1);
    if (LATENCY < 1 || LATENCY >= 160) fail($sformatf("LATENCY %0d outside 1 to 159", LATENCY));

    in_valid = 1'b0;
    scramble();
    idle(3);
    rst = 1'b0;

    for (int r = 0; r < records; r++) begin
      automatic logic [31:0] control = stim[r][STIM_BITS-1 -: 32];
      automatic int gap = int'(control[31:16]);
      // a gap counts from the previous strobe, or from the end of a reset (1 is the first cycle after it)
      idle(gap - 1);
      drive(r);
      reset_after  = int'(control[15:8]);
      if (reset_after >= 251) reset_after = LATENCY + reset_after - 252;
      reset_length = int'(control[7:0]);
      if (reset_after != 0) reset_pulse(reset_after, reset_length);
    end
    idle(LATENCY + 20);

    if (queue.size() != 0) fail($sformatf("%0d pairs still in flight at the end", queue.size()));
    if (checked + dropped != records) fail($sformatf("%0d checked and %0d dropped of %0d", checked, dropped, records));
    foreach (spacing[gap]) $display("strobe spacing %0s%0d: %0d", gap > 160 ? "over " : "", gap > 160 ? 160 : gap, spacing[gap]);
    $display("tb_combiner_%0dl: LATENCY %0d, %0d records, %0d checked (%0d with out_valid clear), %0d dropped by %0d resets, %0d hold checks, %0d errors",
             LAYERS, LATENCY, records, checked, invalid_records, dropped, resets, held_checks, errors);
    if (errors == 0) $display("PASS tb_combiner_%0dl", LAYERS);
    else             $display("FAIL tb_combiner_%0dl", LAYERS);
    $finish;
  end

endmodule
