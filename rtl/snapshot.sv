// Snapshot capture: datapath stream into the SDRAM ring, trigger, stop and register readback.
module snapshot
  import cambric_pkg::*;
#(
  parameter int LAYERS    = 1,
  parameter int PAGE_BITS = 14                    // ring size in 512-word pages, 14 is the whole SDRAM
) (
  // DATAPATH SIDE
  input  logic                        dp_clk,
  input  logic                        dp_rst,
  input  timeline_t                   tl,
  input  adc_sample_t [3:0]           sample,
  input  logic                        out_valid,
  input  pass_info_t                  out_info,
  input  out_word_t [1:0][LAYERS-1:0] out_word,
  input  logic                        level_trigger,

  // SDRAM SIDE
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rq_valid,
  input  logic                        rq_write,
  input  logic [11:0]                 rq_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 rq_wdata,   // unassigned bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                 rq_rdata,   // 1 cycle after rq_valid, held

  // CONTROLLER
  input  logic                        init_done,
  output logic                        page_request,
  output logic [13:0]                 page_address,
  input  logic                        page_accept,
  input  logic                        page_busy,
  input  logic                        pop,
  output logic [31:0]                 pop_data,
  output logic                        read_request,
  output logic [22:0]                 read_address,
  input  logic                        read_accept,
  input  logic                        read_valid,
  input  logic [31:0]                 read_data
);

  localparam logic [11:0] ADDR_CTRL    = REG_SNAP_CTRL[11:0];
  localparam logic [11:0] ADDR_STATUS  = REG_SNAP_STATUS[11:0];
  localparam logic [11:0] ADDR_ADDRESS = REG_SNAP_ADDR[11:0];
  localparam logic [11:0] ADDR_DATA    = REG_SNAP_DATA[11:0];
  localparam logic [11:0] ADDR_END     = REG_SNAP_END[11:0];
  localparam logic [11:0] ADDR_TRIGGER = REG_SNAP_TRIGGER[11:0];

  localparam int PAGE_WORDS  = 512;
  localparam int RING_BITS   = PAGE_BITS + 9;
  localparam int SETTLE      = 8;                 // sdram cycles for a pointer or level to cross

  // HOST SETTINGS
  // Power-up values, kept through an SDRAM-domain reset
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  source       = 2'd0;               // SNAP_CTRL[5:4]
  logic [1:0]  antenna      = 2'd0;               // SNAP_CTRL[7:6]
  logic        level_enable = 1'b0;               // SNAP_CTRL[8]
  logic [13:0] post_pages   = 14'd8192;           // SNAP_CTRL[29:16]
  logic        guard        = 1'b1;               // sampled reset, blocks the settings' write
  /* verilator lint_on PROCASSINIT */

  logic ctrl_write, arm, host_trigger, stop;

  assign ctrl_write   = rq_valid && rq_write && rq_addr == ADDR_CTRL;
  assign arm          = ctrl_write && rq_wdata[0];
  assign host_trigger = ctrl_write && rq_wdata[1];
  assign stop         = ctrl_write && rq_wdata[2];

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) guard <= rst;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    if (ctrl_write && !guard) begin
      source       <= rq_wdata[5:4];
      antenna      <= rq_wdata[7:6];
      level_enable <= rq_wdata[8];
      post_pages   <= rq_wdata[29:16];
    end
  end

  // CAPTURE SETTINGS
  // Copies for the writer that follow the host settings while the writer is disabled and stand
  // still while it is enabled. They change at latest on the edge that raises enable, and the writer
  // takes them once it sees enable through two flops, as the register crossing does with its fields.
  logic        enable;

  /* verilator lint_off PROCASSINIT */
  logic [1:0]  held_source       = 2'd0;
  logic [1:0]  held_antenna      = 2'd0;
  logic        held_level_enable = 1'b0;
  logic [13:0] held_post_pages   = 14'd8192;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!enable) begin
      held_source       <= source;
      held_antenna      <= antenna;
      held_level_enable <= level_enable;
      held_post_pages   <= post_pages;
    end
  end

  // WRITER AND FIFO
  logic        trigger_toggle;
  logic        fifo_write, fifo_full, flush;
  logic [31:0] fifo_data;
  logic [10:0] level;
  logic        writer_active, writer_finished, writer_triggered, writer_level_cause, writer_overflow;
  logic        writer_trigger_valid;
  logic [22:0] writer_trigger_address;

  snapshot_writer #(.LAYERS(LAYERS)) u_writer (
    .clk             (dp_clk),
    .rst             (dp_rst),
    .tl_in           (tl),
    .sample_in       (sample),
    .out_valid_in    (out_valid),
    .out_info_in     (out_info),
    .out_word_in     (out_word),
    .level_trigger_in(level_trigger),
    .enable          (enable),
    .host_trigger    (trigger_toggle),
    .source          (held_source),
    .antenna         (held_antenna),
    .level_enable    (held_level_enable),
    .post_pages      (held_post_pages),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .fifo_full       (fifo_full),
    .active          (writer_active),
    .finished        (writer_finished),
    .triggered       (writer_triggered),
    .level_cause     (writer_level_cause),
    .overflow        (writer_overflow),
    .trigger_address (writer_trigger_address),
    .trigger_valid   (writer_trigger_valid)
  );

  snapshot_fifo u_fifo (
    .wr_clk   (dp_clk),
    .wr_write (fifo_write),
    .wr_data  (fifo_data),
    .wr_full  (fifo_full),
    .rd_clk   (clk),
    .rd_pop   (pop),
    .rd_data  (pop_data),
    .rd_level (level),
    .rd_flush (flush)
  );

  // CROSSINGS FROM THE DATAPATH
  logic active_seen, finished_seen, triggered_seen, level_cause_seen, overflow_seen, trigger_valid_seen;

  sync_bit u_active    (.clk, .d(writer_active),      .q(active_seen));
  sync_bit u_finished  (.clk, .d(writer_finished),    .q(finished_seen));
  sync_bit u_triggered (.clk, .d(writer_triggered),   .q(triggered_seen));
  sync_bit u_cause     (.clk, .d(writer_level_cause), .q(level_cause_seen));
  sync_bit u_overflow  (.clk, .d(writer_overflow),    .q(overflow_seen));
  sync_bit u_valid     (.clk, .d(writer_trigger_valid), .q(trigger_valid_seen));

  // The writer holds its trigger address from the trigger on, and sets triggered on the same edge.
  // The address is taken once, in the cycle after triggered is first seen, and never straight
  // from the datapath into the read data. A datapath reset clears the address there, which the
  // read data follows through trigger_valid.
  /* verilator lint_off PROCASSINIT */
  logic        triggered_last  = 1'b0;
  logic [22:0] trigger_address = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    triggered_last <= triggered_seen;
    if (triggered_seen && !triggered_last) trigger_address <= writer_trigger_address;
  end

  // CAPTURE CONTROL
  typedef enum logic [2:0] {C_IDLE, C_PREPARE, C_START, C_RUN, C_ABORT, C_DONE} cstate_t;

  cstate_t            state;
  logic [4:0]         settle;
  logic [PAGE_BITS:0] page_count;                 // pages written since the arm
  logic               wrapped, aborted, busy, done;

  assign busy = state == C_PREPARE || state == C_START || state == C_RUN || state == C_ABORT;
  assign done = state == C_DONE;

  // The trigger toggle is never reset, so that a reset never looks like a trigger
  /* verilator lint_off PROCASSINIT */
  logic toggle_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (host_trigger && busy) toggle_q <= ~toggle_q;
  end

  assign trigger_toggle = toggle_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= C_IDLE;
      settle     <= '0;
      enable     <= 1'b0;
      flush      <= 1'b0;
      page_count <= '0;
      wrapped    <= 1'b0;
      aborted    <= 1'b0;
    end else begin
      flush <= 1'b0;

      if (page_accept) begin
        page_count <= page_count + 1'b1;
        if (page_count[PAGE_BITS-1:0] == '1) wrapped <= 1'b1;
      end

      case (state)
        C_IDLE, C_DONE: if (arm) begin
          page_count <= '0;
          wrapped    <= 1'b0;
          aborted    <= 1'b0;
          settle     <= 5'(2 * SETTLE);
          state      <= C_PREPARE;
        end

        // Empty the FIFO while the writer is idle, then let its pointer view settle
        C_PREPARE: begin
          if (stop) begin
            aborted <= 1'b1;
            state   <= C_DONE;
          end else if (!init_done || active_seen) begin
            settle <= 5'(2 * SETTLE);
          end else begin
            settle <= settle - 1'b1;
            if (settle == 5'(SETTLE)) flush <= 1'b1;
            if (settle == 5'd1) begin
              enable <= 1'b1;
              state  <= C_START;
            end
          end
        end

        C_START: begin
          if (stop) begin
            enable <= 1'b0;
            state  <= C_ABORT;
          end else if (active_seen) begin
            state <= C_RUN;
          end
        end

        C_RUN: begin
          if (stop || !active_seen) begin
            enable <= 1'b0;
            state  <= C_ABORT;
          end else if (finished_seen && level == '0 && !page_busy && !page_accept) begin
            enable <= 1'b0;
            state  <= C_DONE;
          end
        end

        // A running page burst ends first, and the words left in the FIFO are dropped at the next arm
        C_ABORT: begin
          aborted <= 1'b1;
          if (!page_busy && !page_accept && !active_seen) state <= C_DONE;
        end

        default: state <= C_IDLE;
      endcase
    end
  end

  assign page_request = state == C_RUN && level >= 11'(PAGE_WORDS) && !page_busy && !page_accept;
  assign page_address = 14'(page_count[PAGE_BITS-1:0]);

  // READBACK
  // One word is fetched ahead while the capture is stopped. A SNAP_DATA read takes it and
  // starts the fetch of the next address.
  logic [22:0] address;
  logic        fetched, fetching, discard, read_error;
  logic [31:0] fetched_word;
  logic        address_write, data_read, status_write;

  assign address_write = rq_valid && rq_write && rq_addr == ADDR_ADDRESS;
  assign data_read     = rq_valid && !rq_write && rq_addr == ADDR_DATA;
  assign status_write  = rq_valid && rq_write && rq_addr == ADDR_STATUS;

  assign read_request = done && !fetched && !fetching;
  assign read_address = address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      address      <= '0;
      fetched      <= 1'b0;
      fetching     <= 1'b0;
      discard      <= 1'b0;
      fetched_word <= '0;
      read_error   <= 1'b0;
    end else begin
      if (read_accept) begin
        fetching <= 1'b1;
        discard  <= 1'b0;
      end
      if (read_valid) begin
        fetching <= 1'b0;
        if (!discard) begin
          fetched      <= 1'b1;
          fetched_word <= read_data;
        end
      end

      if (address_write) begin
        address <= rq_wdata[22:0];
        fetched <= 1'b0;
        if (fetching || read_accept) discard <= 1'b1;
      end else if (data_read) begin
        if (done && fetched) begin
          address <= address + 1'b1;
          fetched <= 1'b0;
        end else begin
          read_error <= 1'b1;
        end
      end

      if (status_write || (arm && !busy)) read_error <= 1'b0;
      if (state != C_DONE) fetched <= 1'b0;
    end
  end

  // REGISTER READ
  logic [31:0] status_word, end_word, trigger_word;

  assign status_word  = {23'd0, level_cause_seen, init_done, read_error, overflow_seen, aborted,
                         wrapped, triggered_seen, done, busy};
  assign end_word     = {9'd0, 23'({page_count[PAGE_BITS-1:0], 9'd0})};
  assign trigger_word = trigger_valid_seen ? {9'd0, 23'(trigger_address[RING_BITS-1:0])} : 32'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rq_rdata <= '0;
    end else if (rq_valid) begin
      rq_rdata <= '0;
      if (!rq_write) begin
        case (rq_addr)
          ADDR_CTRL:    rq_rdata <= {2'b00, post_pages, 7'd0, level_enable, antenna, source, 4'd0};
          ADDR_STATUS:  rq_rdata <= status_word;
          ADDR_ADDRESS: rq_rdata <= {9'd0, address};
          ADDR_DATA:    rq_rdata <= (done && fetched) ? fetched_word : 32'd0;
          ADDR_END:     rq_rdata <= end_word;
          ADDR_TRIGGER: rq_rdata <= trigger_word;
          default:      rq_rdata <= '0;
        endcase
      end
    end
  end

endmodule
