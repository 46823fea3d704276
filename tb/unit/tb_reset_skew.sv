// Host writes caught by a domain reset whose clear reaches each flip-flop of a gate netlist at its own time.
module tb_reset_skew;

  timeunit 1ps;
  timeprecision 1ps;

  // The case file names the netlist (SKEW_TOP), its domain period, the kept state and the
  // addresses that the host writes. SKEW_QSPI marks a netlist written through the QSPI pins.
  `include "skew_case.svh"

  // CLOCKS
  // Both periods are whole picoseconds, so the clocks repeat their phase every LCM_PERIOD.
  localparam int CTRL_PERIOD = 20000;
  localparam int LCM_PERIOD  = lcm(CTRL_PERIOD, DOMAIN_PERIOD);

  function automatic int lcm(input int a, input int b);
    int x = a, y = b, t;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return a / x * b;
  endfunction

  logic ctrl_clk = 1'b0;
  logic clk = 1'b0;

  initial forever #(CTRL_PERIOD / 2) ctrl_clk = ~ctrl_clk;

  initial begin
    #(1234);
    forever #(DOMAIN_PERIOD / 2) clk = ~clk;
  end

  // TWO COPIES OF THE NETLIST
  // The clean copy takes every write without a reset and gives the value that the host wrote.
  // The gate copy repeats the same write on the same clock phases, a whole number of LCM_PERIOD
  // later, with its reset asserted around the write.
  logic [1:0]       osc_locked = '0;
  logic [1:0]       cause = '1;
  logic [1:0]       ready, request, domain_reset;

`ifdef SKEW_QSPI
  logic [1:0]       qspi_sck = '0;
  logic [1:0]       qspi_cs_n = '1;
  logic [1:0][3:0]  qspi_io = '0;

  `SKEW_TOP clean (
    .ctrl_clk, .clk, .osc_locked(osc_locked[0]), .cause(cause[0]),
    .qspi_sck(qspi_sck[0]), .qspi_cs_n(qspi_cs_n[0]), .qspi_io(qspi_io[0]),
    .ready(ready[0]), .request(request[0]), .domain_reset(domain_reset[0])
  );

  `SKEW_TOP gate (
    .ctrl_clk, .clk, .osc_locked(osc_locked[1]), .cause(cause[1]),
    .qspi_sck(qspi_sck[1]), .qspi_cs_n(qspi_cs_n[1]), .qspi_io(qspi_io[1]),
    .ready(ready[1]), .request(request[1]), .domain_reset(domain_reset[1])
  );
`else
  logic [1:0]       start = '0;
  logic [1:0]       write = '0;
  logic [1:0][11:0] addr = '0;
  logic [1:0][31:0] wdata = '0;
  logic [1:0]       done, error;

  `SKEW_TOP clean (
    .ctrl_clk, .clk, .osc_locked(osc_locked[0]), .cause(cause[0]),
    .start(start[0]), .write(write[0]), .addr(addr[0]), .wdata(wdata[0]),
    .ready(ready[0]), .done(done[0]), .error(error[0]), .request(request[0]), .domain_reset(domain_reset[0])
  );

  `SKEW_TOP gate (
    .ctrl_clk, .clk, .osc_locked(osc_locked[1]), .cause(cause[1]),
    .start(start[1]), .write(write[1]), .addr(addr[1]), .wdata(wdata[1]),
    .ready(ready[1]), .done(done[1]), .error(error[1]), .request(request[1]), .domain_reset(domain_reset[1])
  );
`endif

  // CHECKS
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12) $display("ERROR %0t: %s", $realtime, text);
  endtask

  // HOST WRITE
  // The write starts on the control edge at time launch, a rising edge still ahead, and inputs
  // change a quarter control period away from the edges. A QSPI write returns no status, so it
  // is always taken as failed and repeated.
