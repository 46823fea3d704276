// Datapath domain: timeline, front ends, FFTs, stores and the per-bin pass chain.
module datapath
  import cambric_pkg::*;
#(
  parameter int LAYERS = 1
) (
  input  logic              clk,
  input  logic              rst_first,      // first flop of the datapath reset tree
  input  logic              strobe_ref,
  output timeline_t         tl,
  input  adc_sample_t [3:0] sample,
  input  logic [3:0]        antenna_ok,
  input  logic              fault_freeze,
  input  logic              rq_valid,
  input  logic              rq_write,
  input  logic [11:0]       rq_addr,
  input  logic [31:0]       rq_wdata,
  output logic [31:0]       rq_rdata,
  output logic              hist_rq_valid,
  output logic              hist_rq_write,
  output logic [11:0]       hist_rq_addr,
  output logic [31:0]       hist_rq_wdata,
  input  logic [31:0]       hist_rq_rdata,
  output logic              out_valid,
  output pass_info_t        out_info,
  output out_word_t [1:0][LAYERS-1:0] out_word,
  output logic              frozen
);

  localparam int READ_LATENCY = 3;

  // RESET COPIES
  // Each unit takes a kept copy of the reset tree's first flop, placed among its own loads, so
  // no single net reaches the whole datapath. All copies leave reset on the same edge as the
  // copies of the other datapath-domain units at the top level.
  logic       rst;                        // the pass chain's own registers here
  logic       rst_regs, rst_tl, rst_pass, rst_store, rst_pilot, rst_table, rst_comb, rst_cov, rst_factor;
  logic [1:0] rst_fe, rst_fft;

  reset_copy u_rst        (.clk, .src(rst_first), .rst(rst));
  reset_copy u_rst_regs   (.clk, .src(rst_first), .rst(rst_regs));
  reset_copy u_rst_tl     (.clk, .src(rst_first), .rst(rst_tl));
  reset_copy u_rst_pass   (.clk, .src(rst_first), .rst(rst_pass));
  reset_copy u_rst_store  (.clk, .src(rst_first), .rst(rst_store));
  reset_copy u_rst_pilot  (.clk, .src(rst_first), .rst(rst_pilot));
  reset_copy u_rst_table  (.clk, .src(rst_first), .rst(rst_table));
  reset_copy u_rst_comb   (.clk, .src(rst_first), .rst(rst_comb));
  reset_copy u_rst_cov    (.clk, .src(rst_first), .rst(rst_cov));
  reset_copy u_rst_factor (.clk, .src(rst_first), .rst(rst_factor));

  for (genvar u = 0; u < 2; u++) begin : g_rst
    reset_copy u_fe  (.clk, .src(rst_first), .rst(rst_fe[u]));
    reset_copy u_fft (.clk, .src(rst_first), .rst(rst_fft[u]));
  end

  // RETAINED RAM WRITE GUARDS
  // Sampled copies of the reset: they block retained-RAM writes from the first edge of a
  // reset, through registers that the reset itself never clears.
  logic guard, cov_freeze;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    guard      <= rst;
    cov_freeze <= rst || frozen;
  end
  /* verilator lint_on SYNCASYNCNET */

  // REGISTERS
  dp_settings_t settings;
  logic         swap_write, slip;
  logic         table_valid;
  logic [31:0]  table_rdata;
  logic [1:0]   below_floor_count;
  logic         est_bank, table_bank, swap_pending, swap_due, band_in_use;
  logic [7:0]   swap_frame;

  dp_regs u_regs (
    .clk, .rst(rst_regs), .freeze(guard),
    .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rq_rdata,
    .hist_rq_valid, .hist_rq_write, .hist_rq_addr, .hist_rq_wdata, .hist_rq_rdata,
    .table_valid, .table_rdata,
    .settings, .swap_write, .below_floor_valid(below_floor_count), .slip,
    .running(tl.running), .frame(tl.frame), .frozen, .fault_freeze, .antenna_ok,
    .est_bank, .table_bank, .swap_pending, .swap_frame, .swap_due, .band_in_use
  );

  // TIMELINE
  dp_timeline u_timeline (
    .clk, .rst(rst_tl), .strobe_ref, .frame_len(settings.frame_len), .tl, .slip
  );

  // FRONT ENDS AND FFTS
  logic    [1:0]      fe_valid, fe_antenna, fe_first, fe_stop;
  logic    [1:0]      fe_bank;
  cplx16_t [1:0]      fe_data;
  logic    [1:0]      fft_valid, fft_antenna;
  logic    [1:0][9:0] fft_out_bin;
  logic    [1:0][7:0] fft_symbol;
  cplx16_t [1:0]      fft_data;
  logic    [1:0]      fft_bank;

  for (genvar u = 0; u < 2; u++) begin : g_unit
    front_end #(.UNIT(u)) u_front_end (
      .clk, .rst(rst_fe[u]), .tl,
      .sample(sample[2*u+1 -: 2]),
      .timing_adv(u == 0 ? settings.timing_adv0 : settings.timing_adv1),
      .nco_freq(u == 0 ? settings.nco_freq0 : settings.nco_freq1),
      .out_valid(fe_valid[u]), .out_antenna(fe_antenna[u]), .out_first(fe_first[u]),
      .out_stop(fe_stop[u]),
      .out_bank(fe_bank[u]), .out_data(fe_data[u])
    );

    fft1024 #(.UNIT(1'(u))) u_fft (
      .clk, .rst(rst_fft[u]),
      .in_valid(fe_valid[u]), .in_antenna(fe_antenna[u]), .in_first(fe_first[u]),
      .in_stop(fe_stop[u]),
      .in_symbol(8'(fe_bank[u])), .in_data(fe_data[u]), .scale(settings.fft_scale),
      .out_valid(fft_valid[u]), .out_antenna(fft_antenna[u]), .out_bin(fft_out_bin[u]),
      .out_symbol(fft_symbol[u]), .out_data(fft_data[u])
    );

    assign fft_bank[u] = fft_symbol[u][0];      // the FFT's symbol tag carries the store bank
  end

  // PASS CONTROL
  logic       lead_valid, pass_valid, bad;
  pass_info_t lead_info, pass_info;

  assign bad = fault_freeze || !(&antenna_ok);

  pass_ctrl u_pass (
    .clk, .rst(rst_pass), .tl, .band(settings.band), .bad,
    .swap_write, .swap_frame_in(rq_wdata[7:0]),
    .lead_valid, .lead_info, .valid(pass_valid), .info(pass_info),
    .frozen, .est_bank, .table_bank, .swap_pending, .swap_frame, .swap_due, .band_in_use
  );

  // PASS READS
  antvec_t [1:0]                  y;
  antvec_t [1:0][LAYERS-1:0]      h;
  factor_word_t [1:0]             f;
  logic [1:0][LAYERS-1:0][2:0]    modulation;

  symbol_store u_store (
    .clk, .rst(rst_store),
    .wr_valid(fft_valid), .wr_antenna(fft_antenna), .wr_bin(fft_out_bin), .wr_bank(fft_bank),
    .wr_data(fft_data),
    .rd_valid(pass_valid), .rd_pair(pass_info.grid_pair), .rd_bank(pass_info.store_bank),
    .rd_y(y)
  );

  pilot_estimator #(.LAYERS(LAYERS)) u_pilot (
    .clk, .rst(rst_pilot), .freeze(guard), .in_valid(pass_valid), .in_info(pass_info), .in_y(y),
    .rd_h(h)
  );

  alloc_table #(.LAYERS(LAYERS)) u_table (
    .clk, .rst(rst_table), .freeze(guard), .lead_valid, .lead_info, .rd_mod(modulation),
    .host_bank(!table_bank), .host_valid(table_valid), .host_write(rq_write),
    .host_addr(rq_addr), .host_wdata(rq_wdata), .host_rdata(table_rdata)
  );

  // Factor store write side, from the factor engine below
  logic               factor_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  pass_info_t         factor_info;        // only the grid pair is used here
  /* verilator lint_on UNUSEDSIGNAL */
  factor_word_t [1:0] factor_f;
  logic [1:0]         factor_below;

  factor_store u_factor_store (
    .clk, .freeze(guard),
    .rd_valid(pass_valid), .rd_pair(pass_info.grid_pair), .rd_f(f),
    .wr_valid(factor_valid), .wr_pair(factor_info.grid_pair), .wr_f(factor_f)
  );

  // Pass record delayed to the read data
  logic       [READ_LATENCY:1] read_valid;
  pass_info_t [READ_LATENCY:1] read_info;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_valid <= '0;
    else     read_valid <= {read_valid[READ_LATENCY-1:1], pass_valid};
  end

  always_ff @(posedge clk) read_info <= {read_info[READ_LATENCY-1:1], pass_info};

  // COMBINER
  logic               comb_valid;
  pass_info_t         comb_info;
  out_word_t [1:0][LAYERS-1:0] comb_word;
  antvec_t [1:0]      comb_e;

  combiner #(.LAYERS(LAYERS)) u_combiner (
    .clk, .rst(rst_comb),
    .in_valid(read_valid[READ_LATENCY]), .in_info(read_info[READ_LATENCY]),
    .in_y(y), .in_f(f), .in_h(h), .in_mod(modulation),
    .out_valid(comb_valid), .out_info(comb_info), .out_word(comb_word), .out_e(comb_e)
  );

  // OUTPUT WORDS
  // Invalid symbols carry all-zero words, and so do the edge pairs of a pass with edge_zero.
  // The edge test is registered from the record of the pair before, whose q + 1 is the next
  // pair's q within a pass, so it is not in front of the word register. The first pair of a
  // pass with edge_zero is q = 0 and always an edge pair, because only a pass at 816 bins sets
  // it. The words are loaded with comb_valid alone, since the test moves on after it.
  logic next_edge, send_word;

  always_ff @(posedge clk)
    next_edge <= comb_info.grid_pair < 9'(EDGE_PAIRS - 1)
                 || comb_info.grid_pair >= 9'(MAX_PAIRS - EDGE_PAIRS - 1);

  assign send_word = comb_info.out_valid && !(comb_info.edge_zero && (comb_info.first || next_edge));

  // No reset on the pair strobe, which writes the output slots' kept tags and counts
  /* verilator lint_off PROCASSINIT */
  logic out_valid_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign out_valid = out_valid_q;

  always_ff @(posedge clk) begin
    out_valid_q <= comb_valid;
    out_info    <= comb_info;
    if (comb_valid) out_word <= send_word ? comb_word : '0;
  end

  // COVARIANCE AND FACTORIZATION
  logic            cov_valid;
  pass_info_t      cov_info;
  cov_word_t [1:0] cov_r;

  cov_accum u_cov (
    .clk, .rst(rst_cov), .freeze(cov_freeze), .mu(settings.cov_mu),
    .in_valid(comb_valid), .in_info(comb_info), .in_e(comb_e),
    .out_valid(cov_valid), .out_info(cov_info), .out_r(cov_r)
  );

  factor_engine u_factor (
    .clk, .rst(rst_factor), .loading(settings.loading), .pivot_floor(settings.pivot_floor),
    .in_valid(cov_valid), .in_info(cov_info), .in_r(cov_r),
    .out_valid(factor_valid), .out_info(factor_info), .out_f(factor_f),
    .out_below_floor(factor_below)
  );

  assign below_floor_count = factor_valid ? factor_below : 2'b00;

endmodule
