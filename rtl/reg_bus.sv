// Register bus: one access at a time to the control registers or a domain crossing.
module reg_bus #(
  parameter int HOLD_LIMIT = 16                    // ctrl cycles an access waits for its domain, under a read's turnaround
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        access,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        resp_valid,                  // response to a read
  output logic        resp_error,
  output logic [31:0] resp_rdata,
  output logic        access_failed,               // one-cycle strobe: error, drop or bad domain
  output logic        bad_domain,

  // CONTROL REGISTERS
  output logic        local_valid,
  output logic        local_write,
  output logic [11:0] local_addr,
  output logic [31:0] local_wdata,
  input  logic [31:0] local_rdata,                 // 1 cycle after local_valid

  // CROSSINGS
  output logic [3:1]  xq_start,
  output logic        xq_write,
  output logic [11:0] xq_addr,
  output logic [31:0] xq_wdata,
  input  logic [3:1]  xq_ready,
  input  logic [3:1]  xq_done,
  input  logic [3:1]  xq_error,
  input  logic [3:1][31:0] xq_rdata
);

  typedef enum logic [2:0] {IDLE, LOCAL, LOCAL_READ, WAIT_READY, WAIT_DONE} state_t;

  state_t      state;
  logic [1:0]  domain;
  logic        is_write;
  logic [6:0]  hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      domain        <= '0;
      is_write      <= 1'b0;
      hold          <= '0;
      resp_valid    <= 1'b0;
      resp_error    <= 1'b0;
      resp_rdata    <= '0;
      access_failed <= 1'b0;
      bad_domain    <= 1'b0;
    end else begin
      resp_valid    <= 1'b0;
      resp_error    <= 1'b0;
      access_failed <= 1'b0;
      bad_domain    <= 1'b0;

      // an access that arrives while another is outstanding is dropped
      if (access && state != IDLE) access_failed <= 1'b1;

      case (state)
        IDLE: if (access) begin
          is_write <= access_write;
          domain   <= access_addr[13:12];
          hold     <= '0;
          if (access_addr[15:12] == 4'd0) begin
            state       <= LOCAL;
          end else if (access_addr[15:12] > 4'd3) begin
            bad_domain    <= 1'b1;
            access_failed <= 1'b1;
            resp_valid    <= !access_write;
            resp_error    <= 1'b1;
            resp_rdata    <= '0;
          end else begin
            state <= WAIT_READY;
          end
        end

        LOCAL: state <= LOCAL_READ;

        LOCAL_READ: begin
          resp_valid <= !is_write;
          resp_rdata <= local_rdata;
          state      <= IDLE;
        end

        WAIT_READY: begin
          hold <= hold + 7'd1;
          if (xq_ready[domain]) begin
            state            <= WAIT_DONE;
          end else if (hold == 7'(HOLD_LIMIT)) begin
            resp_valid    <= !is_write;
            resp_error    <= 1'b1;
            resp_rdata    <= '0;
            access_failed <= 1'b1;
            state         <= IDLE;
          end
        end

        WAIT_DONE: if (xq_done[domain]) begin
          resp_valid    <= !is_write;
          resp_error    <= xq_error[domain];
          resp_rdata    <= xq_rdata[domain];
          access_failed <= xq_error[domain];
          state         <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // REQUEST REGISTERS
  // No reset, so that a control reset reaching them with skew stops a request whole or not at
  // all. The strobes are single flops decided from the state, which the reset holds in IDLE.
  /* verilator lint_off PROCASSINIT */
  logic        local_valid_q = 1'b0;
  logic [3:1]  xq_start_q    = '0;
  /* verilator lint_on PROCASSINIT */

  assign local_valid = local_valid_q;
  assign xq_start    = xq_start_q;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    local_valid_q <= !rst && state == IDLE && access && access_addr[15:12] == 4'd0;
    xq_start_q    <= '0;
    if (!rst && state == WAIT_READY && xq_ready[domain]) xq_start_q[domain] <= 1'b1;
    if (state == IDLE && access) begin
      xq_write    <= access_write;
      xq_addr     <= access_addr[11:0];
      xq_wdata    <= access_wdata;
      local_write <= access_write;
      local_addr  <= access_addr[11:0];
      local_wdata <= access_wdata;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