`ifdef SKEW_QSPI
  localparam int SCK_PERIOD = 5 * CTRL_PERIOD;

  task automatic host_write(input int copy, input realtime launch, input logic [11:0] address,
                            input logic [31:0] data, output logic failed);
    logic [55:0] frame;
    #(launch + CTRL_PERIOD / 4 - $realtime);
    frame = {8'h02, 4'h0, address, data};
    qspi_cs_n[copy] = 1'b0;
    for (int i = 13; i >= 0; i--) begin
      qspi_io[copy] = frame[4 * i +: 4];
      #(SCK_PERIOD / 2);
      qspi_sck[copy] = 1'b1;
      #(SCK_PERIOD / 2);
      qspi_sck[copy] = 1'b0;
    end
    #(SCK_PERIOD / 2);
    qspi_cs_n[copy] = 1'b1;
    #(2 * SCK_PERIOD);
    failed = 1'b1;
  endtask
`else
  task automatic host_write(input int copy, input realtime launch, input logic [11:0] address,
                            input logic [31:0] data, output logic failed);
    int cycles = 0;
    #(launch - CTRL_PERIOD / 4 - $realtime);
    if (!ready[copy]) fail($sformatf("copy %0d not ready for the write to %03h", copy, address));
    start[copy] = 1'b1;
    write[copy] = 1'b1;
    addr[copy]  = address;
    wdata[copy] = data;
    #(CTRL_PERIOD / 2);
    start[copy] = 1'b0;
    while (!done[copy] && cycles < 2000) begin
      @(negedge ctrl_clk);
      cycles++;
    end
    if (!done[copy]) fail($sformatf("copy %0d: write to %03h did not end", copy, address));
    failed = error[copy];
  endtask
