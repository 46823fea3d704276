// Top-level testbench: clocks, ADC serializers, frame strobes, QSPI host and link deserializer.
module tb_top #(
  parameter int LAYERS = 1
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam real REF_PERIOD  = 1.0e6 / 30.72;     // ps
  localparam real OSC_PERIOD  = 1.0e6 / 25.0 * (1.0 - 23.0e-6);  // 23 ppm fast, unrelated to the reference
  localparam real LINK_BIT    = 1.0e6 / 368.64;
  localparam int  HANDOVER    = 2;                 // reference periods from a strobe's edge to its copies

  // PINS
  logic [3:0]  adc_dco;
  logic [3:0]  adc_fco;
  logic [15:0] adc_data;
  logic        ref_clk = 1'b0;
  logic        frame_strobe = 1'b0;
  logic        osc_clk = 1'b0;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  wire  [3:0]  qspi_io;
  logic [7:0]  link_data;
  logic        link_clk;
  logic        link_frame;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        status_led_n, host_irq_n;

  logic [3:0]  host_io = 4'h0;
  logic        host_drive = 1'b0;
  assign qspi_io = host_drive ? host_io : 4'bzzzz;

  // A netlist is elaborated for one layer count and has no parameter left.
`ifdef TB_NETLIST
  cambric_top dut (.*);
`else
  cambric_top #(.LAYERS(LAYERS)) dut (.*);
