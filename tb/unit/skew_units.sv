// Register crossings with the units behind them and their resets, wired as at the top level.

// DATAPATH AND HISTORY BUFFERS
module skew_dp
  import cambric_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        clk,
  input  logic        osc_locked,
  input  logic        cause,                       // reference lost
  input  logic        start,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ready,
  output logic        done,
  output logic        error,
  output logic        request,
  output logic        domain_reset
);

  // RESETS
  logic       ctrl_rst, dp_rst_sync, dp_rst_first, dp_rst;
  logic [3:0] dp_rst_hist;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_ctrl u_reset_ctrl (
    .osc_locked, .ref_locked(!cause), .link_phase_ok(1'b1),
    .ctrl_clk, .cap_clk({4{clk}}), .dp_clk(clk), .link_clk(clk), .sdram_clk(clk),
    .cap_reset_req(4'h0), .dp_reset_req(1'b0), .link_reset_req(1'b0), .sdram_reset_req(1'b0),
    .ctrl_rst, .cap_rst(), .dp_rst(dp_rst_sync), .link_rst(), .link_mute(), .link_serializer_rst(),
    .sdram_rst()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  reset_copy u_dp_rst_first (.clk, .src(dp_rst_sync), .rst(dp_rst_first));
  reset_copy u_dp_rst       (.clk, .src(dp_rst_first), .rst(dp_rst));

  for (genvar a = 0; a < 4; a++) begin : g_dp_rst
    reset_copy u_hist (.clk, .src(dp_rst_first), .rst(dp_rst_hist[a]));
  end

  // CROSSING
  logic        rq_valid, rq_write;
  logic [11:0] rq_addr;
  logic [31:0] rq_wdata, rq_rdata;

  reg_xing #(.READ_DELAY(6)) u_xing (
    .ctrl_clk, .ctrl_rst, .start, .write, .addr, .wdata, .ready, .done, .error, .rdata(),
    .clk, .rst(dp_rst), .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rq_rdata
  );

  assign request      = rq_valid;
  assign domain_reset = dp_rst;

  // HISTORY BUFFERS
  timeline_t        tl;
  logic             hist_rq_valid, hist_rq_write;
  logic [11:0]      hist_rq_addr;
  logic [31:0]      hist_rq_wdata, hist_rq_rdata;
  logic [3:0][31:0] hist_rdata;
  logic [3:0]       hist_trigger;

  for (genvar a = 0; a < 4; a++) begin : g_history
    history_buffer #(.ANTENNA(2'(a))) u_history (
      .clk, .rst(dp_rst_hist[a]), .tick(tl.tick), .sample('0), .antenna_ok(1'b1),
      .pattern_errors(8'd0), .alignments(8'd0), .slips(8'd0),
      .trigger_out(hist_trigger[a]), .trigger_in(|hist_trigger),
      .rq_valid(hist_rq_valid), .rq_write(hist_rq_write), .rq_addr(hist_rq_addr),
      .rq_wdata(hist_rq_wdata), .rq_rdata(hist_rdata[a])
    );
  end

  assign hist_rq_rdata = hist_rdata[0] | hist_rdata[1] | hist_rdata[2] | hist_rdata[3];

  // DATAPATH
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 out_valid, frozen;
  pass_info_t           out_info;
  out_word_t [1:0][0:0] out_word;
  /* verilator lint_on UNUSEDSIGNAL */

  datapath #(.LAYERS(1)) u_datapath (
    .clk, .rst_first(dp_rst_first), .strobe_ref(1'b0), .tl, .sample('0), .antenna_ok(4'hF),
    .fault_freeze(1'b0), .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rq_rdata,
    .hist_rq_valid, .hist_rq_write, .hist_rq_addr, .hist_rq_wdata, .hist_rq_rdata,
    .out_valid, .out_info, .out_word, .frozen
  );

endmodule

// SNAPSHOT SETTINGS
module skew_sdram
  import cambric_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        clk,
  input  logic        osc_locked,
  input  logic        cause,                       // SDRAM domain reset requested
  input  logic        start,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ready,
  output logic        done,
  output logic        error,
  output logic        request,
  output logic        domain_reset
);

  logic ctrl_rst, sdram_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_ctrl u_reset_ctrl (
    .osc_locked, .ref_locked(1'b1), .link_phase_ok(1'b1),
    .ctrl_clk, .cap_clk({4{clk}}), .dp_clk(clk), .link_clk(clk), .sdram_clk(clk),
    .cap_reset_req(4'h0), .dp_reset_req(1'b0), .link_reset_req(1'b0), .sdram_reset_req(cause),
    .ctrl_rst, .cap_rst(), .dp_rst(), .link_rst(), .link_mute(), .link_serializer_rst(), .sdram_rst
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        rq_valid, rq_write;
  logic [11:0] rq_addr;
  logic [31:0] rq_wdata, rq_rdata;

  reg_xing #(.READ_DELAY(2)) u_xing (
    .ctrl_clk, .ctrl_rst, .start, .write, .addr, .wdata, .ready, .done, .error, .rdata(),
    .clk, .rst(sdram_rst), .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rq_rdata
  );

  assign request      = rq_valid;
  assign domain_reset = sdram_rst;

  // The datapath side stays in the control reset, since only the SDRAM side's settings are checked
  /* verilator lint_off PINCONNECTEMPTY */
  snapshot #(.LAYERS(1)) u_snapshot (
    .dp_clk(clk), .dp_rst(ctrl_rst), .tl('0), .sample('0), .out_valid(1'b0), .out_info('0),
    .out_word('0), .level_trigger(1'b0),
    .clk, .rst(sdram_rst), .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rq_rdata,
    .init_done(1'b1), .page_request(), .page_address(), .page_accept(1'b0), .page_busy(1'b0),
    .pop(1'b0), .pop_data(), .read_request(), .read_address(), .read_accept(1'b0),
    .read_valid(1'b0), .read_data(32'h0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

// LINK SETTINGS
module skew_link
  import cambric_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        clk,
  input  logic        osc_locked,
  input  logic        cause,                       // link reset requested
  input  logic        start,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ready,
  output logic        done,
  output logic        error,
  output logic        request,
  output logic        domain_reset
);

  logic ctrl_rst, link_rst, link_mute;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_ctrl u_reset_ctrl (
    .osc_locked, .ref_locked(1'b1), .link_phase_ok(1'b1),
    .ctrl_clk, .cap_clk({4{clk}}), .dp_clk(clk), .link_clk(clk), .sdram_clk(clk),
    .cap_reset_req(4'h0), .dp_reset_req(1'b0), .link_reset_req(cause), .sdram_reset_req(1'b0),
    .ctrl_rst, .cap_rst(), .dp_rst(), .link_rst, .link_mute, .link_serializer_rst(), .sdram_rst()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        rq_valid, rq_write;
  logic [11:0] rq_addr;
  logic [31:0] rq_wdata, rq_rdata;

  reg_xing #(.READ_DELAY(2)) u_xing (
    .ctrl_clk, .ctrl_rst, .start, .write, .addr, .wdata, .ready, .done, .error, .rdata(),
    .clk, .rst(link_rst), .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rq_rdata
  );

  assign request      = rq_valid;
  assign domain_reset = link_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  link_tx #(.LAYERS(1)) u_tx (
    .clk, .rst(link_rst), .mute(link_mute), .strobe_link_n(1'b1),
    .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rq_rdata,
    .rd_addr(), .rd_word('0), .tag_symbol('0), .tag_frame('0), .tag_epoch('0), .tag_valid('0),
    .tag_pilot('0), .tag_band('0), .tag_pairs('0), .band(1'b0),
    .lane_nibble(), .clk_nibble(), .frame_nibble()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

// CONTROL REGISTERS
module skew_control
  import cambric_pkg::*;
(
  input  logic       ctrl_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       clk,                          // control is its own domain
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       osc_locked,
  input  logic       cause,                        // PLL_OSC unlocked for a moment
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  input  logic [3:0] qspi_io,
  output logic       ready,
  output logic       request,
  output logic       domain_reset
);

  logic ctrl_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_ctrl u_reset_ctrl (
    .osc_locked(osc_locked && !cause), .ref_locked(1'b1), .link_phase_ok(1'b1),
    .ctrl_clk, .cap_clk({4{ctrl_clk}}), .dp_clk(ctrl_clk), .link_clk(ctrl_clk), .sdram_clk(ctrl_clk),
    .cap_reset_req(4'h0), .dp_reset_req(1'b0), .link_reset_req(1'b0), .sdram_reset_req(1'b0),
    .ctrl_rst, .cap_rst(), .dp_rst(), .link_rst(), .link_mute(), .link_serializer_rst(), .sdram_rst()
  );

  control #(.LAYERS(1)) u_control (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out(), .qspi_io_oe(),
    .xq_start(), .xq_write(), .xq_addr(), .xq_wdata(), .xq_ready(3'b000), .xq_done(3'b000),
    .xq_error(3'b000), .xq_rdata('0),
    .cap_toggle(4'h0), .ref_toggle(1'b0), .ref_locked(1'b1), .link_phase_ok(1'b1),
    .adc_lost(), .ref_lost(), .cap_reset_req(), .dp_reset_req(), .link_reset_req(), .sdram_reset_req(),
    .fault_irq(), .status_ok()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The register bus's own request, which the control unit does not bring out
  assign request      = u_control.local_valid;
  assign ready        = !ctrl_rst;
  assign domain_reset = ctrl_rst;

endmodule
