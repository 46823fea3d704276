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
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, text);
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

  initial begin
    int post, trigger_tick, seed, newest, frozen_newest;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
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

    $display("tb_history: %0d buffer checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS tb_history");
    else             $display("FAIL tb_history");
    $finish;
  end

endmodule
