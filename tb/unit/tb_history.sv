// History buffers: triggers, readback order and captures across datapath resets.
module tb_history;

  timeunit 1ps;
  timeprecision 1ps;

  import cambric_pkg::*;

  localparam real PERIOD = 8138.0;                 // 122.88 MHz

  logic clk = 1'b0;
  initial forever #(PERIOD / 2.0) clk = ~clk;

  // SOURCES
  // Antenna a delivers I = tick count and Q = a, so every sample names its own position. The
  // timeline stops in a datapath reset, so tick and the samples do too.
  logic        rst = 1'b1;
  logic        tick = 1'b0;
  int          ticks = 0;
  logic [11:0] spike [4] = '{12'd0, 12'd0, 12'd0, 12'd0};
  int          spike_at = -1;
  int          spike_antenna = 0;
  logic [3:0]  antenna_ok = 4'hF;
  adc_sample_t [3:0] sample;
  logic        tag_samples = 1'b0;
  logic [3:0]  loud = 4'hF;

  // A tagged sample names its tick among 65,536 on a loud antenna and among 4,096 on a quiet one.
  // Only the I of a loud antenna can exceed a threshold of 40 or more.
  function automatic adc_sample_t tagged_sample(input int n, input int a, input logic [3:0] mask);
    adc_sample_t word;
    if (mask[a]) begin
      word.i = 12'(n % 1024);
      word.q = 12'((n / 1024) % 64 - 32);
    end else begin
      word.i = 12'(n % 64 - 32);
      word.q = 12'((n / 64) % 64 - 32);
    end
    return word;
  endfunction

  // ticks counts the samples taken, so a tick cut by the reset is delivered again after it
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      tick <= 1'b0;
    end else begin
      tick <= !tick;
      if (tick) ticks <= ticks + 1;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_sample
    always_comb begin
      sample[a].i = 12'(ticks % 1024);
      sample[a].q = 12'(a);
      if (tag_samples) sample[a] = tagged_sample(ticks, a, loud);
      if (ticks == spike_at && a == spike_antenna) sample[a].i = 12'h800;
      if (rst) sample[a] = '0;
    end
  end

  // BUFFERS
  logic        rq_valid = 1'b0, rq_write = 1'b0;
  logic [11:0] rq_addr = '0;
  logic [31:0] rq_wdata = '0;
  logic [3:0][31:0] rdata;
  logic [3:0]  trigger;
  logic [31:0] rq_rdata;

  for (genvar a = 0; a < 4; a++) begin : g_buffer
    history_buffer #(.ANTENNA(2'(a))) u_history (
      .clk, .rst, .tick, .sample (sample[a]), .antenna_ok (antenna_ok[a]),
      .pattern_errors (8'd0), .alignments (8'd1), .slips (8'd0),
      .trigger_out (trigger[a]), .trigger_in (|trigger),
      .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rq_rdata (rdata[a])
    );
  end

  assign rq_rdata = rdata[0] | rdata[1] | rdata[2] | rdata[3];

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 100) $display("ERROR %0t: %s", $realtime, text);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    @(negedge clk);
    rq_valid = 1'b1;
    rq_write = 1'b1;
    rq_addr = address;
    rq_wdata = value;
    @(negedge clk);
    rq_valid = 1'b0;
    rq_write = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    @(negedge clk);
    rq_valid = 1'b1;
    rq_write = 1'b0;
    rq_addr = address;
    @(negedge clk);
    rq_valid = 1'b0;
    repeat (4) @(negedge clk);
    value = rq_rdata;
    @(negedge clk);
  endtask

  logic [31:0] control = 32'h0200_0008;

  task automatic arm(input logic [31:0] fields);
    control = fields & ~32'h3;
    write_reg(12'h00C, control | 32'h1);
  endtask

  task automatic select(input int a);
    write_reg(12'h00C, (control & ~32'h33) | (32'(a) << 4));
  endtask

  task automatic wait_ticks(input int count);
    int target;
    target = ticks + count;
    while (ticks < target) @(negedge clk);
  endtask

  task automatic wait_frozen(input int limit);
    logic [31:0] value;
    int waited;
    waited = 0;
    do begin
      read_reg(12'h00E, value);
      waited++;
    end while (!value[0] && waited < limit);
    if (!value[0]) fail("buffer did not freeze");
  endtask

  // Status of antenna a and its 1,024 samples, which must be consecutive with the newest from
  // tick `low` to `high`. Returns the newest.
  task automatic check_buffer(input int a, input int low, input int high, input int cause, input string what,
                              output int newest);
    logic [31:0] value;
    logic [23:0] words [1024];
    select(a);
    read_reg(12'h00E, value);
    checks++;
    if (value[2:0] !== 3'b111 || value[6:4] !== 3'(cause))
      fail($sformatf("%s: antenna %0d status %08h, expected frozen, triggered, full, cause %0d", what, a, value, cause));
    for (int i = 0; i < 1024; i++) begin
      read_reg(12'hC00 + 12'(i), value);
      words[i] = value[23:0];
    end
    newest = -1;
    for (int n = low; n <= high; n++)
      if (words[1023][23:12] == 12'(n % 1024) || (n == spike_at && a == spike_antenna && words[1023][23:12] == 12'h800))
        newest = n;
    if (newest < 0) begin
      fail($sformatf("%s: antenna %0d newest sample %06h, expected a tick from %0d to %0d", what, a, words[1023], low,
                     high));
      return;
    end
    for (int i = 0; i < 1024; i++) begin
      if (words[i][11:0] !== 12'(a) || (words[i][23:12] !== 12'((newest - 1023 + i) % 1024)
                                        && !(newest - 1023 + i == spike_at && a == spike_antenna))) begin
        fail($sformatf("%s: antenna %0d sample %0d reads %06h, expected I %03h", what, a, i, words[i],
                       (newest - 1023 + i) % 1024));
        break;
      end
    end
    if (spike_at >= 0 && a == spike_antenna && words[1023 - (newest - spike_at)][23:12] !== 12'h800)
      fail($sformatf("%s: spike not at index %0d", what, 1023 - (newest - spike_at)));
  endtask

  task automatic datapath_reset(input int cycles);
    #($urandom_range(0, int'(PERIOD)));
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #($urandom_range(0, int'(PERIOD)));
    @(posedge clk);
    rst = 1'b0;
  endtask

  // ARM OF A FROZEN BUFFER
  typedef struct packed {
    logic [3:0]  loss;                  // 1 antenna loss, 0 threshold
    logic [3:0]  loud;
    logic [3:0]  antenna;               // antenna that is lost
    logic [3:0]  phase;                 // cycles added before the request
    logic [3:0]  loss_cycle;            // cycle of the loss after that of the request, plus 4
    logic [1:0]  unused;
    logic        level_enable;          // THRESH_EN of the arm
    logic        loss_enable;           // LOSS_EN of the arm
    logic [11:0] threshold;
    logic [11:0] anchor;                // tick modulo 1,024 from which the phase is counted
    logic [15:0] post;
  } arm_case_t;

  const string GROUP_NAME [4] = '{"threshold trigger cleared by the arm", "threshold trigger kept by the arm",
                                  "loss trigger cleared by the arm", "loss trigger kept by the arm"};

  function automatic logic exceeds(input adc_sample_t word, input int limit);
    return $signed(word.i) > limit || $signed(word.i) < -limit || $signed(word.q) > limit || $signed(word.q) < -limit;
  endfunction

  // first tick from `first` to `last` at which an antenna exceeds the threshold, -1 if none
  function automatic int first_over(input int first, input int last, input logic [3:0] mask, input int limit);
    for (int n = first; n <= last; n++)
      for (int a = 0; a < 4; a++)
        if (exceeds(tagged_sample(n, a, mask), limit)) return n;
    return -1;
  endfunction

  task automatic check_untriggered(input arm_case_t arm_case, input string what);
    logic [31:0] value;
    int trigger_tick, newest;
    wait_ticks(300);
    for (int b = 0; b < 4; b++) begin
      select(b);
      read_reg(12'h00E, value);
      checks++;
      if (value[1:0] !== 2'b00 || value[6:4] !== 3'd0) begin
        fail($sformatf("%s: antenna %0d status %08h before the host trigger, expected armed and untriggered", what,
                       b, value));
        return;
      end
    end

    // the host trigger is then taken
    antenna_ok = 4'hF;
    @(negedge clk);
    while (tick) @(negedge clk);
    trigger_tick = ticks;
    write_reg(12'h00C, control | 32'h2);
    wait_frozen(100);
    for (int b = 0; b < 4; b++) begin
      select(b);
      read_reg(12'h00E, value);
      checks++;
      if (value[1:0] !== 2'b11 || value[6:4] !== 3'd1) begin
        fail($sformatf("%s: antenna %0d status %08h after the host trigger, expected frozen with cause 1", what, b,
                       value));
        return;
      end
      read_reg(12'hC00 + 12'd1023, value);
      newest = -1;
      for (int n = trigger_tick + int'(arm_case.post) - 1; n <= trigger_tick + int'(arm_case.post) + 2; n++)
        if (value[23:0] == tagged_sample(n, b, arm_case.loud)) newest = n;
      if (newest < 0) begin
        fail($sformatf("%s: antenna %0d newest sample %06h, expected a tick from %0d to %0d", what, b, value[23:0],
                       trigger_tick + int'(arm_case.post) - 1, trigger_tick + int'(arm_case.post) + 2));
        return;
      end
    end
  endtask

  // The words written since the arm are those at the top of the buffer that match the samples of
  // the ticks from arm_tick on. The first of them that exceeds the threshold triggers, and it must be
  // at index 1023 - POST.
  task automatic check_level_trigger(input arm_case_t arm_case, input int arm_tick, input int written_tick,
                                     input string what);
    logic [31:0] value;
    logic [23:0] words [1024];
    int newest, oldest, trigger_tick, index, expected;
    expected = 1023 - int'(arm_case.post);
    wait_frozen(200);
    for (int b = 0; b < 4; b++) begin
      select(b);
      read_reg(12'h00E, value);
      checks++;
      if (value[1:0] !== 2'b11 || value[6:4] !== (arm_case.loud[b] ? 3'd2 : 3'd4)) begin
        fail($sformatf("%s: antenna %0d status %08h, expected frozen with cause %0d", what, b, value,
                       arm_case.loud[b] ? 2 : 4));
        return;
      end

      read_reg(12'hC00 + 12'd1023, value);
      words[1023] = value[23:0];
      newest = -1;
      for (int n = arm_tick; n <= ticks; n++)
        if (words[1023] == tagged_sample(n, b, arm_case.loud)) newest = n;
      if (newest < 0) begin
        fail($sformatf("%s: antenna %0d newest sample %06h is from no tick after the arm", what, b, words[1023]));
        return;
      end

      // written since the arm
      oldest = newest;
      for (int k = 1; k < 1024 && newest - k >= arm_tick; k++) begin
        read_reg(12'hC00 + 12'(1023 - k), value);
        words[1023 - k] = value[23:0];
        if (words[1023 - k] != tagged_sample(newest - k, b, arm_case.loud)) break;
        oldest = newest - k;
      end
      if (oldest > written_tick) begin
        fail($sformatf("%s: antenna %0d holds ticks %0d to %0d, expected every tick from %0d", what, b, oldest,
                       newest, written_tick));
        return;
      end

      // triggering sample
      trigger_tick = first_over(oldest, newest, arm_case.loud, int'(arm_case.threshold));
      if (trigger_tick < 0) begin
        fail($sformatf("%s: antenna %0d no sample written since the arm exceeds %0d", what, b, arm_case.threshold));
        return;
      end
      index = 1023 - (newest - trigger_tick);
      if (index != expected) begin
        read_reg(12'hC00 + 12'(expected), value);
        words[expected] = value[23:0];
        fail($sformatf("%s: antenna %0d triggering sample of tick %0d at index %0d, expected %0d, which reads %06h",
                       what, b, trigger_tick, index, expected, words[expected]));
        return;
      end
    end
  endtask

  task automatic check_loss_trigger(input arm_case_t arm_case, input string what);
    logic [31:0] value;
    wait_frozen(200);
    for (int b = 0; b < 4; b++) begin
      select(b);
      read_reg(12'h00E, value);
      checks++;
      if (value[1:0] !== 2'b11 || value[6:4] !== ((b == int'(arm_case.antenna)) ? 3'd3 : 3'd4)) begin
        fail($sformatf("%s: antenna %0d status %08h, expected frozen with cause %0d", what, b, value,
                       (b == int'(arm_case.antenna)) ? 3 : 4));
        break;
      end
    end
    antenna_ok = 4'hF;
  endtask

  task automatic arm_frozen(input arm_case_t arm_case, input string what);
    logic [31:0] setting;
    int loss_cycle, arm_tick, written_tick;
    loss_cycle = int'(arm_case.loss_cycle) - 4;

    // frozen full by a host trigger
    tag_samples = 1'b1;
    loud = arm_case.loud;
    antenna_ok = 4'hF;
    write_reg(12'h00D, 32'd4095);
    arm(32'h0000_000C);
    wait_ticks(1100);
    write_reg(12'h00C, control | 32'h2);
    wait_frozen(100);
    write_reg(12'h00D, 32'(arm_case.threshold));

    // request at the swept phase
    while (!(tick && ticks % 1024 == int'(arm_case.anchor))) @(negedge clk);
    repeat (arm_case.phase) @(negedge clk);
    setting = (32'(arm_case.post) << 16) | (32'(arm_case.loss_enable) << 3) | (32'(arm_case.level_enable) << 2);
    control = setting;
    for (int k = -1; k <= 3; k++) begin
      @(negedge clk);
      if (k == 0) begin
        rq_valid = 1'b1;
        rq_write = 1'b1;
        rq_addr = 12'h00C;
        rq_wdata = setting | 32'h1;
      end
      if (k == 1) begin
        rq_valid = 1'b0;
        rq_write = 1'b0;
        arm_tick = ticks;
      end
      if (k == 2) written_tick = ticks;
      if (arm_case.loss[0] && k == loss_cycle) antenna_ok[arm_case.antenna] = 1'b0;
    end

    // The arm acts in the cycle after the request. A loss before that cycle meets a frozen buffer
    // and a loss in it is lost, so only a later one triggers.
    if (!arm_case.loss[0] && arm_case.level_enable) check_level_trigger(arm_case, arm_tick, written_tick, what);
    else if (arm_case.loss[0] && arm_case.loss_enable && loss_cycle >= 2) check_loss_trigger(arm_case, what);
    else check_untriggered(arm_case, what);
  endtask

  initial begin
    int post, trigger_tick, seed, newest, frozen_newest, arm_total, group, failed;
    int arm_counts [4], arm_failures [4];
    logic [31:0] value;
    logic [63:0] arm_cases [256];
    arm_case_t arm_case;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("arms=%d", arm_total)) $fatal(1, "arms plusarg missing");
    if (arm_total < 1 || arm_total > 256) $fatal(1, "arms=%0d out of range", arm_total);
    foreach (arm_cases[k]) arm_cases[k] = '1;
    $readmemh("history_arms.hex", arm_cases, 0, arm_total - 1);
    for (int k = 0; k < arm_total; k++)
      if (arm_cases[k] === '1) $fatal(1, "history_arms.hex has no case %0d", k);
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst = 1'b0;

    // host trigger, POST = 100: the trigger write lands between two ticks, so the newest sample is
    // the 100th after the last tick before it
    arm(32'h0064_0008);
    wait_ticks(1100);
    @(negedge clk);
    while (tick) @(negedge clk);
    trigger_tick = ticks;
    write_reg(12'h00C, control | 32'h2);
    wait_frozen(2000);
    for (int a = 0; a < 4; a++) check_buffer(a, trigger_tick + 99, trigger_tick + 102, 1, "host trigger", newest);
    frozen_newest = newest;

    // a frozen capture survives a datapath reset of any length and the timeline running after it
    for (int r = 0; r < 3; r++) begin
      datapath_reset($urandom_range(1, 300));
      wait_ticks(2500);
      for (int a = 0; a < 4; a++) check_buffer(a, frozen_newest, frozen_newest, 1, "frozen across a reset", newest);
    end

    // threshold trigger on each antenna at POST 0, 100, 512 and 1023: the spike at 1023 - POST
    foreach (spike[a]) begin
      post = (a == 0) ? 0 : (a == 1) ? 100 : (a == 2) ? 512 : 1023;
      arm(32'h0000_000C | (32'(post) << 16));
      wait_ticks(1100);
      spike_antenna = a;
      spike_at = ticks + 10;
      wait_frozen(4000);
      for (int b = 0; b < 4; b++) check_buffer(b, spike_at + post, spike_at + post, (b == a) ? 2 : 4, "threshold trigger",
                                               newest);
      spike_at = -1;
    end

    // a trigger before the reset with its post-trigger samples after it
    arm(32'h01F4_0008);
    wait_ticks(1100);
    @(negedge clk);
    while (tick) @(negedge clk);
    trigger_tick = ticks;
    write_reg(12'h00C, control | 32'h2);
    wait_ticks(100);
    begin
      datapath_reset($urandom_range(1, 300));
      wait_frozen(4000);
      // the reset delivers no ticks, so the samples stay consecutive and end 500 after the trigger
      check_buffer(0, trigger_tick + 499, trigger_tick + 502, 1, "trigger across a reset", newest);
    end

    // armed and not triggered: a reset neither triggers nor freezes, antenna loss during it neither
    arm(32'h0200_0008);
    wait_ticks(1100);
    fork
      datapath_reset(200);
      begin
        repeat (20) @(posedge clk);
        antenna_ok = 4'h0;
      end
    join
    antenna_ok = 4'hF;
    wait_ticks(3000);
    select(0);
    read_reg(12'h00E, value);
    checks++;
    if (value[1:0] !== 2'b00 || value[6:4] !== 3'd0)
      fail($sformatf("armed buffer after a reset: status %08h, expected no trigger", value));

    // ARM clears the status
    write_reg(12'h00C, control | 32'h2);
    wait_frozen(2000);
    arm(32'h0200_0008);
    select(0);
    read_reg(12'h00E, value);
    checks++;
    if (value[2:0] !== 3'b000 || value[6:4] !== 3'd0) fail($sformatf("status %08h after ARM", value));

    // arm of a frozen buffer at every phase
    arm_counts = '{0, 0, 0, 0};
    arm_failures = '{0, 0, 0, 0};
    for (int k = 0; k < arm_total; k++) begin
      arm_case = arm_case_t'(arm_cases[k]);
      group = arm_case.loss[0] ? 2 + arm_case.loss_enable : arm_case.level_enable;
      failed = errors;
      arm_frozen(arm_case, arm_case.loss[0]
                 ? $sformatf("arm %0d (%s, antenna %0d lost in cycle %0d, phase %0d, POST %0d)", k, GROUP_NAME[group],
                             arm_case.antenna, int'(arm_case.loss_cycle) - 4, arm_case.phase, arm_case.post)
                 : $sformatf("arm %0d (%s, loud %h, threshold %0d, phase %0d, POST %0d)", k, GROUP_NAME[group],
                             arm_case.loud, arm_case.threshold, arm_case.phase, arm_case.post));
      arm_counts[group]++;
      if (errors > failed) arm_failures[group]++;
    end
    failed = 0;
    for (int g = 0; g < 4; g++) begin
      $display("arm of a frozen buffer, %s: %0d of %0d arms wrong", GROUP_NAME[g], arm_failures[g], arm_counts[g]);
      failed += arm_failures[g];
    end

    $display("tb_history: %0d buffer checks, %0d of %0d arms wrong, %0d errors", checks, failed, arm_total, errors);
    if (errors == 0) $display("PASS tb_history");
    else             $display("FAIL tb_history");
    $finish;
  end

endmodule
