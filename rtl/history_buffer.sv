// Circular sample history of one antenna, frozen by a trigger and read over the register port.
module history_buffer
  import cambric_pkg::*;
#(
  parameter logic [1:0] ANTENNA = 2'd0
) (
  input  logic        clk,              // datapath
  input  logic        rst,
  input  logic        tick,             // tl.tick
  input  adc_sample_t sample,
  input  logic        antenna_ok,
  input  logic [7:0]  pattern_errors,   // shown in HIST_STATUS when selected
  input  logic [7:0]  alignments,
  input  logic [7:0]  slips,

  output logic        trigger_out,      // threshold or antenna-loss trigger of this antenna
  input  logic        trigger_in,       // OR of every buffer's trigger_out

  input  logic        rq_valid,         // forwarded register port, 0x00C-0x00E and 0xC00-0xFFF
  input  logic        rq_write,
  input  logic [11:0] rq_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rq_wdata,         // unassigned bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rq_rdata          // 5 cycles after rq_valid from a register, zero when not addressed
);

  localparam logic [11:0] ADDR_CTRL   = REG_HIST_CTRL[11:0];
  localparam logic [11:0] ADDR_THRESH = REG_HIST_THRESH[11:0];
  localparam logic [11:0] ADDR_STATUS = REG_HIST_STATUS[11:0];

  localparam logic [2:0] CAUSE_NONE   = 3'd0;
  localparam logic [2:0] CAUSE_HOST   = 3'd1;
  localparam logic [2:0] CAUSE_LEVEL  = 3'd2;
  localparam logic [2:0] CAUSE_LOSS   = 3'd3;
  localparam logic [2:0] CAUSE_OTHER  = 3'd4;

  // HOST SETTINGS
  // Power-up values, kept through a datapath reset. Every buffer holds the same values, but
  // synthesis merges registers that share their input, which would leave one copy of the
  // threshold for four buffers at both ends of the device. Buffers 2 and 3 therefore store
  // their settings inverted (MASK), so there is one copy for buffers 0 and 1 and one for 2 and 3.
  localparam logic [27:0] MASK = {28{ANTENNA[1]}};

  logic        level_enable;           // HIST_CTRL[2]
  logic        loss_enable;            // HIST_CTRL[3]
  logic [1:0]  select;                 // HIST_CTRL[5:4]
  logic [9:0]  post_count;             // HIST_CTRL[25:16]
  logic        post_zero;              // post_count == 0
  logic [11:0] threshold;
  logic [12:0] threshold_neg;          // -threshold, for the level compare

  /* verilator lint_off PROCASSINIT */
  logic        level_enable_s  = 1'b0 ^ MASK[0];
  logic        loss_enable_s   = 1'b1 ^ MASK[0];
  logic [1:0]  select_s        = 2'd0 ^ MASK[1:0];
  logic [9:0]  post_count_s    = 10'd512 ^ MASK[9:0];
  logic        post_zero_s     = 1'b0 ^ MASK[0];
  logic [11:0] threshold_s     = 12'd2047 ^ MASK[11:0];
  logic [12:0] threshold_neg_s = 13'h1801 ^ MASK[12:0];
  /* verilator lint_on PROCASSINIT */

  assign level_enable  = level_enable_s ^ MASK[0];
  assign loss_enable   = loss_enable_s ^ MASK[0];
  assign select        = select_s ^ MASK[1:0];
  assign post_count    = post_count_s ^ MASK[9:0];
  assign post_zero     = post_zero_s ^ MASK[0];
  assign threshold     = threshold_s ^ MASK[11:0];
  assign threshold_neg = threshold_neg_s ^ MASK[12:0];

  // Writes are decoded from registered copies of the request and act one cycle later, because
  // the request comes combinationally from the register port across the device and the arm
  // reaches every capture register of the four buffers. The write registers have no reset, and
  // a sampled copy of the reset blocks the write itself, so that a reset reaching them with
  // skew can stop a write into the kept settings and capture state but never split one.
  /* verilator lint_off PROCASSINIT */
  logic        ctrl_write   = 1'b0;
  logic        thresh_write = 1'b0;
  logic        guard        = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        arm, host_trigger;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] wdata_q;                // bits 15:12 and 31:26 are not fields
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    guard        <= rst;
    ctrl_write   <= rq_valid && rq_write && rq_addr == ADDR_CTRL;
    thresh_write <= rq_valid && rq_write && rq_addr == ADDR_THRESH;
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) wdata_q <= rq_wdata[25:0];

  assign arm          = ctrl_write && !guard && wdata_q[0];
  assign host_trigger = ctrl_write && !guard && wdata_q[1];

  always_ff @(posedge clk) begin
    if (ctrl_write && !guard) begin
      level_enable_s <= wdata_q[2] ^ MASK[0];
      loss_enable_s  <= wdata_q[3] ^ MASK[0];
      select_s       <= wdata_q[5:4] ^ MASK[1:0];
      post_count_s   <= wdata_q[25:16] ^ MASK[9:0];
      post_zero_s    <= (wdata_q[25:16] == 10'd0) ^ MASK[0];
    end
    if (thresh_write && !guard) begin
      threshold_s     <= wdata_q[11:0] ^ MASK[11:0];
      threshold_neg_s <= (13'd0 - {1'b0, wdata_q[11:0]}) ^ MASK[12:0];
    end
  end

  // TRIGGER SOURCES
  // |x| > threshold is tested as x > threshold or x < -threshold on the signed sample, which
  // is the same test for every 12-bit x and puts one carry chain, not two, in the path.
  logic        ok_seen;
  logic [3:0]  over;

  // The hits have no reset, so that the trigger every buffer's capture state sees is a flop output
  /* verilator lint_off PROCASSINIT */
  logic        level_hit = 1'b0;
  logic        loss_hit  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_comb begin
    over[0] = $signed({sample.i[11], sample.i}) > $signed({1'b0, threshold});
    over[1] = $signed({sample.i[11], sample.i}) < $signed(threshold_neg);
    over[2] = $signed({sample.q[11], sample.q}) > $signed({1'b0, threshold});
    over[3] = $signed({sample.q[11], sample.q}) < $signed(threshold_neg);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ok_seen <= 1'b0;
    else     ok_seen <= antenna_ok;
  end

  always_ff @(posedge clk) begin
    level_hit <= level_enable && tick && antenna_ok && |over;
    loss_hit  <= loss_enable && ok_seen && !antenna_ok;
  end

  assign trigger_out = level_hit || loss_hit;

  // CAPTURE AND FREEZE
  // After a trigger, post_count more samples are written and the buffer then holds. The capture
  // state has power-up values and no reset, so a frozen capture survives a datapath reset and
  // only the host re-arms it. The sampled reset stops every change but an arm, so these flops
  // hold from the first edge of a reset.
  //
  // last_write is triggered && remaining == 0, kept as a flop of its own. The write enable and the
  // next state then come from flops, because the trigger inputs pull some of these flops away
  // from the buffer's EBR, and the compare placed between them limited the datapath clock.
  /* verilator lint_off PROCASSINIT */
  logic [9:0] write_address = '0;
  logic [9:0] remaining     = '0;
  logic       triggered     = 1'b0;
  logic       last_write    = 1'b0;
  logic       frozen        = 1'b0;
  logic       full          = 1'b0;
  logic [2:0] cause         = CAUSE_NONE;
  logic       arm_last      = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // The hits seen in the cycle after an arm come from the arm's own sample, which was not written
  // and was judged with the old enables, so they are dropped there, in every buffer alike.
  always_ff @(posedge clk) arm_last <= arm;

  always_ff @(posedge clk) begin
    if (arm) begin
      write_address <= '0;
      triggered     <= 1'b0;
      last_write    <= 1'b0;
      frozen        <= 1'b0;
      full          <= 1'b0;
      cause         <= CAUSE_NONE;
    end else if (!guard) begin
      if (!triggered && (host_trigger || (trigger_in && !arm_last))) begin
        triggered  <= 1'b1;
        remaining  <= post_count;
        last_write <= post_zero;
        cause      <= host_trigger ? CAUSE_HOST
                    : level_hit    ? CAUSE_LEVEL
                    : loss_hit     ? CAUSE_LOSS
                    :                CAUSE_OTHER;
      end

      if (tick && !frozen) begin
        if (last_write) begin
          frozen <= 1'b1;
        end else begin
          write_address <= write_address + 10'd1;
          if (write_address == 10'h3FF) full <= 1'b1;
          if (triggered) begin
            remaining  <= remaining - 10'd1;
            last_write <= (remaining == 10'd1);
          end
        end
      end
    end
  end

  // SAMPLE MEMORY
  // Two EBR, written on every tick until frozen. Host index 0 is the oldest sample. The request
  // is registered before it reaches the EBR, so the read enable is a flop beside the EBR and the
  // read address is formed from local flops: the request comes from the register port's crossing
  // across the device, and its decode into the EBR's CEB in the same cycle limited the datapath
  // clock. The read then goes through the EBR output register, since the buffers' EBR are placed
  // far from the register port and the 4.26 ns read without it left too little of the cycle for
  // the route.
  adc_sample_t read_word;
  logic        selected, write_enable, sample_request;

  // Reads are decoded from this buffer's own registered copy of the request. Kept, because the
  // four buffers' copies would otherwise be merged into one, and synthesis then shared the decode
  // with the register port's own: that decode, placed by the crossing, reached the read enable
  // flop of a buffer at the far ADC bank in one cycle and limited the datapath clock.
  (* keep *) logic        rd_valid_q;
  (* keep *) logic        rd_write_q;
  (* keep *) logic [11:0] rd_addr_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
      rd_write_q <= 1'b0;
    end else begin
      rd_valid_q <= rq_valid;
      rd_write_q <= rq_write;
    end
  end

  always_ff @(posedge clk) rd_addr_q <= rq_addr;
  logic        read_enable;                 // registered request, drives CEB
  logic [9:0]  read_index;                  // registered host index
  logic [9:0]  read_address;

  assign selected = (select == ANTENNA);

  assign write_enable   = tick && !guard && !frozen && !last_write;
  assign sample_request = rd_valid_q && !rd_write_q && selected && rd_addr_q[11:10] == 2'b11;

  // The host reads a frozen buffer. A read of index 0 from a buffer that is not frozen when the
  // request is decoded could meet a write on one address, so it is dropped. A buffer only freezes
  // or is armed between requests, so frozen is the same one cycle later, at the read.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_enable <= 1'b0;
    else     read_enable <= sample_request && !(rd_addr_q[9:0] == 10'd0 && !frozen);
  end

  always_ff @(posedge clk) read_index <= rd_addr_q[9:0];

  assign read_address = write_address + read_index;

  block_ram #(.WIDTH(24), .DEPTH(1024)) u_memory (
    .clk,
    .write      (write_enable),
    .write_addr (write_address),
    .write_data (sample),
    .read       (read_enable),
    .read_addr  (read_address),
    .read_data  (read_word)
  );

  // REGISTER READ
  logic [2:0]  sample_read;
  logic [31:0] register_word, register_word_q, register_word_qq;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sample_read      <= '0;
      register_word    <= '0;
      register_word_q  <= '0;
      register_word_qq <= '0;
    end else begin
      sample_read      <= {sample_read[1:0], sample_request};
      register_word_q  <= register_word;
      register_word_qq <= register_word_q;
      register_word    <= '0;
      if (rd_valid_q && !rd_write_q && selected) begin
        case (rd_addr_q)
          ADDR_CTRL:   register_word <= {6'd0, post_count, 10'd0, select, loss_enable, level_enable, 2'b00};
          ADDR_THRESH: register_word <= {20'd0, threshold};
          ADDR_STATUS: register_word <= {alignments, pattern_errors, slips, 1'b0, cause, antenna_ok, full, triggered, frozen};
          default:     register_word <= '0;
        endcase
      end
    end
  end

  // The EBR output is registered once more before it leaves the unit, since the readers sit far
  // away
  always_ff @(posedge clk) rq_rdata <= sample_read[2] ? {8'd0, read_word} : register_word_qq;

endmodule
