// Datapath registers: settings, counters, status and the table and history access.
module dp_regs
  import cambric_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         freeze,                // sampled reset, blocks the kept settings' writes

  // REQUEST PORT
  input  logic         rq_valid,
  input  logic         rq_write,
  input  logic [11:0]  rq_addr,
  input  logic [31:0]  rq_wdata,
  output logic [31:0]  rq_rdata,              // 6 cycles after rq_valid, from a register

  // HISTORY BUFFERS
  output logic         hist_rq_valid,
  output logic         hist_rq_write,
  output logic [11:0]  hist_rq_addr,
  output logic [31:0]  hist_rq_wdata,
  input  logic [31:0]  hist_rq_rdata,         // 5 cycles after hist_rq_valid

  // ALLOCATION TABLE
  output logic         table_valid,
  input  logic [31:0]  table_rdata,           // 2 cycles after table_valid

  // SETTINGS AND EVENTS
  output dp_settings_t settings,
  output logic         swap_write,
  input  logic [1:0]   below_floor_valid,     // one bit per bin of a factored pair
  input  logic         slip,

  // STATUS
  input  logic         running,
  input  logic [7:0]   frame,
  input  logic         frozen,
  input  logic         fault_freeze,
  input  logic [3:0]   antenna_ok,
  input  logic         est_bank,
  input  logic         table_bank,
  input  logic         swap_pending,
  input  logic [7:0]   swap_frame,
  input  logic         swap_due,
  input  logic         band_in_use
);

  localparam logic [11:0] A_FRAME_LEN    = REG_FRAME_LEN[11:0];
  localparam logic [11:0] A_BAND         = REG_BAND[11:0];
  localparam logic [11:0] A_TIMING_ADV   = REG_TIMING_ADV[11:0];
  localparam logic [11:0] A_NCO_FREQ0    = REG_NCO_FREQ0[11:0];
  localparam logic [11:0] A_NCO_FREQ1    = REG_NCO_FREQ1[11:0];
  localparam logic [11:0] A_FFT_SCALE    = REG_FFT_SCALE[11:0];
  localparam logic [11:0] A_COV_MU       = REG_COV_MU[11:0];
  localparam logic [11:0] A_LOADING      = REG_LOADING[11:0];
  localparam logic [11:0] A_PIVOT_FLOOR  = REG_PIVOT_FLOOR[11:0];
  localparam logic [11:0] A_PIVOT_COUNT  = REG_PIVOT_COUNT[11:0];
  localparam logic [11:0] A_TABLE_SWAP   = REG_TABLE_SWAP[11:0];
  localparam logic [11:0] A_TABLE_ACTIVE = REG_TABLE_ACTIVE[11:0];
  localparam logic [11:0] A_DP_STATUS    = REG_DP_STATUS[11:0];
  localparam logic [11:0] A_SLIP_COUNT   = REG_SLIP_COUNT[11:0];

  // DECODE
  logic history, table_range, write;

  assign history     = (rq_addr >= 12'h00C && rq_addr <= 12'h00E) || rq_addr[11:10] == 2'b11;
  assign table_range = rq_addr[11:10] == 2'b01 || rq_addr[11:8] == 4'h8;
  assign write       = rq_valid && rq_write;

  assign hist_rq_valid = rq_valid && history;
  assign hist_rq_write = rq_write;
  assign hist_rq_addr  = rq_addr;
  assign hist_rq_wdata = rq_wdata;
  assign table_valid   = rq_valid && table_range;

  // SETTINGS
  // Host settings keep their values through a datapath reset, so they have power-up values
  // and no reset.
  /* verilator lint_off PROCASSINIT */
  dp_settings_t settings_q = {
    8'd32,                                // frame_len
    1'b0,                                 // band
    7'd0, 7'd0,                           // timing_adv1, timing_adv0
    32'd0, 32'd0,                         // nco_freq1, nco_freq0
    10'h07F,                              // fft_scale
    4'd4,                                 // cov_mu
    24'h000400,                           // loading
    18'h00100                             // pivot_floor
  };
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (write && !freeze) begin
      case (rq_addr)
        A_FRAME_LEN:   settings_q.frame_len   <= rq_wdata[7:0];
        A_BAND:        settings_q.band        <= rq_wdata[0];
        A_TIMING_ADV:  begin
          settings_q.timing_adv0 <= rq_wdata[6:0];
          settings_q.timing_adv1 <= rq_wdata[14:8];
        end
        A_NCO_FREQ0:   settings_q.nco_freq0   <= rq_wdata;
        A_NCO_FREQ1:   settings_q.nco_freq1   <= rq_wdata;
        A_FFT_SCALE:   settings_q.fft_scale   <= rq_wdata[9:0];
        A_COV_MU:      settings_q.cov_mu      <= rq_wdata[3:0];
        A_LOADING:     settings_q.loading     <= rq_wdata[23:0];
        A_PIVOT_FLOOR: settings_q.pivot_floor <= rq_wdata[17:0];
        default: ;
      endcase
    end
  end

  assign settings   = settings_q;
  assign swap_write = write && !freeze && rq_addr == A_TABLE_SWAP;

  // COUNTERS
  // The factor engine's flags are registered here before the count, because the engine may be
  // placed far from the register port; the count then saturates on the adder's carry.
  logic [31:0] pivot_count;
  logic [15:0] slip_count;
  logic [1:0]  floor_bins;
  logic [32:0] pivot_sum;

  always_ff @(posedge clk) floor_bins <= 2'(below_floor_valid[0]) + 2'(below_floor_valid[1]);

  assign pivot_sum = 33'(pivot_count) + 33'(floor_bins);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pivot_count <= '0;
      slip_count  <= '0;
    end else begin
      if (write && rq_addr == A_PIVOT_COUNT)
        pivot_count <= '0;
      else if (pivot_sum[32])
        pivot_count <= 32'hFFFF_FFFF;
      else
        pivot_count <= pivot_sum[31:0];

      if (write && rq_addr == A_SLIP_COUNT) slip_count <= '0;
      else if (slip && slip_count != 16'hFFFF) slip_count <= slip_count + 16'd1;
    end
  end

  // READ
  // The status inputs come from units all over the device, so they are registered here before
  // the read select, which then has only local inputs. A read shows them one cycle late. The
  // copy is stored inverted, because synthesis would otherwise merge it with other units'
  // registers of the same signals and place the merged register far away. The read select
  // decodes its own inverted copy of the address, because a decode shared with the setting
  // writes was placed by the settings' users across the device.
  logic [11:0] read_addr_n;
  logic [11:0] read_addr;
  logic        read_history, read_table;

  always_ff @(posedge clk) read_addr_n <= ~rq_addr;

  assign read_addr    = ~read_addr_n;
  assign read_history = (read_addr >= 12'h00C && read_addr <= 12'h00E) || read_addr[11:10] == 2'b11;
  assign read_table   = read_addr[11:10] == 2'b01 || read_addr[11:8] == 4'h8;

  logic [31:0] local_q;
  logic [1:0]  source_q;                  // 0 local, 1 table, 2 history
  logic [31:0] local_value;
  logic        running_q, frozen_q, fault_freeze_q, est_bank_q, table_bank_q, swap_pending_q, swap_due_q;
  logic        band_q, band_waiting_q;
  logic [7:0]  frame_q, swap_frame_q;
  logic [3:0]  antenna_ok_q;
  logic [28:0] status_n;

  always_ff @(posedge clk)
    status_n <= ~{running, frame, frozen, fault_freeze, antenna_ok, est_bank, table_bank,
                  swap_pending, swap_due, swap_frame, band_in_use, settings_q.band != band_in_use};

  assign {running_q, frame_q, frozen_q, fault_freeze_q, antenna_ok_q, est_bank_q, table_bank_q,
          swap_pending_q, swap_due_q, swap_frame_q, band_q, band_waiting_q} = ~status_n;

  always_comb begin
    case (read_addr)
      A_FRAME_LEN:    local_value = 32'(settings_q.frame_len);
      A_BAND:         local_value = 32'(settings_q.band);
      A_TIMING_ADV:   local_value = {17'd0, settings_q.timing_adv1, 1'b0, settings_q.timing_adv0};
      A_NCO_FREQ0:    local_value = settings_q.nco_freq0;
      A_NCO_FREQ1:    local_value = settings_q.nco_freq1;
      A_FFT_SCALE:    local_value = 32'(settings_q.fft_scale);
      A_COV_MU:       local_value = 32'(settings_q.cov_mu);
      A_LOADING:      local_value = 32'(settings_q.loading);
      A_PIVOT_FLOOR:  local_value = 32'(settings_q.pivot_floor);
      A_PIVOT_COUNT:  local_value = pivot_count;
      A_TABLE_SWAP:   local_value = {22'd0, swap_due_q, swap_pending_q, swap_frame_q};
      A_TABLE_ACTIVE: local_value = {30'd0, swap_pending_q, table_bank_q};
      A_DP_STATUS:    local_value = {8'd0, frame_q, 4'd0, antenna_ok_q, band_waiting_q, band_q,
                                     swap_pending_q, table_bank_q, est_bank_q, fault_freeze_q,
                                     frozen_q, running_q};
      A_SLIP_COUNT:   local_value = 32'(slip_count);
      default:        local_value = '0;
    endcase
  end

  // The history buffers answer from a register 5 cycles after the request, behind their own
  // copy of the request, their registered read enable and their EBR output registers. The
  // table's RAM output register and local_q, 2 cycles after it, are registered three times more
  // to meet them. The final selection is registered again, so no path from the history buffers
  // at the ADC banks reaches the crossing's capture register in the same cycle.
  logic [2:0][31:0] local_d, table_d;
  logic [2:0][1:0]  source_d;

  always_ff @(posedge clk) begin
    local_q  <= local_value;
    source_q <= read_history ? 2'd2 : read_table ? 2'd1 : 2'd0;
    local_d  <= {local_d[1:0], local_q};
    table_d  <= {table_d[1:0], table_rdata};
    source_d <= {source_d[1:0], source_q};
    case (source_d[2])
      2'd1:    rq_rdata <= table_d[2];
      2'd2:    rq_rdata <= hist_rq_rdata;
      default: rq_rdata <= local_d[2];
    endcase
  end

endmodule
