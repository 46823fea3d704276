// Top level of the receive combiner: pins, clocks, resets and unit wiring.
module cambric_top
  import cambric_pkg::*;
#(
  parameter int LAYERS = 1
) (
  input  logic [3:0]  adc_dco,          // bit clocks
  input  logic [3:0]  adc_fco,          // frame-clock lanes
  input  logic [15:0] adc_data,         // lane 4*a + l of ADC a
  input  logic        ref_clk,          // 30.72 MHz from the site timing unit
  input  logic        frame_strobe,     // synchronous to ref_clk, into its I/O register only
  input  logic        osc_clk,          // 25 MHz local oscillator
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic [7:0]  link_data,        // LVDS
  output logic        link_clk,
  output logic        link_frame,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  output logic        status_led_n,
  output logic        host_irq_n
);

  // CLOCKS
  logic dp_clk, link_edge_clk, sdram_clock, ctrl_clk;
  logic ref_locked, osc_locked, ref_toggle;
  logic link_domain_clk;

  clock_gen u_clock_gen (
    .ref_clk       (ref_clk),
    .osc_clk       (osc_clk),
    .dp_clk        (dp_clk),
    .link_edge_clk (link_edge_clk),
    .ref_locked    (ref_locked),
    .ref_toggle    (ref_toggle),
    .sdram_clk     (sdram_clock),
    .ctrl_clk      (ctrl_clk),
    .osc_locked    (osc_locked)
  );

  // RESETS
  logic       ctrl_rst, dp_rst_sync, link_rst, sdram_rst;
  logic       link_mute, link_serializer_rst;
  logic [3:0] cap_rst;
  logic [3:0] cap_reset_req;
  logic       dp_reset_req, link_reset_req, sdram_reset_req;
  logic       link_phase_ok;

  reset_ctrl u_reset_ctrl (
    .osc_locked          (osc_locked),
    .ref_locked          (ref_locked),
    .link_phase_ok       (link_phase_ok),
    .ctrl_clk            (ctrl_clk),
    .cap_clk             (adc_dco),
    .dp_clk              (dp_clk),
    .link_clk            (link_domain_clk),
    .sdram_clk           (sdram_clock),
    .cap_reset_req       (cap_reset_req),
    .dp_reset_req        (dp_reset_req),
    .link_reset_req      (link_reset_req),
    .sdram_reset_req     (sdram_reset_req),
    .ctrl_rst            (ctrl_rst),
    .cap_rst             (cap_rst),
    .dp_rst              (dp_rst_sync),
    .link_rst            (link_rst),
    .link_mute           (link_mute),
    .link_serializer_rst (link_serializer_rst),
    .sdram_rst           (sdram_rst)
  );

  // DATAPATH RESET TREE
  // The synchronized datapath reset reaches several thousand flip-flops across the device, and
  // a single net to all of them limited the datapath clock. One flop takes it, and kept copies of
  // that flop reset each unit, so every unit of the domain leaves reset on the same edge, two
  // cycles after the synchronizer. The datapath makes its own copies from dp_rst_first.
  logic       dp_rst_first, dp_rst, dp_rst_link, dp_rst_snap;
  logic [3:0] dp_rst_hist, dp_rst_reader;

  reset_copy u_dp_rst_first (.clk(dp_clk), .src(dp_rst_sync),  .rst(dp_rst_first));
  reset_copy u_dp_rst       (.clk(dp_clk), .src(dp_rst_first), .rst(dp_rst));
  reset_copy u_dp_rst_link  (.clk(dp_clk), .src(dp_rst_first), .rst(dp_rst_link));
  reset_copy u_dp_rst_snap  (.clk(dp_clk), .src(dp_rst_first), .rst(dp_rst_snap));

  for (genvar a = 0; a < 4; a++) begin : g_dp_rst
    reset_copy u_hist   (.clk(dp_clk), .src(dp_rst_first), .rst(dp_rst_hist[a]));
    reset_copy u_reader (.clk(dp_clk), .src(dp_rst_first), .rst(dp_rst_reader[a]));
  end

  // FRAME STROBE
  logic       strobe_ref, strobe_link_n, ref_slot;
  logic [3:0] strobe_capture;

  strobe_input u_strobe_input (
    .clk            (dp_clk),
    .ref_locked     (ref_locked),
    .pin            (frame_strobe),
    .ref_slot       (ref_slot),
    .strobe_ref     (strobe_ref),
    .strobe_capture (strobe_capture),
    .strobe_link_n  (strobe_link_n)
  );

  // CAPTURE
  timeline_t         tl;
  adc_sample_t [3:0] sample;
  logic [3:0]        antenna_ok, cap_toggle;

  logic [3:0][4:0]   fifo_addr, fifo_gray;
  logic [3:0][25:0]  fifo_data;
  logic [3:0]        fifo_running;
  logic [3:0][7:0]   error_gray, align_gray;
  logic [3:0][7:0]   pattern_errors, alignments, slips;

  // The reader's fault pulse is for testbenches, its count is in HIST_STATUS
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar a = 0; a < 4; a++) begin : g_adc
    adc_capture u_capture (
      .clk        (adc_dco[a]),
      .rst        (cap_rst[a]),
      .lane       (adc_data[4*a +: 4]),
      .frame_lane (adc_fco[a]),
      .strobe     (strobe_capture[a]),
      .rd_addr    (fifo_addr[a]),
      .rd_data    (fifo_data[a]),
      .wr_gray    (fifo_gray[a]),
      .running    (fifo_running[a]),
      .error_gray (error_gray[a]),
      .align_gray (align_gray[a]),
      .activity   (cap_toggle[a])
    );

    capture_reader u_reader (
      .clk            (dp_clk),
      .rst            (dp_rst_reader[a]),
      .tl             (tl),
      .rd_addr        (fifo_addr[a]),
      .rd_data        (fifo_data[a]),
      .wr_gray        (fifo_gray[a]),
      .wr_running     (fifo_running[a]),
      .wr_error_gray  (error_gray[a]),
      .wr_align_gray  (align_gray[a]),
      .sample         (sample[a]),
      .antenna_ok     (antenna_ok[a]),
      .fault          (),
      .pattern_errors (pattern_errors[a]),
      .alignments     (alignments[a]),
      .slips          (slips[a])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // HISTORY BUFFERS
  logic              hist_rq_valid, hist_rq_write;
  logic [11:0]       hist_rq_addr;
  logic [31:0]       hist_rq_wdata, hist_rq_rdata;
  logic [3:0][31:0]  hist_rdata;
  logic [3:0]        hist_trigger;
  logic              hist_trigger_any;

  assign hist_trigger_any = |hist_trigger;

  for (genvar a = 0; a < 4; a++) begin : g_history
    history_buffer #(.ANTENNA(2'(a))) u_history (
      .clk            (dp_clk),
      .rst            (dp_rst_hist[a]),
      .tick           (tl.tick),
      .sample         (sample[a]),
      .antenna_ok     (antenna_ok[a]),
      .pattern_errors (pattern_errors[a]),
      .alignments     (alignments[a]),
      .slips          (slips[a]),
      .trigger_out    (hist_trigger[a]),
      .trigger_in     (hist_trigger_any),
      .rq_valid       (hist_rq_valid),
      .rq_write       (hist_rq_write),
      .rq_addr        (hist_rq_addr),
      .rq_wdata       (hist_rq_wdata),
      .rq_rdata       (hist_rdata[a])
    );
  end

  assign hist_rq_rdata = hist_rdata[0] | hist_rdata[1] | hist_rdata[2] | hist_rdata[3];

  // DATAPATH
  logic                         fault_freeze;
  logic [3:0]                   adc_lost;
  logic                         ref_lost;
  logic                         dp_rq_valid, dp_rq_write;
  logic [11:0]                  dp_rq_addr;
  logic [31:0]                  dp_rq_wdata, dp_rq_rdata;
  logic                         out_valid;
  pass_info_t                   out_info;
  out_word_t [1:0][LAYERS-1:0]  out_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         dp_frozen;          // no consumer at the top level yet
  /* verilator lint_on UNUSEDSIGNAL */

  // The loss flags are combined in their own domain, so the synchronizer sees one glitch-free flop
  logic any_loss;

  always_ff @(posedge ctrl_clk) any_loss <= ref_lost || |adc_lost;

  sync_bit u_fault_sync (.clk(dp_clk), .d(any_loss), .q(fault_freeze));

  datapath #(.LAYERS(LAYERS)) u_datapath (
    .clk           (dp_clk),
    .rst_first     (dp_rst_first),
    .strobe_ref    (strobe_ref),
    .tl            (tl),
    .sample        (sample),
    .antenna_ok    (antenna_ok),
    .fault_freeze  (fault_freeze),
    .rq_valid      (dp_rq_valid),
    .rq_write      (dp_rq_write),
    .rq_addr       (dp_rq_addr),
    .rq_wdata      (dp_rq_wdata),
    .rq_rdata      (dp_rq_rdata),
    .hist_rq_valid (hist_rq_valid),
    .hist_rq_write (hist_rq_write),
    .hist_rq_addr  (hist_rq_addr),
    .hist_rq_wdata (hist_rq_wdata),
    .hist_rq_rdata (hist_rq_rdata),
    .out_valid     (out_valid),
    .out_info      (out_info),
    .out_word      (out_word),
    .frozen        (dp_frozen)
  );

  // OUTPUT LINK
  logic        link_rq_valid, link_rq_write;
  logic [11:0] link_rq_addr;
  logic [31:0] link_rq_wdata, link_rq_rdata;

  output_link #(.LAYERS(LAYERS)) u_output_link (
    .dp_clk         (dp_clk),
    .dp_rst         (dp_rst_link),
    .ref_locked     (ref_locked),
    .ref_toggle     (ref_toggle),
    .out_valid      (out_valid),
    .out_info       (out_info),
    .out_word       (out_word),
    .phase_ok       (link_phase_ok),
    .ref_slot       (ref_slot),
    .edge_clk       (link_edge_clk),
    .link_clk       (link_domain_clk),
    .link_rst       (link_rst),
    .link_mute      (link_mute),
    .serializer_rst (link_serializer_rst),
    .strobe_link_n  (strobe_link_n),
    .rq_valid       (link_rq_valid),
    .rq_write       (link_rq_write),
    .rq_addr        (link_rq_addr),
    .rq_wdata       (link_rq_wdata),
    .rq_rdata       (link_rq_rdata),
    .tx_data        (link_data),
    .tx_clk         (link_clk),
    .tx_frame       (link_frame)
  );

  // CONTROL
  logic [3:0]       qspi_io_in, qspi_io_out;
  logic             qspi_io_oe;
  logic [3:1]       xq_start, xq_ready, xq_done, xq_error;
  logic             xq_write;
  logic [11:0]      xq_addr;
  logic [31:0]      xq_wdata;
  logic [3:1][31:0] xq_rdata;
  logic             fault_irq, status_ok;

  assign qspi_io    = qspi_io_oe ? qspi_io_out : 4'bzzzz;
  assign qspi_io_in = qspi_io;

  control #(.LAYERS(LAYERS)) u_control (
    .clk             (ctrl_clk),
    .rst             (ctrl_rst),
    .qspi_sck        (qspi_sck),
    .qspi_cs_n       (qspi_cs_n),
    .qspi_io_in      (qspi_io_in),
    .qspi_io_out     (qspi_io_out),
    .qspi_io_oe      (qspi_io_oe),
    .xq_start        (xq_start),
    .xq_write        (xq_write),
    .xq_addr         (xq_addr),
    .xq_wdata        (xq_wdata),
    .xq_ready        (xq_ready),
    .xq_done         (xq_done),
    .xq_error        (xq_error),
    .xq_rdata        (xq_rdata),
    .cap_toggle      (cap_toggle),
    .ref_toggle      (ref_toggle),
    .ref_locked      (ref_locked),
    .link_phase_ok   (link_phase_ok),
    .adc_lost        (adc_lost),
    .ref_lost        (ref_lost),
    .cap_reset_req   (cap_reset_req),
    .dp_reset_req    (dp_reset_req),
    .link_reset_req  (link_reset_req),
    .sdram_reset_req (sdram_reset_req),
    .fault_irq       (fault_irq),
    .status_ok       (status_ok)
  );

  assign status_led_n = !status_ok;
  assign host_irq_n   = !fault_irq;

  // REGISTER CROSSINGS
  logic [3:1]       domain_clk, domain_rst;
  logic [3:1]       rq_valid, rq_write;
  logic [3:1][11:0] rq_addr;
  logic [3:1][31:0] rq_wdata;
  logic [3:1][31:0] rq_rdata;

  assign domain_clk = {sdram_clock, link_domain_clk, dp_clk};
  assign domain_rst = {sdram_rst, link_rst, dp_rst};

  for (genvar d = 1; d < 4; d++) begin : g_xing
    reg_xing #(.READ_DELAY(d == 1 ? 6 : 2)) u_xing (
      .ctrl_clk (ctrl_clk),
      .ctrl_rst (ctrl_rst),
      .start    (xq_start[d]),
      .write    (xq_write),
      .addr     (xq_addr),
      .wdata    (xq_wdata),
      .ready    (xq_ready[d]),
      .done     (xq_done[d]),
      .error    (xq_error[d]),
      .rdata    (xq_rdata[d]),
      .clk      (domain_clk[d]),
      .rst      (domain_rst[d]),
      .rq_valid (rq_valid[d]),
      .rq_write (rq_write[d]),
      .rq_addr  (rq_addr[d]),
      .rq_wdata (rq_wdata[d]),
      .rq_rdata (rq_rdata[d])
    );
  end

  assign dp_rq_valid   = rq_valid[1];
  assign dp_rq_write   = rq_write[1];
  assign dp_rq_addr    = rq_addr[1];
  assign dp_rq_wdata   = rq_wdata[1];
  assign link_rq_valid = rq_valid[2];
  assign link_rq_write = rq_write[2];
  assign link_rq_addr  = rq_addr[2];
  assign link_rq_wdata = rq_wdata[2];

  assign rq_rdata[1] = dp_rq_rdata;
  assign rq_rdata[2] = link_rq_rdata;

  // SNAPSHOT AND SDRAM
  logic        sdram_init_done, page_request, page_accept, page_busy, page_pop;
  logic [13:0] page_address;
  logic [31:0] page_data;
  logic        read_request, read_accept, read_valid;
  logic [22:0] read_address;
  logic [31:0] read_data;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_oe;

  snapshot #(.LAYERS(LAYERS)) u_snapshot (
    .dp_clk        (dp_clk),
    .dp_rst        (dp_rst_snap),
    .tl            (tl),
    .sample        (sample),
    .out_valid     (out_valid),
    .out_info      (out_info),
    .out_word      (out_word),
    .level_trigger (hist_trigger_any),
    .clk           (sdram_clock),
    .rst           (sdram_rst),
    .rq_valid      (rq_valid[3]),
    .rq_write      (rq_write[3]),
    .rq_addr       (rq_addr[3]),
    .rq_wdata      (rq_wdata[3]),
    .rq_rdata      (rq_rdata[3]),
    .init_done     (sdram_init_done),
    .page_request  (page_request),
    .page_address  (page_address),
    .page_accept   (page_accept),
    .page_busy     (page_busy),
    .pop           (page_pop),
    .pop_data      (page_data),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_accept   (read_accept),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  sdram_ctrl u_sdram_ctrl (
    .clk          (sdram_clock),
    .rst          (sdram_rst),
    .init_done    (sdram_init_done),
    .page_request (page_request),
    .page_address (page_address),
    .page_accept  (page_accept),
    .page_busy    (page_busy),
    .pop          (page_pop),
    .pop_data     (page_data),
    .read_request (read_request),
    .read_address (read_address),
    .read_accept  (read_accept),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .dq_out       (sdram_dq_out),
    .dq_oe        (sdram_dq_oe),
    .dq_in        (sdram_dq)
  );

  // The clock leaves inverted, so the SDRAM samples commands and data half a cycle after the
  // pin registers launch them
  ODDRX1F u_sdram_clk (.SCLK(sdram_clock), .RST(sdram_rst), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  assign sdram_dq = sdram_dq_oe ? sdram_dq_out : 'z;

endmodule