`endif

  task automatic wait_ready(input int copy);
    int cycles = 0;
    while (ready[copy] !== 1'b1 && cycles < 2000) begin
      @(negedge ctrl_clk);
      cycles++;
    end
    if (ready[copy] !== 1'b1) fail($sformatf("copy %0d never became ready", copy));
  endtask

  function automatic realtime next_edge(input realtime after);
    return CTRL_PERIOD / 2 + CTRL_PERIOD * ($floor((after - CTRL_PERIOD / 2) / CTRL_PERIOD) + 1);
  endfunction

  // KEPT STATE
  // Each word of a region is one setting or table entry. After the reset, the bits that the
  // clean write did not change must hold their old value, and the bits that it did change must
  // all be old or all be new.
  logic [KEPT_BITS-1:0] clean_old, clean_new, gate_old, gate_now;
  int corrupted = 0;

  task automatic check_kept(input int trial, input logic [11:0] address, input logic [31:0] data,
                            input real phase);
    logic [KEPT_BITS-1:0] changed, moved;
    changed = clean_old ^ clean_new;
    moved   = gate_now ^ gate_old;
    if ((moved & ~changed) === '0 && ((moved & changed) === '0 || (moved & changed) === changed)) return;
    for (int r = 0; r < REGIONS; r++) begin
      for (int w = 0; w < region_depth(r); w++) begin
        int    base = region_offset(r) + w * region_width(r);
        int    low = -1, high = -1;
        logic  other = 1'b0, not_old = 1'b0, not_new = 1'b0;
        string word;
        for (int b = 0; b < region_width(r); b++) begin
          if (changed[base + b] === 1'b0) begin
            if (moved[base + b] !== 1'b0) other = 1'b1;
          end else begin
            if (moved[base + b] !== 1'b0) not_old = 1'b1;
            if (gate_now[base + b] !== clean_new[base + b]) not_new = 1'b1;
          end
          if (moved[base + b] !== 1'b0 || changed[base + b] !== 1'b0) begin
            if (low < 0) low = b;
            high = b;
          end
        end
        if (other || (not_old && not_new)) begin
          logic [63:0] was = '0, written = '0, holds = '0;
          corrupted++;
          if (high - low > 63) low = high - 63;
          for (int b = low; b <= high; b++) begin
            was[b - low]     = gate_old[base + b];
            written[b - low] = clean_new[base + b];
            holds[b - low]   = gate_now[base + b];
          end
          word = region_name(r);
          if (region_depth(r) > 1) word = $sformatf("%s[%0d]", word, w);
          if (region_width(r) > 1) word = $sformatf("%s[%0d:%0d]", word, high, low);
          fail($sformatf("trial %0d, write %08h to %03h, reset %.2f cycles from the edge: %s holds %0h, was %0h, written %0h",
                         trial, data, address, phase, word, holds, was, written));
        end
      end
    end
  endtask

  // RESET OF THE GATE COPY
  realtime reset_rise = -1;

  always @(posedge domain_reset[1]) reset_rise = $realtime;

  task automatic gate_reset(input realtime moment, input int hold);
    #(moment - $realtime);
    cause[1] = 1'b1;
    #(hold * DOMAIN_PERIOD);
    cause[1] = 1'b0;
  endtask

  // TRIALS
  realtime clean_request = -1;

  always @(posedge request[0]) clean_request = $realtime;

  int  trials, seed, races = 0, refused = 0;
  real window_before, window_after, spread;

  initial begin
    logic        failed;
    logic [11:0] address;
    logic [31:0] data;
    realtime     clean_edge, gate_edge, valid_edge, assert_time, latency = 0;
    int          hold, corrupted_before;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trials=%d", trials)) trials = 100;
    if (!$value$plusargs("before=%f", window_before)) window_before = 0.75;
    if (!$value$plusargs("after=%f", window_after)) window_after = 0.25;
    void'($urandom(seed));
    if (!$value$plusargs("reset_spread=%f", spread) || spread <= 0.0) fail("no +reset_spread for the flops");
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_reset_skew.vcd");
      $dumpvars(1, tb_reset_skew);
    end

    // power-up: control and both domains in reset, then released
    #(300000);
    osc_locked = '1;
    #(300000);
    cause = '0;
    wait_ready(0);
    wait_ready(1);

    // Latency from the cause to the reset at the crossing, averaged over a few resets at random
    // phases, so that the trials can place the reset there.
    for (int i = 0; i < 8; i++) begin
      assert_time = $realtime + DOMAIN_PERIOD * (4.0 + real'($urandom_range(0, 999)) / 1000.0);
      reset_rise = -1;
      gate_reset(assert_time, 30);
      if (reset_rise < assert_time) fail("the cause did not reach the domain reset");
      latency += (reset_rise - assert_time) / 8;
      wait_ready(1);
    end
    repeat (20) @(posedge clk);
    $display("%s: domain reset %.2f cycles after its cause", CASE_NAME, latency / DOMAIN_PERIOD);

    for (int trial = 0; trial < trials; trial++) begin
      corrupted_before = corrupted;
      address = pick_address();
      data    = $urandom();

      // clean copy, timing the request
      read_kept(0, clean_old);
      read_kept(1, gate_old);
      clean_edge = next_edge($realtime + CTRL_PERIOD);
      clean_request = -1;
      host_write(0, clean_edge, address, data, failed);
      if (clean_request < clean_edge || (failed && !QSPI))
        fail($sformatf("trial %0d: clean write to %03h failed", trial, address));
      repeat (20) @(posedge clk);
      read_kept(0, clean_new);

      // gate copy, its domain reset placed around the edge that ends the request's cycle
      gate_edge   = clean_edge + LCM_PERIOD * $ceil(($realtime + 2 * CTRL_PERIOD - clean_edge) / LCM_PERIOD);
      valid_edge  = gate_edge + (clean_request - clean_edge) + DOMAIN_PERIOD;
      assert_time = valid_edge - latency + DOMAIN_PERIOD * (-window_before + (window_before + window_after) *
                                                            real'($urandom_range(0, 999999)) / 1.0e6);
      hold        = $urandom_range(12, 40);
      reset_rise  = -1;
      fork
        host_write(1, gate_edge, address, data, failed);
        gate_reset(assert_time, hold);
        begin
          #(valid_edge - 1 - $realtime);
          if (request[1]) begin
            #(DOMAIN_PERIOD / 2);
            if (reset_rise > valid_edge - DOMAIN_PERIOD / 2) races++;
          end
        end
      join
      refused += failed && !QSPI;
      wait_ready(1);
      repeat (20) @(posedge clk);
      read_kept(1, gate_now);
      check_kept(trial, address, data, (reset_rise - valid_edge) / DOMAIN_PERIOD);

      // The host repeats a write that ended with an error, and the copies must then agree. Words
      // found corrupted are copied from the clean copy, so that a fault is reported once.
      if (failed) begin
        host_write(1, next_edge($realtime + CTRL_PERIOD), address, data, failed);
        if (failed && !QSPI) fail($sformatf("trial %0d: repeated write to %03h failed", trial, address));
        repeat (20) @(posedge clk);
      end
      read_kept(1, gate_now);
      if (gate_now !== clean_new) begin
        if (corrupted == corrupted_before)
          fail($sformatf("trial %0d: the copies differ after the repeated write to %03h", trial, address));
        write_gate(clean_new);
      end
    end

    $display("%s: %0d trials, %0d writes ended with an error, %0d with the domain reset within half a cycle of the request's edge, %0d corrupted words",
             CASE_NAME, trials, refused, races, corrupted);
    if (races < trials / 5) fail($sformatf("only %0d of %0d trials placed the reset at the request", races, trials));
    if (errors == 0) $display("PASS %s", CASE_NAME);
    else             $display("FAIL %s", CASE_NAME);
    $finish;
  end

endmodule
