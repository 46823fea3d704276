// Timeline and pass controller against the pass model, record by record.
module tb_pass;
  import cambric_pkg::*;

  localparam int MAX_CHANGES = 1024;
  localparam int MAX_PASSES  = 1024;
  localparam int LEAD = 5;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // INPUTS
  logic       rst = 1'b1, strobe_ref = 1'b0, bad = 1'b0, band = 1'b0, swap_write = 1'b0;
  logic [7:0] frame_len = 8'd8, swap_frame_in = '0;

  // DUT
  timeline_t  tl;
  logic       slip;
  logic       lead_valid, valid, frozen, est_bank, table_bank, swap_pending, swap_due, band_in_use;
  pass_info_t lead_info, info;
  logic [7:0] swap_frame;

  dp_timeline timeline (.clk, .rst, .strobe_ref, .frame_len, .tl, .slip);

  pass_ctrl #(.LEAD(LEAD)) control (
    .clk, .rst, .tl, .band, .bad, .swap_write, .swap_frame_in,
    .lead_valid, .lead_info, .valid, .info, .frozen, .est_bank, .table_bank,
    .swap_pending, .swap_frame, .swap_due, .band_in_use
  );

  // CASES
  logic [52:0] changes [MAX_CHANGES];
  logic [79:0] passes [MAX_PASSES];
  int change_count, pass_count, cycles;

  longint cycle = 0;
  int errors = 0, next_change = 0, pass_index = 0, pair = 0, strobes = 0, leads = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic pass_info_t expected(input int index, input int p);
    pass_info_t want;
    int pairs;
    want  = passes[index][35:0];
    pairs = int'(passes[index][47:36]);
    want.grid_pair = want.grid_pair + 9'(p);
    want.first = p == 0;
    want.last  = p == pairs - 1;
    return want;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // STIMULUS AND CHECK
  // Inputs of cycle n are applied and outputs of cycle n are sampled between its edges.
  always @(negedge clk) begin
    while (next_change < change_count && longint'(changes[next_change][52:21]) <= cycle) begin
      {rst, strobe_ref, bad, band, frame_len, swap_write, swap_frame_in} = changes[next_change][20:0];
      next_change++;
    end

    if (valid) begin
      strobes++;
      if (pass_index >= pass_count) begin
        fail($sformatf("pair strobe with no pass expected, %h", info));
      end else begin
        automatic longint due = longint'(passes[pass_index][79:48]) + PAIR_CYCLES * pair;
        automatic pass_info_t want = expected(pass_index, pair);
        if (cycle != due) fail($sformatf("pass %0d pair %0d in cycle %0d, want %0d", pass_index, pair, cycle, due));
        if (info != want) fail($sformatf("pass %0d pair %0d record %h, want %h", pass_index, pair, info, want));
        if (want.last) begin
          pass_index++;
          pair = 0;
        end else begin
          pair++;
        end
      end
    end else if (pass_index < pass_count
                 && cycle > longint'(passes[pass_index][79:48]) + PAIR_CYCLES * pair) begin
      fail($sformatf("pass %0d pair %0d missing", pass_index, pair));
      pass_index++;
      pair = 0;
    end

    if (lead_valid) begin
      // the lead strobe carries the record of the pair strobe LEAD cycles later
      leads++;
      lead_queue.push_back('{cycle: cycle + LEAD, info: lead_info});
    end
    if (valid) begin
      if (lead_queue.size() == 0 || lead_queue[0].cycle != cycle) fail("pair strobe without its lead strobe");
      else if (lead_queue.pop_front().info != info) fail("lead record differs from the pair record");
    end
  end

  typedef struct {
    longint     cycle;
    pass_info_t info;
  } lead_t;

  lead_t lead_queue [$];

  initial begin
    if (!$value$plusargs("changes=%d", change_count)) $fatal(1, "changes plusarg missing");
    if (!$value$plusargs("passes=%d", pass_count)) $fatal(1, "passes plusarg missing");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "cycles plusarg missing");
    $readmemh("pass_stim.hex", changes, 0, change_count - 1);
    $readmemh("pass_expect.hex", passes, 0, pass_count - 1);

    wait (cycle >= longint'(cycles));
    @(negedge clk);
    if (pass_index != pass_count) fail($sformatf("%0d of %0d passes seen", pass_index, pass_count));
    if (leads != strobes) fail($sformatf("%0d lead strobes, %0d pair strobes", leads, strobes));
    $display("tb_pass: %0d passes, %0d pair strobes, %0d errors", pass_index, strobes, errors);
    if (errors == 0) $display("PASS tb_pass");
    else             $display("FAIL tb_pass");
    $finish;
  end

endmodule