`endif

  // LOG
  int log_file;
  int failures = 0;
  string case_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = ".";
    log_file = $fopen({case_dir, "/tb.log"}, "w");
  end

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  task automatic fail(input string text);
    failures++;
    $fwrite(log_file, "F %0d %s\n", now_ps(), text);
    $display("FAIL at %0d ps: %s", now_ps(), text);
  endtask

  // REFERENCE CLOCK
  // Edges stay on the k * REF_PERIOD grid. While stopped the pin stays low, as a lost reference.
  real ref_stop_from = -1.0;
  real ref_stop_until = -1.0;

  function automatic logic ref_stopped(input real t);
    return t >= ref_stop_from && t < ref_stop_until;
  endfunction

  initial begin
    longint k;
    real t;
    k = 0;
    forever begin
      t = k * REF_PERIOD;
      #(t - $realtime);
      ref_clk = !ref_stopped(t);
      #(REF_PERIOD / 2.0);
      ref_clk = 1'b0;
      k++;
    end
  end

  // OSCILLATOR
  real osc_stop_until = -1.0;

  initial begin
    longint k;
    real t;
    k = 0;
    forever begin
      t = 3300.0 + k * OSC_PERIOD;
      #(t - $realtime);
      osc_clk = ($realtime < osc_stop_until) ? 1'b0 : 1'b1;
      #(OSC_PERIOD / 2.0);
      osc_clk = 1'b0;
      k++;
    end
  end

  // ADC SERIALIZERS
  for (genvar a = 0; a < 4; a++) begin : g_adc
    tb_adc adc (
      .dco  (adc_dco[a]),
      .fco  (adc_fco[a]),
      .data (adc_data[4 * a +: 4])
    );
  end

  // FRAME STROBES
  // Strobe k rises strobe_delay after ref_clk edge strobe_first + k * strobe_period, or after the
  // edge that frame_symbols gives for the stimulus frames (strobe_edge). A frames command starts a
  // new sequence, so a case can run several in turn.
  longint strobe_first = -1;                       // ref_clk edge of the first strobe
  longint strobe_period = 0;                       // ref_clk cycles
  int     strobe_count = 0;
  int     strobes_sent = 0;
  real    strobe_delay = 2000.0;                   // after the ref_clk edge, as from an output register
  real    strobe_width = REF_PERIOD;

  initial begin
    real t;
    forever begin
      wait (strobes_sent < strobe_count);
      t = strobe_edge(strobes_sent) * REF_PERIOD;
      if (t >= $realtime) begin
        #(t - $realtime);
        // The site timing unit sends no strobe without its reference
        if (!ref_stopped(t) && !strobe_skipped(strobes_sent)) begin
          $fwrite(log_file, "S %0d %0d %0d %0d\n", strobes_sent, now_ps(), longint'(strobe_delay),
                  longint'(strobe_width));
          #(strobe_delay);
          frame_strobe = 1'b1;
          #(strobe_width);
          frame_strobe = 1'b0;
        end
      end
      strobes_sent++;
    end
  end

  // QSPI HOST
  real  sck_period = 100000.0;                     // 10 MHz, the slave's limit
  logic lenient = 1'b0;                            // a read may find the slave in reset

  task automatic sck_cycle();
    #(sck_period / 2.0);
    qspi_sck = 1'b1;
    #(sck_period / 2.0);
    qspi_sck = 1'b0;
  endtask

  task automatic send_nibbles(input logic [31:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      host_io = value[4 * i +: 4];
      sck_cycle();
    end
  endtask

  task automatic qspi_write(input logic [15:0] address, input logic [31:0] value);
    qspi_cs_n = 1'b0;
    host_drive = 1'b1;
    send_nibbles(32'h02, 2);
    send_nibbles({16'h0, address}, 4);
    send_nibbles(value, 8);
    host_drive = 1'b0;
    #(sck_period / 2.0);
    qspi_cs_n = 1'b1;
    $fwrite(log_file, "W %0d %04h %08h\n", now_ps(), address, value);
    #(sck_period * 1.5);
  endtask

  // The host samples the response 5 ns ahead of each rising edge, its own setup time.
  task automatic qspi_read(input logic [15:0] address, output logic [31:0] value, output logic error);
    logic [3:0] status;
    qspi_cs_n = 1'b0;
    host_drive = 1'b1;
    send_nibbles(32'h0B, 2);
    send_nibbles({16'h0, address}, 4);
    host_drive = 1'b0;
    for (int i = 0; i < 4; i++) sck_cycle();
    value = 32'h0;
    for (int i = 0; i < 9; i++) begin
      #(sck_period / 2.0 - 5000.0);
      if (i == 0) status = qspi_io;
      else        value = {value[27:0], qspi_io};
      #(5000.0);
      qspi_sck = 1'b1;
      #(sck_period / 2.0);
      qspi_sck = 1'b0;
    end
    #(sck_period / 2.0);
    qspi_cs_n = 1'b1;
    error = (status !== 4'b1010);
    if (status !== 4'b1010 && status !== 4'b1011 && !lenient)
      fail($sformatf("read %04h: status nibble %b", address, status));
    $fwrite(log_file, "R %0d %04h %08h %0d\n", now_ps(), address, value, error);
    #(sck_period * 1.5);
  endtask

  // LINK DESERIALIZER
  // Each lane is sampled at the centre of its four bits after every rising edge of link_clk, and
  // every link cycle is logged for the checker.
  logic [3:0] rx_lane [10];

  always @(posedge link_clk) begin
    real start;
    logic [3:0] lanes [10];
    start = $realtime;
    for (int j = 0; j < 4; j++) begin
      #(start + (j + 0.5) * LINK_BIT - $realtime);
      for (int l = 0; l < 8; l++) lanes[l][3 - j] = link_data[l];
      lanes[8][3 - j] = link_frame;
      lanes[9][3 - j] = link_clk;
    end
    $fwrite(log_file, "L %0d %h %h%h%h%h%h%h%h%h %h\n", longint'(start), lanes[8],
            lanes[7], lanes[6], lanes[5], lanes[4], lanes[3], lanes[2], lanes[1], lanes[0], lanes[9]);
  end

  // LINK PIN TIMING
  // A pin of the ten pairs may change only on a bit boundary of the link cycle that the last
  // rising edge of link_clk started, or at the start of the next one, and link_clk may fall only
  // at bit 2. Anything else is a link cycle cut short. The models have no delays, so a boundary is
  // exact to rounding. Without its reference the PLL model stretches one edge-clock half period in
  // twelve by a quarter bit, so the tolerance widens while the reference is stopped.
  localparam real EDGE_TOLERANCE    = 1.0;         // ps
  localparam real STRETCH_TOLERANCE = 0.3;         // bits

  realtime cycle_start = -1.0;                     // last rising edge of link_clk
  realtime idle_time [$];                          // pin changes after the last link cycle ended
  int      idle_pin [$];
  int      pin_errors = 0;

  function automatic string pair_name(input int pin);
    if (pin < 8) return $sformatf("link_data[%0d]", pin);
    return (pin == 8) ? "link_frame" : "link_clk";
  endfunction

  task automatic pin_error(input int pin, input realtime at, input string text);
    pin_errors++;
    if (pin_errors <= 5) fail($sformatf("%s pair %s at %0d ps, a partial link cycle", pair_name(pin), text, longint'(at)));
  endtask

  task automatic idle_changes(input realtime start);
    for (int i = 0; i < idle_time.size(); i++) begin
      if (start < 0.0 || idle_time[i] < start - EDGE_TOLERANCE)
        pin_error(idle_pin[i], idle_time[i], "changed while no link cycle ran");
    end
    idle_time.delete();
    idle_pin.delete();
  endtask

  task automatic pin_changed(input int pin, input logic level);
    real bits;
    real tolerance;
    int  boundary;
    if ($realtime == 0.0) return;
    tolerance = ref_stopped($realtime) ? STRETCH_TOLERANCE : EDGE_TOLERANCE / LINK_BIT;
    bits = (cycle_start < 0.0) ? 1.0e9 : ($realtime - cycle_start) / LINK_BIT;
    if (pin == 9 && level === 1'b1) begin
      if (bits < 4.0 - tolerance) pin_error(pin, $realtime, $sformatf("rose %.3f bits into a link cycle", bits));
      idle_changes($realtime);
      cycle_start = $realtime;
      return;
    end
    // A change after the cycle ended is legal only as bit 0 of a cycle that starts in this step
    if (bits > 4.0 + tolerance) begin
      idle_time.push_back($realtime);
      idle_pin.push_back(pin);
      return;
    end
    boundary = $rtoi(bits + 0.5);
    if ((bits - boundary > tolerance) || (boundary - bits > tolerance))
      pin_error(pin, $realtime, $sformatf("changed %.3f bits into a link cycle", bits));
    else if (pin == 9 && boundary != 2)
      pin_error(pin, $realtime, $sformatf("fell at bit %0d", boundary));
  endtask

  // Changes still unjudged when the command script finishes
  task automatic link_pins_final();
    if (cycle_start < 0.0 || ($realtime - cycle_start) / LINK_BIT > 4.0 + STRETCH_TOLERANCE) idle_changes(-1.0);
    if (pin_errors > 5) fail($sformatf("%0d more pin changes off the link bit boundaries", pin_errors - 5));
  endtask

  for (genvar p = 0; p < 8; p++) begin : g_pin
    always @(link_data[p]) pin_changed(p, link_data[p]);
  end

  always @(link_frame) pin_changed(8, link_frame);
  always @(link_clk) pin_changed(9, link_clk);

  // UNKNOWN VALUES ON CONTROL OUTPUTS
  // Four-state simulators only: from the xcheck command on, any X or Z on these pins fails.
  logic       xcheck_on = 1'b0;
  int         xcheck_errors = 0;
  logic [27:0] control_pins;
  assign control_pins = {status_led_n, host_irq_n, link_clk, link_frame, sdram_clk, sdram_cke, sdram_cs_n,
                         sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

  always @(control_pins or xcheck_on) begin
    if (xcheck_on && ^control_pins === 1'bx) begin
      xcheck_errors++;
      if (xcheck_errors <= 5) fail($sformatf("unknown value on control outputs %b", control_pins));
    end
  end

  // LINK CLOCK PHASE
  // ALIGNWD pulses are logged, so a case can show that the phase check slipped CLKDIVF.
`ifndef TB_NETLIST
  always @(posedge dut.u_output_link.u_phase.alignwd)
    $fwrite(log_file, "E %0d alignwd\n", now_ps());

  // TIMELINE STARTS, RESET RELEASES AND FRAME MARKS
  // Frame starts are logged at the edge that closes their cycle, reset releases with the strobe
  // copy of their domain, and each capture unit's frame mark with the index of the ADC sample at
  // its pins, so marks can be compared between runs.
  always @(posedge dut.dp_clk)
    if (dut.u_datapath.tl.frame_start) $fwrite(log_file, "E %0d dp_start\n", now_ps());

  always @(posedge link_clk)
    if (dut.u_output_link.u_tx.frame_zero) $fwrite(log_file, "E %0d link_start\n", now_ps());

  always @(negedge dut.dp_rst) $fwrite(log_file, "E %0d dp_release %0d\n", now_ps(), dut.strobe_ref);
  always @(negedge dut.link_rst) $fwrite(log_file, "E %0d link_release %0d\n", now_ps(), !dut.strobe_link_n);

  always @(posedge adc_dco[0])
    if (dut.g_adc[0].u_capture.word_valid && dut.g_adc[0].u_capture.word_frame_mark)
      $fwrite(log_file, "E %0d frame_mark 0 %0d\n", now_ps(), g_adc[0].adc.sample_at($realtime));
  always @(posedge adc_dco[1])
    if (dut.g_adc[1].u_capture.word_valid && dut.g_adc[1].u_capture.word_frame_mark)
      $fwrite(log_file, "E %0d frame_mark 1 %0d\n", now_ps(), g_adc[1].adc.sample_at($realtime));
  always @(posedge adc_dco[2])
    if (dut.g_adc[2].u_capture.word_valid && dut.g_adc[2].u_capture.word_frame_mark)
      $fwrite(log_file, "E %0d frame_mark 2 %0d\n", now_ps(), g_adc[2].adc.sample_at($realtime));
  always @(posedge adc_dco[3])
    if (dut.g_adc[3].u_capture.word_valid && dut.g_adc[3].u_capture.word_frame_mark)
      $fwrite(log_file, "E %0d frame_mark 3 %0d\n", now_ps(), g_adc[3].adc.sample_at($realtime));
`endif

  // DIAGNOSTIC COMMANDS AND DESIGN ASSERTIONS
  `include "tb_diag.svh"
  `include "tb_assert.svh"

  // COMMANDS
  `include "tb_commands.svh"

  // Extra probes into the design for debugging, named by +define+TB_PROBE="file"
`ifdef TB_PROBE
  `include `TB_PROBE
`endif

endmodule
