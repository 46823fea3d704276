// Control domain: QSPI slave, register bus, clock monitors and control registers.
module control
  import cambric_pkg::*;
#(
  parameter int LAYERS      = 1,
  parameter int LOSS_CYCLES = 64                   // ctrl cycles without activity that count as a loss
) (
  input  logic        clk,                         // 50 MHz
  input  logic        rst,

  // QSPI PINS
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,                  // drive all four IO lines

  // CROSSINGS, control side of reg_xing for 1 dp, 2 link, 3 sdram
  output logic [3:1]  xq_start,                    // one-cycle strobe to one domain
  output logic        xq_write,                    // valid with xq_start
  output logic [11:0] xq_addr,
  output logic [31:0] xq_wdata,
  input  logic [3:1]  xq_ready,
  input  logic [3:1]  xq_done,
  input  logic [3:1]  xq_error,
  input  logic [3:1][31:0] xq_rdata,

  // ACTIVITY AND STATUS INPUTS (asynchronous)
  input  logic [3:0]  cap_toggle,                  // toggles every 16 cycles of each ADC bit clock
  input  logic        ref_toggle,                  // toggles every ref_clk cycle
  input  logic        ref_locked,                  // PLL_REF lock
  input  logic        link_phase_ok,               // output_link phase_ok

  // MONITORS AND RESET REQUESTS (ctrl domain levels)
  output logic [3:0]  adc_lost,
  output logic        ref_lost,
  output logic [3:0]  cap_reset_req,
  output logic        dp_reset_req,
  output logic        link_reset_req,
  output logic        sdram_reset_req,
  output logic        fault_irq,                   // FAULT has a bit set
  output logic        status_ok                    // all clocks present, no fault
);

  // QSPI SLAVE
  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        frame_error;

  qspi_slave u_qspi (
    .clk          (clk),
    .rst          (rst),
    .sck          (qspi_sck),
    .cs_n         (qspi_cs_n),
    .io_in        (qspi_io_in),
    .io_out       (qspi_io_out),
    .io_oe        (qspi_io_oe),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .resp_valid   (resp_valid),
    .resp_error   (resp_error),
    .resp_rdata   (resp_rdata),
    .frame_error  (frame_error)
  );

  // REGISTER BUS
  logic        local_valid;
  logic        local_write;
  logic [11:0] local_addr;
  logic [31:0] local_wdata;
  logic [31:0] local_rdata;
  logic        access_failed;
  logic        bad_domain;

  reg_bus u_bus (
    .clk           (clk),
    .rst           (rst),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .resp_valid    (resp_valid),
    .resp_error    (resp_error),
    .resp_rdata    (resp_rdata),
    .access_failed (access_failed),
    .bad_domain    (bad_domain),
    .local_valid   (local_valid),
    .local_write   (local_write),
    .local_addr    (local_addr),
    .local_wdata   (local_wdata),
    .local_rdata   (local_rdata),
    .xq_start      (xq_start),
    .xq_write      (xq_write),
    .xq_addr       (xq_addr),
    .xq_wdata      (xq_wdata),
    .xq_ready      (xq_ready),
    .xq_done       (xq_done),
    .xq_error      (xq_error),
    .xq_rdata      (xq_rdata)
  );

  // CLOCK MONITORS
  logic [4:0] lost;
  logic [4:0] activity;

  assign activity = {ref_toggle, cap_toggle};

  for (genvar i = 0; i < 5; i++) begin : g_monitor
    logic lost_one;

    clock_monitor #(.LOSS_CYCLES(LOSS_CYCLES)) u_monitor (
      .clk    (clk),
      .rst    (rst),
      .toggle (activity[i]),
      .lost   (lost_one)
    );

    assign lost[i] = lost_one;
  end

  assign adc_lost = lost[3:0];
  assign ref_lost = lost[4];

  logic locked_seen;
  logic phase_seen;

  sync_bit u_locked (.clk(clk), .d(ref_locked),    .q(locked_seen));
  sync_bit u_phase  (.clk(clk), .d(link_phase_ok), .q(phase_seen));

  // CONTROL REGISTERS
  logic [6:0]  domain_reset;
  logic [10:0] fault;
  logic [31:0] error_count;
  logic [4:0]  lost_prev;

  /* verilator lint_off PROCASSINIT */
  logic [31:0] scratch = '0;                       // host setting, kept through a control reset
  logic        guard   = 1'b1;                     // sampled reset, blocks the kept write
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    guard <= rst;
    if (local_valid && local_write && !guard && local_addr == REG_SCRATCH[11:0]) scratch <= local_wdata;
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      domain_reset <= '0;
      fault        <= '0;
      error_count  <= '0;
      lost_prev    <= '0;
      local_rdata  <= '0;
    end else begin
      lost_prev <= lost;

      // sticky faults, write 1 to clear, a new event wins over the clear
      if (local_valid && local_write && local_addr == REG_FAULT[11:0]) fault <= fault & ~local_wdata[10:0];
      if (lost[0] && !lost_prev[0]) fault[0] <= 1'b1;
      if (lost[1] && !lost_prev[1]) fault[1] <= 1'b1;
      if (lost[2] && !lost_prev[2]) fault[2] <= 1'b1;
      if (lost[3] && !lost_prev[3]) fault[3] <= 1'b1;
      if (lost[4] && !lost_prev[4]) fault[4] <= 1'b1;
      if (access_failed) fault[8] <= 1'b1;
      if (frame_error)   fault[9] <= 1'b1;
      if (bad_domain)    fault[10] <= 1'b1;

      if (local_valid && local_write && local_addr == REG_ERROR_COUNT[11:0]) error_count <= '0;
      else if ((access_failed || frame_error) && error_count != '1) error_count <= error_count + 32'd1;

      if (local_valid && local_write && local_addr == REG_DOMAIN_RESET[11:0]) domain_reset <= local_wdata[6:0];

      if (local_valid) begin
        case (local_addr)
          REG_ID[11:0]:           local_rdata <= 32'h43495243;
          REG_BUILD[11:0]:        local_rdata <= 32'(LAYERS);
          REG_STATUS[11:0]:       local_rdata <= {21'd0, xq_ready, 1'b0, phase_seen, locked_seen, lost[4], lost[3:0]};
          REG_FAULT[11:0]:        local_rdata <= {21'd0, fault};
          REG_DOMAIN_RESET[11:0]: local_rdata <= {25'd0, domain_reset};
          REG_ERROR_COUNT[11:0]:  local_rdata <= error_count;
          REG_SCRATCH[11:0]:      local_rdata <= scratch;
          default:                local_rdata <= '0;
        endcase
      end
    end
  end

  // RESET REQUESTS AND STATUS
  assign cap_reset_req   = domain_reset[3:0] | adc_lost;
  assign dp_reset_req    = domain_reset[4] | ref_lost | !locked_seen;
  assign link_reset_req  = domain_reset[5] | ref_lost | !locked_seen;
  assign sdram_reset_req = domain_reset[6];
  assign fault_irq       = |fault;
  assign status_ok       = !(|lost) && locked_seen;

endmodule
