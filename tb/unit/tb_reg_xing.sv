// Register bus and crossings against domain and control resets, with the datapath register port.
module tb_reg_xing;

  timeunit 1ps;
  timeprecision 1ps;

  import cambric_pkg::*;

  // CLOCKS
  // Domain 1 runs at 122.88 MHz with the datapath register port, 2 at 92.16 MHz and 3 at 100 MHz
  // with a plain register file.
  localparam real CTRL_PERIOD = 20000.0;
  real domain_period [4] = '{0.0, 8138.0, 10851.0, 10000.0};

  logic       ctrl_clk = 1'b0;
  logic [3:1] domain_clk = '0;

  initial forever #(CTRL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;

  for (genvar d = 1; d < 4; d++) begin : g_clock
    initial begin
      #(1234.0 * d);
      forever #(domain_period[d] / 2.0) domain_clk[d] = ~domain_clk[d];
    end
  end

  // RESETS
  logic       ctrl_request = 1'b1;
  logic [3:1] domain_request = '0;
  logic       ctrl_rst;
  logic [3:1] domain_rst;

  reset_sync u_ctrl_reset (.clk(ctrl_clk), .arst(ctrl_request), .rst(ctrl_rst));

  for (genvar d = 1; d < 4; d++) begin : g_reset
    reset_sync u_reset (.clk(domain_clk[d]), .arst(ctrl_rst || domain_request[d]), .rst(domain_rst[d]));
  end

  // BUS AND CROSSINGS
  logic        access = 1'b0;
  logic        access_write = 1'b0;
  logic [15:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic        resp_valid, resp_error, access_failed, bad_domain;
  logic [31:0] resp_rdata;
  logic        local_valid, local_write;
  logic [11:0] local_addr;
  logic [31:0] local_wdata;
  logic [3:1]  xq_start, xq_ready, xq_done, xq_error;
  logic        xq_write;
  logic [11:0] xq_addr;
  logic [31:0] xq_wdata;
  logic [3:1][31:0] xq_rdata;

  reg_bus u_bus (
    .clk (ctrl_clk), .rst (ctrl_rst),
    .access, .access_write, .access_addr, .access_wdata,
    .resp_valid, .resp_error, .resp_rdata, .access_failed, .bad_domain,
    .local_valid, .local_write, .local_addr, .local_wdata, .local_rdata (32'h0),
    .xq_start, .xq_write, .xq_addr, .xq_wdata, .xq_ready, .xq_done, .xq_error, .xq_rdata
  );

  logic [3:1]       rq_valid, rq_write;
  logic [3:1][11:0] rq_addr;
  logic [3:1][31:0] rq_wdata, rq_rdata;
  logic [3:1]       request_toggle;

  for (genvar d = 1; d < 4; d++) begin : g_xing
    reg_xing #(.READ_DELAY(d == 1 ? 6 : 2)) u_xing (
      .ctrl_clk (ctrl_clk), .ctrl_rst (ctrl_rst),
      .start (xq_start[d]), .write (xq_write), .addr (xq_addr), .wdata (xq_wdata),
      .ready (xq_ready[d]), .done (xq_done[d]), .error (xq_error[d]), .rdata (xq_rdata[d]),
      .clk (domain_clk[d]), .rst (domain_rst[d]),
      .rq_valid (rq_valid[d]), .rq_write (rq_write[d]), .rq_addr (rq_addr[d]), .rq_wdata (rq_wdata[d]),
      .rq_rdata (rq_rdata[d])
    );

    assign request_toggle[d] = u_xing.req;
  end

  // DOMAIN PORTS
  // Domain 1 is the datapath register port itself (four cycles), the others answer two cycles after rq_valid
  /* verilator lint_off PINCONNECTEMPTY */
  dp_regs u_dp_regs (
    .clk (domain_clk[1]), .rst (domain_rst[1]),
    .rq_valid (rq_valid[1]), .rq_write (rq_write[1]), .rq_addr (rq_addr[1]), .rq_wdata (rq_wdata[1]),
    .rq_rdata (rq_rdata[1]),
    .hist_rq_valid (), .hist_rq_write (), .hist_rq_addr (), .hist_rq_wdata (), .hist_rq_rdata (32'h0),
    .table_valid (), .table_rdata (32'h0),
    .settings (), .swap_write (), .below_floor_valid (2'b00), .slip (1'b0),
    .running (1'b0), .frame (8'd0), .frozen (1'b0), .fault_freeze (1'b0), .antenna_ok (4'h0),
    .est_bank (1'b0), .table_bank (1'b0), .swap_pending (1'b0), .swap_frame (8'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar d = 2; d < 4; d++) begin : g_port
    logic [31:0] file [16];
    logic [31:0] read_q, read_qq;

    initial for (int i = 0; i < 16; i++) file[i] = '0;

    always_ff @(posedge domain_clk[d]) begin
      if (rq_valid[d] && rq_write[d]) file[rq_addr[d][3:0]] <= rq_wdata[d];
      read_q  <= file[rq_addr[d][3:0]];
      read_qq <= read_q;
    end

    assign rq_rdata[d] = read_qq;
  end

  // CHECKS
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, text);
  endtask

  // Every write carries a tag in its top 12 bits and a sequence number below, and the domains log
  // what they execute. A tag seen twice, never sent, or out of order is a false, repeated or
  // reordered access.
  int          sent_writes = 0;
  int          executed [4][4096];
  logic [31:0] last_sequence [4];
  int          false_accesses = 0;

  initial for (int d = 0; d < 4; d++) for (int i = 0; i < 4096; i++) executed[d][i] = 0;

  for (genvar d = 1; d < 4; d++) begin : g_log
    always @(posedge domain_clk[d]) begin
      if (rq_valid[d] && rq_write[d]) begin
        if (rq_wdata[d][31:20] != 12'hA5C) begin
          false_accesses++;
          fail($sformatf("domain %0d executed a write that was never sent: %08h", d, rq_wdata[d]));
        end else begin
          executed[d][rq_wdata[d][11:0]]++;
          if (rq_wdata[d][11:0] <= last_sequence[d][11:0] && last_sequence[d] != 0)
            fail($sformatf("domain %0d: write %0d after %0d", d, rq_wdata[d][11:0], last_sequence[d][11:0]));
          last_sequence[d] = rq_wdata[d];
        end
      end
      if (rq_valid[d] && domain_rst[d]) fail($sformatf("domain %0d: rq_valid during its reset", d));
    end
  end

  // First access after a domain reset, in domain cycles from the release
  int release_cycles [4] = '{-1, -1, -1, -1};
  int first_access [4] = '{-1, -1, -1, -1};

  for (genvar d = 1; d < 4; d++) begin : g_first
    always @(posedge domain_clk[d]) begin
      if (domain_rst[d]) release_cycles[d] = 0;
      else if (release_cycles[d] >= 0) begin
        release_cycles[d]++;
        if (rq_valid[d]) begin
          first_access[d] = release_cycles[d];
          release_cycles[d] = -1;
        end
      end
    end
  end

  // HOST ACCESSES
  // One access through the bus, presented on a control edge. Returns the outcome when the bus is
  // idle again.
  // Inputs change and outputs are sampled at falling control edges, away from the design's edges
  task automatic bus_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic failed, output logic [31:0] value, output int cycles,
                            input logic at_once = 1'b0);
    failed = 1'b0;
    value = '0;
    cycles = 0;
    if (!at_once) @(negedge ctrl_clk);
    access = 1'b1;
    access_write = write;
    access_addr = address;
    access_wdata = data;
    @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    access = 1'b0;
    while (1) begin
      if (access_failed) failed = 1'b1;
      if (resp_valid) value = resp_rdata;
      if (u_bus.state == 0 && u_bus.xq_start == 0 && cycles > 0) break;
      if (cycles >= 1000) begin
        fail($sformatf("access to %04h did not end", address));
        break;
      end
      @(negedge ctrl_clk);
      cycles++;
    end
  endtask

  function automatic logic [15:0] test_address(input int d);
    return (d == 1) ? REG_NCO_FREQ0 : 16'(d << 12 | 5);
  endfunction

  logic [31:0] shadow [4];
  logic        shadow_known [4];
  int          sequence_number = 0;
  int          completed = 0, refused = 0;
  int          lost [4] = '{0, 0, 0, 0};

  task automatic host_write(input int d, output logic failed);
    logic [31:0] value, data;
    int cycles;
    sequence_number++;
    data = {12'hA5C, 8'(sequence_number >> 12), 12'(sequence_number)};
    bus_access(1'b1, test_address(d), data, failed, value, cycles);
    sent_writes++;
    if (failed) begin
      refused++;
      shadow_known[d] = 1'b0;                      // may or may not have taken effect
    end else begin
      completed++;
      shadow[d] = data;
      shadow_known[d] = 1'b1;
    end
  endtask

  task automatic host_read(input int d, output logic failed);
    logic [31:0] value;
    int cycles;
    bus_access(1'b0, test_address(d), 32'h0, failed, value, cycles);
    if (failed) refused++;
    else begin
      completed++;
      if (shadow_known[d] && value !== shadow[d])
        fail($sformatf("domain %0d read %08h, last write %08h", d, value, shadow[d]));
    end
  endtask

  // Accesses that ended without an error took effect exactly once
  task automatic check_writes();
    for (int d = 1; d < 4; d++)
      for (int i = 0; i < 4096; i++)
        if (executed[d][i] > 1) fail($sformatf("domain %0d executed write %0d %0d times", d, i, executed[d][i]));
  endtask

  task automatic domain_cycles(input int d, input int count);
    repeat (count) @(posedge domain_clk[d]);
  endtask

  // DIRECTED: FIRST CYCLE AFTER A DOMAIN RESET
  // After an odd number of accesses the domain is reset at a random phase; an access is presented
  // in the first control cycle after the release and must land when the crossing is ready and
  // complete normally.
  int first_min [4] = '{0, 1 << 30, 1 << 30, 1 << 30};
  int first_max [4] = '{0, 0, 0, 0};

  task automatic first_cycle_case(input int d, input int accesses, input logic toggle);
    logic failed;
    int   low, bound, cycles;
    logic [31:0] value;
    for (int i = 0; i < accesses; i++) host_write(d, failed);
    if (request_toggle[d] !== toggle) host_write(d, failed);
    if (request_toggle[d] !== toggle)
      fail($sformatf("domain %0d: request toggle %0d after the accesses, wanted %0d", d, request_toggle[d], toggle));
    #($urandom_range(0, int'(domain_period[d])));
    domain_request[d] = 1'b1;
    domain_cycles(d, $urandom_range(1, 40));

    // an access into the reset ends with an error
    host_read(d, failed);
    if (!failed) fail($sformatf("domain %0d: read during the reset did not fail", d));

    domain_request[d] = 1'b0;
    @(negedge domain_rst[d]);
    first_access[d] = -1;
    sequence_number++;
    bus_access(1'b1, test_address(d), {12'hA5C, 8'(sequence_number >> 12), 12'(sequence_number)}, failed, value,
               cycles, 1'b1);
    sent_writes++;
    if (failed) fail($sformatf("domain %0d: access in the first cycle after the reset failed", d));
    else begin
      shadow[d] = {12'hA5C, 8'(sequence_number >> 12), 12'(sequence_number)};
      shadow_known[d] = 1'b1;
    end

    // ready 8 cycles after the release, seen by control through two flops, one cycle to start,
    // the request through two domain flops and one cycle to take it
    low = 13 + int'($floor(2.0 * CTRL_PERIOD / domain_period[d]));
    bound = 9 + 4 + int'($ceil(4.0 * CTRL_PERIOD / domain_period[d]));
    if (first_access[d] < low || first_access[d] > bound)
      fail($sformatf("domain %0d: first access after the reset landed in cycle %0d, expected %0d to %0d", d,
                     first_access[d], low, bound));
    if (first_access[d] < first_min[d]) first_min[d] = first_access[d];
    if (first_access[d] > first_max[d]) first_max[d] = first_access[d];
    host_read(d, failed);
    if (failed) fail($sformatf("domain %0d: read after the reset failed", d));
  endtask

  // DIRECTED: CONTROL RESET AFTER AN ODD NUMBER OF ACCESSES
  task automatic control_reset_case(input logic with_domains, input logic in_flight);
    logic failed;
    for (int d = 1; d < 4; d++) begin
      host_write(d, failed);
      if (request_toggle[d] == 1'b0) host_write(d, failed);
    end
    if (in_flight) begin
      // start a write and reset control while it crosses
      fork
        begin
          logic [31:0] value;
          int cycles;
          sequence_number++;
          bus_access(1'b1, test_address(2), {12'hA5C, 8'(sequence_number >> 12), 12'(sequence_number)}, failed,
                     value, cycles);
        end
        begin
          #($urandom_range(20000, 120000));
          ctrl_request = 1'b1;
          if (with_domains) domain_request = '1;
        end
      join_any
      disable fork;
      access <= 1'b0;
      shadow_known[2] = 1'b0;
    end else begin
      #($urandom_range(0, 50000));
      ctrl_request = 1'b1;
      if (with_domains) domain_request = '1;
    end
    #($urandom_range(100000, 400000));
    ctrl_request = 1'b0;
    domain_request = '0;
    @(negedge ctrl_rst);
    repeat (40) @(posedge ctrl_clk);
    for (int d = 1; d < 4; d++) begin
      host_write(d, failed);
      if (failed) fail($sformatf("domain %0d: write after a control reset failed", d));
      host_read(d, failed);
      if (failed) fail($sformatf("domain %0d: read after a control reset failed", d));
    end
  endtask

  // RANDOM ACCESSES AND RESETS
  task automatic soak(input int accesses);
    logic failed;
    int   d;
    for (int n = 0; n < accesses; n++) begin
      d = $urandom_range(1, 3);
      case ($urandom_range(0, 19))
        0: fork
             begin
               automatic int target = d;
               domain_request[target] = 1'b1;
               #($urandom_range(1000, 300000));
               domain_request[target] = 1'b0;
             end
           join_none
        1: if ($urandom_range(0, 9) == 0) begin
             ctrl_request = 1'b1;
             #($urandom_range(1000, 200000));
             ctrl_request = 1'b0;
             @(negedge ctrl_rst);
             repeat (2) @(posedge ctrl_clk);
           end
        default: ;
      endcase
      #($urandom_range(0, 30000));
      if ($urandom_range(0, 1)) host_write(d, failed);
      else host_read(d, failed);
    end
    domain_request = '0;
    ctrl_request = 1'b0;
    #(2000000);
    for (int e = 1; e < 4; e++) begin
      host_write(e, failed);
      if (failed) fail($sformatf("domain %0d: write after the soak failed", e));
      host_read(e, failed);
      if (failed) fail($sformatf("domain %0d: read after the soak failed", e));
    end
  endtask

  initial begin
    int seed, first_cases, soak_accesses;
    logic failed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("first=%d", first_cases)) first_cases = 30;
    if (!$value$plusargs("soak=%d", soak_accesses)) soak_accesses = 3000;
    void'($urandom(seed));
    for (int d = 0; d < 4; d++) begin
      shadow_known[d] = 1'b0;
      last_sequence[d] = 0;
    end

    #(200000);
    ctrl_request = 1'b0;
    @(negedge ctrl_rst);
    #(500000);

    // every domain, odd and even access counts, at random reset phases and lengths
    for (int i = 0; i < first_cases; i++)
      for (int d = 1; d < 4; d++) first_cycle_case(d, 1 + (i % 4), 1'(i % 2 == 0));
    for (int d = 1; d < 4; d++)
      $display("tb_reg_xing: domain %0d first access after its reset in cycle %0d to %0d", d, first_min[d],
               first_max[d]);

    for (int i = 0; i < 8; i++) control_reset_case(1'(i % 2), 1'(i / 2 % 2));

    soak(soak_accesses);
    check_writes();

    $display("tb_reg_xing: %0d writes sent, %0d accesses completed, %0d ended with an error, %0d false, %0d errors",
             sent_writes, completed, refused, false_accesses, errors);
    if (errors == 0) $display("PASS tb_reg_xing");
    else             $display("FAIL tb_reg_xing");
    $finish;
  end

endmodule
