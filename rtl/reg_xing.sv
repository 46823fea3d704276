// Register request crossing from the control domain into one clock domain.
module reg_xing #(
  parameter int TIMEOUT    = 200,                  // ctrl cycles before an access ends with an error
  parameter int READ_DELAY = 2                     // domain cycles from rq_valid to the read data, 2 or more
) (
  // CONTROL SIDE
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        start,                       // one-cycle strobe, ends at once with an error unless ready
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ready,                       // domain out of reset and no access outstanding
  output logic        done,                        // one-cycle strobe, access ended
  output logic        error,                       // with done, access caught by a reset or timed out
  output logic [31:0] rdata,                       // with done

  // DOMAIN SIDE
  input  logic        clk,
  input  logic        rst,
  output logic        rq_valid,
  output logic        rq_write,
  output logic [11:0] rq_addr,
  output logic [31:0] rq_wdata,
  input  logic [31:0] rq_rdata                     // sampled READ_DELAY cycles after rq_valid
);

  localparam int START_GAP = 4;                    // domain cycles from the epoch change to loading ack
  localparam int READY_GAP = 8;                    // domain cycles from reset release to ready

  // CONTROL SIDE REQUEST
  // The toggle and the fields it carries are never reset, because the domain may still be serving
  // them when control is reset.
  /* verilator lint_off PROCASSINIT */
  logic        req        = 1'b0;
  logic        held_write = 1'b0;
  logic [11:0] held_addr  = '0;
  logic [31:0] held_wdata = '0;
  /* verilator lint_on PROCASSINIT */

  logic ack_seen;
  logic epoch_seen;
  logic domain_ready_seen;
  logic busy;
  logic epoch_start;
  logic [$clog2(TIMEOUT + 1)-1:0] timer;

  logic        ack;
  logic        epoch;
  logic        domain_ready;
  logic [31:0] held_rdata;

  sync_bit u_ack   (.clk(ctrl_clk), .d(ack),          .q(ack_seen));
  sync_bit u_epoch (.clk(ctrl_clk), .d(epoch),        .q(epoch_seen));
  sync_bit u_ready (.clk(ctrl_clk), .d(domain_ready), .q(domain_ready_seen));

  assign ready = !busy && domain_ready_seen && ack_seen == req;

  always_ff @(posedge ctrl_clk) begin
    if (start && ready) begin
      req        <= ~req;
      held_write <= write;
      held_addr  <= addr;
      held_wdata <= wdata;
    end
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      busy        <= 1'b0;
      epoch_start <= 1'b0;
      timer       <= '0;
      done        <= 1'b0;
      error       <= 1'b0;
      rdata       <= '0;
    end else begin
      done  <= 1'b0;
      error <= 1'b0;
      if (start && ready) begin
        busy        <= 1'b1;
        epoch_start <= epoch_seen;
        timer       <= '0;
      end else if (start) begin
        // ready can drop between the caller's look and its start, so a refused start still ends
        done  <= 1'b1;
        error <= 1'b1;
        rdata <= '0;
      end else if (busy) begin
        timer <= timer + 1'b1;
        if (epoch_seen != epoch_start || !domain_ready_seen || timer == $bits(timer)'(TIMEOUT)) begin
          busy  <= 1'b0;
          done  <= 1'b1;
          error <= 1'b1;
          rdata <= '0;
        end else if (ack_seen == req) begin
          busy  <= 1'b0;
          done  <= 1'b1;
          rdata <= held_rdata;
        end
      end
    end
  end

  // DOMAIN SIDE
  logic       req_seen;
  logic [3:0] wake;                                // domain cycles since reset release, saturating
  logic       issue;                               // request taken, rq_valid next cycle
  logic       accept;
  logic [READ_DELAY-1:0] pending;                  // rq_valid delayed, read data taken at the last stage

  /* verilator lint_off PROCASSINIT */
  logic last_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  sync_bit u_req (.clk(clk), .d(req), .q(req_seen));

  // Epoch, last-seen and acknowledge keep their values through a domain reset. The epoch flips
  // first, and last-seen and acknowledge are loaded from the request a few cycles later, so that
  // control sees the reset before it can see a matching acknowledge.
  /* verilator lint_off PROCASSINIT */
  logic epoch_q = 1'b0;
  logic ack_q   = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign epoch = epoch_q;
  assign ack   = ack_q;

  // The request registers have no reset, so that a reset asserting with any skew across them
  // either leaves a write whole or stops it, and never writes a partly cleared address or word.
  /* verilator lint_off PROCASSINIT */
  logic        rq_valid_q = 1'b0;
  logic        rq_write_q = 1'b0;
  logic [11:0] rq_addr_q  = '0;
  logic [31:0] rq_wdata_q = '0;
  /* verilator lint_on PROCASSINIT */

  assign rq_valid = rq_valid_q;
  assign rq_write = rq_write_q;
  assign rq_addr  = rq_addr_q;
  assign rq_wdata = rq_wdata_q;

  // A new request is taken one cycle before rq_valid, so that the enable of the rq_* registers is
  // a flop. The register port fans out over the whole device, and the decision decoded in the
  // same cycle reached those enables through two routes across it.
  assign accept = domain_ready && req_seen != last_seen && pending == '0 && !rq_valid && !issue;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wake         <= '0;
      domain_ready <= 1'b0;
      issue        <= 1'b0;
      pending      <= '0;
      held_rdata   <= '0;
    end else begin
      if (wake != '1) wake <= wake + 4'd1;
      if (wake == 4'(READY_GAP)) domain_ready <= 1'b1;

      issue   <= accept;
      pending <= {pending[READ_DELAY-2:0], rq_valid};
      if (pending[READ_DELAY-1]) held_rdata <= rq_rdata;
    end
  end

  always_ff @(posedge clk) begin
    rq_valid_q <= issue;
    if (issue) begin
      rq_write_q <= held_write;
      rq_addr_q  <= held_addr;
      rq_wdata_q <= held_wdata;
    end
  end

  // The reset is used as a plain input here on purpose, because these flops must keep their values.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst && wake == '0) epoch_q <= ~epoch_q;
    if (!rst && !domain_ready && wake >= 4'(START_GAP)) begin
      last_seen <= req_seen;
      ack_q     <= req_seen;
    end else if (!rst && accept) begin
      last_seen <= req_seen;
    end else if (!rst && pending[READ_DELAY-1]) begin
      ack_q <= last_seen;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
