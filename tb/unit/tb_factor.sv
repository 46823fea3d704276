// Factor engine and factor store against the factor model, pair by pair.
module tb_factor;
  import cambric_pkg::*;

  localparam int LATENCY  = 151;
  localparam int MAX_RECS = 4096;
  localparam int STIM_BITS = 40 + 24 + 20 + 36 + 2 * COV_BITS;
  localparam int EXP_BITS  = 4 + 2 * FACTOR_BITS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // DUT
  logic [23:0]        loading;
  logic [17:0]        pivot_floor;
  logic               in_valid;
  pass_info_t         in_info;
  cov_word_t [1:0]    in_r;
  logic               out_valid;
  pass_info_t         out_info;
  factor_word_t [1:0] out_f;
  logic [1:0]         out_below_floor;

  factor_engine dut (
    .clk, .rst, .loading, .pivot_floor, .in_valid, .in_info, .in_r,
    .out_valid, .out_info, .out_f, .out_below_floor
  );

  logic               rd_valid;
  logic [8:0]         rd_pair;
  factor_word_t [1:0] rd_f;

  factor_store store (
    .clk, .freeze(1'b0), .rd_valid, .rd_pair, .rd_f,
    .wr_valid(out_valid), .wr_pair(out_info.grid_pair), .wr_f(out_f)
  );

  // CASES
  logic [STIM_BITS-1:0] stim [MAX_RECS];
  logic [EXP_BITS-1:0]  expect_word [MAX_RECS];
  int records, expected_below;

  // EXPECTATION QUEUE
  typedef struct {
    int         index;
    longint     cycle;
    pass_info_t info;
  } pending_t;

  pending_t queue [$];
  factor_word_t [1:0] shadow [512];
  longint cycle = 0;
  int errors = 0, strobes_in = 0, strobes_out = 0, below_count = 0, checked = 0;
  int read_checks = 0, dropped = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // OUTPUT CHECK
  always @(negedge clk) begin
    if (out_valid) begin
      strobes_out++;
      if (queue.size() == 0) begin
        fail($sformatf("out_valid with no pair in flight, pair %0d", out_info.grid_pair));
      end else begin
        automatic pending_t head = queue.pop_front();
        automatic logic [EXP_BITS-1:0] want = expect_word[head.index];
        if (cycle != head.cycle + LATENCY)
          fail($sformatf("record %0d out at +%0d, not +%0d", head.index, cycle - head.cycle, LATENCY));
        if (out_info != head.info) fail($sformatf("record %0d info %h, want %h", head.index, out_info, head.info));
        if (out_f[0] != want[FACTOR_BITS-1:0])
          fail($sformatf("record %0d bin 0 factor %h, want %h", head.index, out_f[0], want[FACTOR_BITS-1:0]));
        if (out_f[1] != want[2*FACTOR_BITS-1:FACTOR_BITS])
          fail($sformatf("record %0d bin 1 factor %h, want %h", head.index, out_f[1],
                         want[2*FACTOR_BITS-1:FACTOR_BITS]));
        if (out_below_floor != want[2*FACTOR_BITS+1:2*FACTOR_BITS])
          fail($sformatf("record %0d below %b, want %b", head.index, out_below_floor,
                         want[2*FACTOR_BITS+1:2*FACTOR_BITS]));
        shadow[out_info.grid_pair] = {want[2*FACTOR_BITS-1:FACTOR_BITS], want[FACTOR_BITS-1:0]};
        if (!stim[head.index][STIM_BITS-7]) below_count += out_below_floor[0] + out_below_floor[1];
        checked++;
      end
    end else if (queue.size() != 0 && cycle > queue[0].cycle + LATENCY) begin
      fail($sformatf("record %0d never came out", queue[0].index));
      void'(queue.pop_front());
    end
  end

  // STORE READ CHECK
  // Reads the pair at every strobe, as the pass does long before the new word is written.
  typedef struct {
    longint             cycle;
    factor_word_t [1:0] word;
  } read_t;

  read_t read_want [$];

  always @(negedge clk) begin
    if (read_want.size() != 0 && read_want[0].cycle == cycle) begin
      automatic read_t head = read_want.pop_front();
      if (rd_f != head.word) fail($sformatf("store read %h, want %h", rd_f, head.word));
      read_checks++;
    end
  end

  // DRIVE
  task automatic drive(input int index);
    automatic logic [STIM_BITS-1:0] s = stim[index];
    in_valid    = 1'b1;
    in_info     = s[2*COV_BITS +: 36];
    in_r        = s[2*COV_BITS-1:0];
    rd_valid    = 1'b1;
    rd_pair     = in_info.grid_pair;
    read_want.push_back('{cycle: cycle + 3, word: shadow[in_info.grid_pair]});
    queue.push_back('{index: index, cycle: cycle, info: in_info});
    strobes_in++;
    @(negedge clk);
    in_valid = 1'b0;
    rd_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    automatic int cut_at = -1;
    if (!$value$plusargs("records=%d", records)) $fatal(1, "records plusarg missing");
    if (!$value$plusargs("below=%d", expected_below)) $fatal(1, "below plusarg missing");
    $readmemh("factor_stim.hex", stim, 0, records - 1);
    $readmemh("factor_expect.hex", expect_word, 0, records - 1);
    for (int k = 0; k < 512; k++) shadow[k] = '0;

    in_valid = 1'b0;
    in_info  = '0;
    in_r     = '0;
    rd_valid = 1'b0;
    rd_pair  = '0;
    loading  = '0;
    pivot_floor = '0;
    @(negedge clk);
    @(negedge clk);
    rst = 1'b0;
    idle(200);
    if (strobes_out != 0) fail("out_valid after reset before any input");

    for (int r = 0; r < records; r++) begin
      automatic logic [STIM_BITS-1:0] s = stim[r];
      automatic int gap = int'(s[STIM_BITS-9 -: 16]);
      if (gap > 5) begin
        // settings change only with nothing in flight
        idle(LATENCY + 5);
        loading     = s[STIM_BITS-41 -: 24];
        pivot_floor = s[STIM_BITS-67 -: 18];
        idle(gap - 5);
      end else if (r > 0) begin
        idle(gap - 1);
      end
      drive(r);
      if (s[STIM_BITS-8]) cut_at = r;
      if (cut_at == r) begin
        // reset in mid-traffic: drop the expectations of the pairs in flight
        // Just after a clock edge, so that the store write on that edge and its check agree
        idle(60);
        @(posedge clk);
        #1;
        $display("reset in mid-traffic at cycle %0d, %0d pairs in flight", cycle, queue.size());
        rst = 1'b1;
        dropped += queue.size();
        queue.delete();
        strobes_in  = 0;
        strobes_out = 0;
        @(negedge clk);
        rst = 1'b0;
        idle(LATENCY + 20);
        cut_at = -1;
      end
    end
    idle(LATENCY + 20);

    if (queue.size() != 0) fail($sformatf("%0d pairs still in flight at the end", queue.size()));
    if (below_count != expected_below) fail($sformatf("%0d bins under the floor, want %0d", below_count, expected_below));
    if (strobes_out != strobes_in) fail($sformatf("%0d strobes out since reset, %0d in", strobes_out, strobes_in));
    if (checked + dropped != records) fail($sformatf("%0d checked and %0d dropped of %0d", checked, dropped, records));
    $display("tb_factor: %0d records, %0d outputs checked, %0d store reads, %0d bins under the floor, %0d errors",
             records, checked, read_checks, below_count, errors);
    if (errors == 0) $display("PASS tb_factor");
    else             $display("FAIL tb_factor");
    $finish;
  end

endmodule
