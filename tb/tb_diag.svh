// Diagnostic commands of the command script: history buffers, snapshots, lane sources, status.

localparam real DIAG_LINK_PERIOD = 4.0 * LINK_BIT;
localparam int  DIAG_SYMBOL      = 1152;           // samples
localparam int  DIAG_ZERO_DELAY  = 24;             // link cycles from the strobe's sampling edge to position 0
localparam real DIAG_SAMPLE      = REF_PERIOD / 2.0;

// SAMPLES DRIVEN
// Index 0 is the first stimulus sample, and samples outside the stimulus are sent as zeros.
function automatic logic [23:0] driven_sample(input int a, input longint index);
  if (index < 0 || index >= g_adc[0].adc.data_length) return 24'd0;
  case (a)
    0:       return g_adc[0].adc.memory[index];
    1:       return g_adc[1].adc.memory[index];
    2:       return g_adc[2].adc.memory[index];
    default: return g_adc[3].adc.memory[index];
  endcase
endfunction

task automatic set_driven_sample(input int a, input longint index, input logic [23:0] value);
  case (a)
    0:       g_adc[0].adc.memory[index] = value;
    1:       g_adc[1].adc.memory[index] = value;
    2:       g_adc[2].adc.memory[index] = value;
    default: g_adc[3].adc.memory[index] = value;
  endcase
endtask

function automatic int diag_frame_len();
  return int'(strobe_period / 576);
endfunction

// Stimulus index of a timeline position: frame, symbol and sample of the stimulus frames
function automatic longint stimulus_index(input int frame, input int symbol, input int position);
  return -tb_top.stimulus_first + (longint'(frame) * diag_frame_len() + symbol) * DIAG_SYMBOL + position;
endfunction

// Reference periods from a strobe's edge to the edge at which its copies change, one more when
// the strobe comes after the last datapath edge of its reference period
function automatic longint handover_periods();
  return (strobe_delay < 0.75 * REF_PERIOD) ? HANDOVER : HANDOVER + 1;
endfunction

// Timeline position being delivered to the history buffers at time t, as a stimulus index. The
// datapath timeline starts CAPTURE_DELAY samples after the hand-over edge.
function automatic longint delivered_index(input real t);
  return -tb_top.stimulus_first + longint'($floor((t - frame_time(0)) / DIAG_SAMPLE)) - 16
         - 2 * handover_periods();
endfunction

// REGISTER ACCESS
task automatic diag_read(input logic [15:0] address, output logic [31:0] value);
  logic error;
  qspi_read(address, value, error);
  if (error !== 1'b0) fail($sformatf("read %04h ended with an error", address));
endtask

// HISTORY BUFFERS
logic [31:0] hist_ctrl = 32'h0200_0008;            // HIST_CTRL fields last written, arm and trigger clear
longint      hist_offset;                          // stimulus index of history sample 0
logic        hist_offset_known = 1'b0;
longint      hist_trigger_index = 0;               // stimulus index of the sample that triggered
longint      hist_arm_index = 0;                   // stimulus index delivered at the last arm
int          hist_trigger_slack = 0;               // samples of uncertainty in hist_trigger_index
logic [23:0] hist_samples [1024];

task automatic hist_select(input int a);
  qspi_write(16'h100C, (hist_ctrl & ~32'h33) | (32'(a) << 4));
endtask

// A spike of I = -2048 in the cyclic prefix, where no output depends on it. No other sample from
// the arm to the spike may reach full scale, or it would trigger first.
task automatic hist_spike(input int a, input int frame, input int symbol, input int position);
  longint index;
  logic [23:0] word;
  index = stimulus_index(frame, symbol, position);
  if (index < 0 || index >= g_adc[0].adc.data_length) begin
    fail($sformatf("hist_spike: stimulus index %0d outside the stimulus", index));
    return;
  end
  if (delivered_index($realtime) + 64 > index) begin
    fail("hist_spike: sample already sent");
    return;
  end
  for (int b = 0; b < 4; b++)
    for (longint n = hist_arm_index - 64; n < index; n++) begin
      word = driven_sample(b, n);
      if (word[23:12] == 12'h800 || word[11:0] == 12'h800) begin
        fail($sformatf("hist_spike: ADC %0d already reaches full scale at index %0d", b, n));
        return;
      end
    end
  word = driven_sample(a, index);
  set_driven_sample(a, index, {12'h800, word[11:0]});
  hist_trigger_index = index;
  hist_trigger_slack = 0;
  $fwrite(log_file, "E %0d hist spike %0d index %0d\n", now_ps(), a, index);
endtask

task automatic hist_arm(input logic [31:0] fields);
  hist_ctrl = fields & ~32'h3;
  hist_offset_known = 1'b0;
  hist_arm_index = delivered_index($realtime);
  qspi_write(16'h100C, hist_ctrl | 32'h1);
endtask

// The trigger is taken when the write reaches the datapath, a few hundred ns after its last nibble
task automatic hist_trigger();
  qspi_write(16'h100C, hist_ctrl | 32'h2);
  hist_trigger_index = delivered_index($realtime - 2.0 * sck_period);
  hist_trigger_slack = 48;
  $fwrite(log_file, "E %0d hist host trigger near index %0d\n", now_ps(), hist_trigger_index);
endtask

task automatic hist_wait(input real timeout_us);
  logic [31:0] value;
  logic error;
  real deadline;
  deadline = $realtime + timeout_us * 1.0e6;
  do qspi_read(16'h100E, value, error);
  while ((error !== 1'b0 || value[0] !== 1'b1 || value[2] !== 1'b1) && $realtime < deadline);
  if (error !== 1'b0 || value[0] !== 1'b1 || value[2] !== 1'b1)
    fail($sformatf("hist_wait: HIST_STATUS %08h after %0.1f us, not frozen and full", value, timeout_us));
endtask

// Reads count samples of antenna a around the triggering sample (all 1,024 for count 1024) and
// finds them in the stimulus. The four buffers must hold the same positions, and the triggering
// sample must sit at index 1023 - POST.
task automatic hist_check(input int a, input int cause, input int count);
  logic [31:0] value;
  int first, post, matched;
  longint found, expect_offset;
  logic ok;
  hist_select(a);
  diag_read(16'h100E, value);
  if (value[2:0] !== 3'b111 || value[6:4] !== 3'(cause))
    fail($sformatf("hist_check %0d: HIST_STATUS %08h, expected frozen, triggered, full and cause %0d",
                   a, value, cause));
  post = int'(hist_ctrl[25:16]);
  first = (count >= 1024) ? 0 : 1023 - post - count / 2;
  if (first < 0) first = 0;
  if (first + count > 1024) first = 1024 - count;
  for (int i = 0; i < count; i++) begin
    diag_read(16'h1C00 + 16'(first + i), value);
    hist_samples[i] = value[23:0];
    if (value[31:24] !== 8'd0) fail($sformatf("hist_check %0d: sample %0d reads %08h", a, first + i, value));
  end

  // the window in the stimulus
  found = -1;
  for (longint o = -2048; o < g_adc[0].adc.data_length && found < 0; o++) begin
    ok = 1'b1;
    for (int i = 0; i < count && ok; i++) ok = (driven_sample(a, o + first + i) === hist_samples[i]);
    if (ok) found = o;
  end
  matched = 0;
  for (int i = 0; i < count; i++) if (hist_samples[i] !== 24'd0) matched++;
  if (matched < count / 2) fail($sformatf("hist_check %0d: %0d of %0d samples are zero", a, count - matched, count));
  expect_offset = hist_trigger_index - (1023 - post);
  $fwrite(log_file, "E %0d hist check %0d samples %0d from %0d offset %0d expected %0d\n", now_ps(), a, count,
          first, found, expect_offset);
  if (found < 0) begin
    fail($sformatf("hist_check %0d: samples %0d to %0d are not a run of driven samples", a, first,
                   first + count - 1));
  end else if (hist_offset_known && found != hist_offset) begin
    fail($sformatf("hist_check %0d: sample 0 is stimulus index %0d, other antennas %0d", a, found, hist_offset));
  end else if (found < expect_offset - hist_trigger_slack || found > expect_offset + hist_trigger_slack) begin
    fail($sformatf("hist_check %0d: sample 0 is stimulus index %0d, expected %0d within %0d", a, found,
                   expect_offset, hist_trigger_slack));
  end
  if (found >= 0 && !hist_offset_known) begin
    hist_offset = found;
    hist_offset_known = 1'b1;
  end
endtask

// QSPI TRANSACTIONS WITH ERRORS
// A write cut after the given number of nibbles, or a transaction with an unknown command byte
task automatic qspi_cut(input int nibbles);
  logic [55:0] frame;
  frame = {8'h02, 16'h0006, 32'hDEAD_BEEF};
  qspi_cs_n = 1'b0;
  host_drive = 1'b1;
  for (int i = 13; i > 13 - nibbles; i--) begin
    host_io = frame[4 * i +: 4];
    sck_cycle();
  end
  host_drive = 1'b0;
  #(sck_period / 2.0);
  qspi_cs_n = 1'b1;
  $fwrite(log_file, "E %0d qspi write cut after %0d nibbles\n", now_ps(), nibbles);
  #(sck_period * 1.5);
endtask

task automatic qspi_unknown(input logic [7:0] command);
  qspi_cs_n = 1'b0;
  host_drive = 1'b1;
  send_nibbles({24'h0, command}, 2);
  send_nibbles(32'h0000_0006, 4);
  send_nibbles(32'h1234_5678, 8);
  host_drive = 1'b0;
  #(sck_period / 2.0);
  qspi_cs_n = 1'b1;
  $fwrite(log_file, "E %0d qspi command %02h\n", now_ps(), command);
  #(sck_period * 1.5);
endtask

// LANE SOURCES
// Each lane is sampled at the centre of its bits as in the link deserializer, and lanes are
// compared with their source from the given settings.
logic [31:0] lane_word;
real         lane_time;
event        lane_cycle;

always @(posedge link_clk) begin
  real start;
  logic [31:0] word;
  start = $realtime;
  for (int j = 0; j < 4; j++) begin
    #(start + (j + 0.5) * LINK_BIT - $realtime);
    for (int l = 0; l < 8; l++) word[4 * l + 3 - j] = link_data[l];
  end
  lane_word = word;
  lane_time = start;
  -> lane_cycle;
end

function automatic logic [30:0] prbs_start(input logic [30:0] seed, input int lane);
  logic [31:0] k;
  logic [30:0] r;
  k = 32'h2545F491 * 32'(lane + 1);
  r = seed ^ k[30:0];
  return (r == 31'd0) ? 31'h7FFFFFFF : r;
endfunction

function automatic logic [30:0] prbs_step(input logic [30:0] r);
  return {r[29:0], r[30] ^ r[27]};
endfunction

function automatic real position_zero(input longint k);
  return (strobe_first + k * strobe_period + handover_periods()) * REF_PERIOD + DIAG_LINK_PERIOD / 2.0
         + DIAG_ZERO_DELAY * DIAG_LINK_PERIOD;
endfunction

task automatic lanes_check(input logic [15:0] source, input logic [31:0] constant, input logic [30:0] seed,
                           input int cycles);
  logic [30:0] state [8];
  logic [3:0]  want, got;
  real         frame_ps, t;
  longint      k, position, last_position;
  int          errors, unchecked;
  errors = 0;
  unchecked = 0;
  last_position = -2;
  frame_ps = strobe_period * REF_PERIOD;
  for (int n = 0; n < cycles; n++) begin
    @(lane_cycle);
    t = lane_time;
    k = longint'($floor((t - position_zero(0) + DIAG_LINK_PERIOD / 4.0) / frame_ps));
    position = longint'($floor((t - position_zero(k)) / DIAG_LINK_PERIOD + 0.5));
    if ((t - position_zero(k)) / DIAG_LINK_PERIOD - position > 0.25 ||
        (t - position_zero(k)) / DIAG_LINK_PERIOD - position < -0.25) begin
      fail($sformatf("lanes: link cycle at %0d ps off the frame grid", longint'(t)));
      return;
    end

    // PRBS registers follow the frame position
    for (int l = 0; l < 8; l++) begin
      if (position == 0 || position != last_position + 1) begin
        state[l] = prbs_start(seed, l);
        for (longint s = 0; s < 4 * position; s++) state[l] = prbs_step(state[l]);
      end
    end
    last_position = position;

    for (int l = 0; l < 8; l++) begin
      got = lane_word[4 * l +: 4];
      want = 4'h0;
      for (int j = 3; j >= 0; j--) begin
        want[j] = state[l][30] ^ state[l][27];
        state[l] = prbs_step(state[l]);
      end
      case (source[2 * l +: 2])
        2'd0: begin
          // layer 2 lanes of the shipping image carry zeros, data lanes are checked by the link checker
          if (LAYERS == 1 && l >= 4) want = 4'h0;
          else begin
            unchecked++;
            continue;
          end
        end
        2'd1: want = constant[4 * l +: 4];
        2'd2: ;
        default: want = 4'h0;
      endcase
      if (got !== want) begin
        errors++;
        if (errors <= 5)
          fail($sformatf("lanes: lane %0d source %0d reads %h at frame position %0d, expected %h", l,
                         source[2 * l +: 2], got, position, want));
      end
    end
  end
  $fwrite(log_file, "E %0d lanes %04h %08h %08h: %0d cycles, %0d errors, %0d data nibbles left to the link check\n",
          now_ps(), source, constant, seed, cycles, errors, unchecked);
endtask

// CROSSING REQUEST PARITY
// An odd number of accesses leaves the request toggle of a crossing at 1.
`ifndef TB_NETLIST
function automatic logic crossing_request(input int d);
  case (d)
    1:       return dut.g_xing[1].u_xing.req;
    2:       return dut.g_xing[2].u_xing.req;
    default: return dut.g_xing[3].u_xing.req;
  endcase
endfunction

task automatic make_odd(input int d, input logic [15:0] address);
  logic [31:0] value;
  if (crossing_request(d) == 1'b0) diag_read(address, value);
  $fwrite(log_file, "E %0d odd accesses to domain %0d: request %0d\n", now_ps(), d, crossing_request(d));
  if (crossing_request(d) !== 1'b1) fail($sformatf("make_odd: request toggle of domain %0d is not 1", d));
endtask
`endif

// FIRST TRANSACTION AFTER A CONTROL RESET
// The QSPI transaction starts in the first control cycle after the control reset ends, timed from
// the reset inside the design, which the pins alone cannot show.
`ifndef TB_NETLIST
task automatic read_at_release(input logic [15:0] address, input logic [31:0] expect_value);
  logic [31:0] value;
  logic error;
  real deadline;
  deadline = $realtime + 200.0e6;
  while (dut.ctrl_rst !== 1'b1 && $realtime < deadline) @(posedge dut.ctrl_clk or posedge dut.ctrl_rst);
  while (dut.ctrl_rst !== 1'b0 && $realtime < deadline) @(negedge dut.ctrl_rst or posedge dut.ctrl_clk);
  if (dut.ctrl_rst !== 1'b0) begin
    fail("read_at_release: the control reset did not end within 200 us");
    return;
  end
  @(posedge dut.ctrl_clk);
  $fwrite(log_file, "E %0d control reset ended, read %04h starts\n", now_ps(), address);
  qspi_read(address, value, error);
  if (error !== 1'b0 || value !== expect_value)
    fail($sformatf("read %04h in the first control cycle after the reset: %08h error %0d, expected %08h",
                   address, value, error, expect_value));
endtask
`endif

// FIRST ACCESS AFTER A DOMAIN RESET
// Domains are numbered as the bits of DOMAIN_RESET, and control is 7. The host cannot clear a bit
// of DOMAIN_RESET and reach control again sooner than one QSPI transaction later, so hold_reset
// keeps the domain's reset request asserted past the clearing write. first_read and first_write
// then let it go at the time that ends the reset in the control cycle before their access reaches
// the register bus, and check that it did.
`ifndef TB_NETLIST
localparam int ACCESS_EDGES = 3;                   // control edges from the last SCK rise to the access strobe

logic [6:0] request_held = '0;
realtime    reset_end [8] = '{8{-1.0}};            // last fall of each domain's reset
realtime    access_strobe = -1.0;                  // control edge of the last access strobe to the bus
realtime    select_edge = -1.0;                    // control edge that last sampled qspi_cs_n low first
realtime    select_fall = -1.0;                    // last fall of qspi_cs_n at the pin
realtime    crossing_start = -1.0;                 // control edge of the last start to a crossing
realtime    crossing_done = -1.0;                  // control edge that ended the last crossing access
logic       crossing_error = 1'b0;

always @(negedge dut.cap_rst[0]) reset_end[0] = $realtime;
always @(negedge dut.cap_rst[1]) reset_end[1] = $realtime;
always @(negedge dut.cap_rst[2]) reset_end[2] = $realtime;
always @(negedge dut.cap_rst[3]) reset_end[3] = $realtime;
always @(negedge dut.dp_rst)     reset_end[4] = $realtime;
always @(negedge dut.link_rst)   reset_end[5] = $realtime;
always @(negedge dut.sdram_rst)  reset_end[6] = $realtime;
always @(negedge dut.ctrl_rst)   reset_end[7] = $realtime;

always @(posedge dut.u_control.access) access_strobe = $realtime;
always @(negedge dut.u_control.u_qspi.cs_sync[0]) select_edge = $realtime;
always @(negedge qspi_cs_n) select_fall = $realtime;
always @(posedge dut.xq_start[1] or posedge dut.xq_start[2] or posedge dut.xq_start[3]) crossing_start = $realtime;

// Values before the edge, so the one-cycle done strobe is seen at the edge after it
always @(posedge dut.ctrl_clk) begin
  if (|dut.xq_done) begin
    crossing_done = $realtime;
    crossing_error = |(dut.xq_done & dut.xq_error);
  end
end

// Domain edges from the fall of the request to the end of the reset: the three stages of
// reset_sync, for the datapath two more flops of its reset tree (dp_rst_first and the copies, of
// which dp_rst is one), and for the link two more flops into link_reset, its start decision and
// four start cycles.
function automatic int release_edges(input int d);
  return (d == 5) ? 10 : (d == 4) ? 5 : 3;
endfunction

task automatic domain_edge(input int d);
  case (d)
    0:       @(posedge adc_dco[0]);
    1:       @(posedge adc_dco[1]);
    2:       @(posedge adc_dco[2]);
    3:       @(posedge adc_dco[3]);
    4:       @(posedge dut.dp_clk);
    5:       @(posedge dut.link_domain_clk);
    default: @(posedge dut.sdram_clock);
  endcase
endtask

task automatic hold_request(input int d, input logic hold);
  case (d)
    0:       if (hold) force dut.cap_reset_req[0] = 1'b1; else release dut.cap_reset_req[0];
    1:       if (hold) force dut.cap_reset_req[1] = 1'b1; else release dut.cap_reset_req[1];
    2:       if (hold) force dut.cap_reset_req[2] = 1'b1; else release dut.cap_reset_req[2];
    3:       if (hold) force dut.cap_reset_req[3] = 1'b1; else release dut.cap_reset_req[3];
    4:       if (hold) force dut.dp_reset_req = 1'b1; else release dut.dp_reset_req;
    5:       if (hold) force dut.link_reset_req = 1'b1; else release dut.link_reset_req;
    default: if (hold) force dut.sdram_reset_req = 1'b1; else release dut.sdram_reset_req;
  endcase
  request_held[d] = hold;
  if (hold) $fwrite(log_file, "E %0d reset request of domain %0d held\n", now_ps(), d);
  else      $fwrite(log_file, "E %0d reset request of domain %0d let go\n", now_ps(), d);
endtask

task automatic hold_reset(input int d);
  if (d < 0 || d > 6) begin
    fail($sformatf("hold_reset: no domain %0d", d));
    return;
  end
  hold_request(d, 1'b1);
endtask

function automatic string access_kind(input logic write);
  string kind;
  kind = write ? "write" : "read";
  return kind;
endfunction

task automatic access_at_release(input int d, input logic write, input logic [15:0] address,
                                 input logic [31:0] data, input logic [31:0] mask);
  realtime start, ctrl_period, domain_last, domain_period, strobe, end_edge, let_go;
  realtime deadline;
  logic [31:0] value;
  logic error;
  int   crossing, waited;
  string name;
  name = $sformatf("%s %04h after the reset of domain %0d", access_kind(write), address, d);
  if (d < 0 || d > 6 || !request_held[d]) begin
    fail($sformatf("%s: no reset request held", name));
    return;
  end

  // clock phases, measured just before the access starts
  domain_edge(d);
  domain_last = $realtime;
  domain_edge(d);
  domain_period = $realtime - domain_last;
  domain_last = $realtime;
  @(posedge dut.ctrl_clk);
  start = $realtime;
  @(posedge dut.ctrl_clk);
  ctrl_period = $realtime - start;
  start = $realtime;

  // Every SCK rise falls in the middle of a control cycle. The reset ends at the domain edge
  // nearest the middle of the control cycle before the access strobe.
  strobe = start + ($floor((write ? 13.5 : 5.5) * sck_period / ctrl_period) + ACCESS_EDGES) * ctrl_period;
  end_edge = domain_last + $floor((strobe - ctrl_period / 2.0 - domain_last) / domain_period + 0.5) * domain_period;
  let_go = end_edge - (release_edges(d) - 0.5) * domain_period;
  fork
    begin
      if (write) qspi_write(address, data);
      else       qspi_read(address, value, error);
    end
    begin
      wait_until(let_go);
      hold_request(d, 1'b0);
    end
  join

  // a write reports nothing at the pins, so its end is taken from the bus
  deadline = $realtime + 2.0e6;
  while (crossing_done < access_strobe && $realtime < deadline) @(posedge dut.ctrl_clk);

  $fwrite(log_file, "E %0d %s: reset ended %0d ps, access strobe %0d ps, crossing start %0d ps, end %0d ps, error %0d\n",
          now_ps(), name, longint'(reset_end[d]), longint'(access_strobe), longint'(crossing_start),
          longint'(crossing_done), crossing_error);
  if (reset_end[d] < start || access_strobe < start)
    fail($sformatf("%s: no reset end or no access strobe during the transaction", name));
  else if (access_strobe <= reset_end[d] || access_strobe - reset_end[d] > ctrl_period + 0.5)
    fail($sformatf("%s: access strobe %.2f ns after the reset ended, not in the first control cycle after it",
                   name, (access_strobe - reset_end[d]) / 1.0e3));

  // The access waits for its own domain's crossing: ready 9 domain cycles after the reset, seen by
  // control up to three control cycles later and started at the next edge.
  crossing = int'(address[15:12]);
  if (crossing_done < access_strobe || crossing_start < access_strobe)
    fail($sformatf("%s: the crossing access did not end", name));
  else if (crossing_error)
    fail($sformatf("%s: the crossing access ended with an error", name));
  else if (crossing == d - 3) begin
    waited = int'((crossing_start - access_strobe) / ctrl_period + 0.5) - 2;
    $fwrite(log_file, "E %0d %s: held %0d control cycles for the crossing\n", now_ps(), name, waited);
    if (waited < 1 || crossing_start - reset_end[d] > 9.0 * domain_period + 4.0 * ctrl_period + 0.5)
      fail($sformatf("%s: started in the crossing after %0d control cycles, %.2f ns after the reset, expected to wait for ready, at most 9 domain and 4 control cycles",
                     name, waited, (crossing_start - reset_end[d]) / 1.0e3));
  end
  if (!write && (error !== 1'b0 || ((value ^ data) & mask) !== 32'h0))
    fail($sformatf("%s: %08h error %0d, expected %08h under mask %08h", name, value, error, data, mask));
endtask

// The control reset comes from PLL_OSC, so the transaction starts in the middle of the first
// control cycle after it, and the slave samples qspi_cs_n low at the edge that ends that cycle.
task automatic access_after_control_reset(input logic write, input logic [15:0] address, input logic [31:0] data,
                                          input logic [31:0] mask);
  realtime deadline, ctrl_period;
  logic [31:0] value;
  logic error;
  string name;
  name = $sformatf("%s %04h after the control reset", access_kind(write), address);
  ctrl_period = OSC_PERIOD / 2.0;
  deadline = $realtime + 200.0e6;
  while (dut.ctrl_rst !== 1'b1 && $realtime < deadline) @(posedge dut.ctrl_clk or posedge dut.ctrl_rst);
  while (dut.ctrl_rst !== 1'b0 && $realtime < deadline) @(negedge dut.ctrl_rst or posedge dut.ctrl_clk);
  if (dut.ctrl_rst !== 1'b0) begin
    fail($sformatf("%s: the control reset did not end within 200 us", name));
    return;
  end
  #(ctrl_period / 2.0);
  if (write) qspi_write(address, data);
  else       qspi_read(address, value, error);
  $fwrite(log_file, "E %0d %s: reset ended %0d ps, qspi_cs_n fell %0d ps and was first sampled low %0d ps\n",
          now_ps(), name, longint'(reset_end[7]), longint'(select_fall), longint'(select_edge));
  if (select_fall <= reset_end[7] || select_fall >= reset_end[7] + ctrl_period)
    fail($sformatf("%s: qspi_cs_n fell %.2f ns after the reset ended, not in the first control cycle after it",
                   name, (select_fall - reset_end[7]) / 1.0e3));
  else if (select_edge - reset_end[7] < ctrl_period - 0.5 || select_edge - reset_end[7] > ctrl_period + 0.5)
    fail($sformatf("%s: qspi_cs_n low first sampled %.2f ns after the reset ended, not at the end of the first control cycle",
                   name, (select_edge - reset_end[7]) / 1.0e3));
  if (!write && (error !== 1'b0 || ((value ^ data) & mask) !== 32'h0))
    fail($sformatf("%s: %08h error %0d, expected %08h under mask %08h", name, value, error, data, mask));
endtask

task automatic first_access(input string domain, input logic write, input logic [15:0] address,
                            input logic [31:0] data, input logic [31:0] mask);
  int d;
  if (domain == "ctrl") begin
    access_after_control_reset(write, address, data, mask);
    return;
  end
  d = domain.atoi();
  access_at_release(d, write, address, data, mask);
endtask
`endif

// SNAPSHOTS
// The SDRAM model sits behind board delays: clock and commands reach it 4.5 ns after the pins,
// and read data comes back 1.5 ns later, a 6 ns round trip. The model sees the controller's data
// as two-state values with the output enable beside them.
`ifdef TB_SDRAM_MODEL
wire         sdram_board_clk, sdram_board_cke, sdram_board_cs_n, sdram_board_ras_n, sdram_board_cas_n;
wire         sdram_board_we_n;
wire  [1:0]  sdram_board_ba;
wire  [11:0] sdram_board_a;
wire  [3:0]  sdram_board_dqm;
wire  [31:0] sdram_board_dq_in;
wire         sdram_board_oe;
logic [31:0] sdram_model_dq;
logic        sdram_model_drive;
wire  [31:0] sdram_return_dq;
wire         sdram_return_drive;

assign #4500 sdram_board_clk   = sdram_clk;
assign #4500 sdram_board_cke   = sdram_cke;
assign #4500 sdram_board_cs_n  = sdram_cs_n;
assign #4500 sdram_board_ras_n = sdram_ras_n;
assign #4500 sdram_board_cas_n = sdram_cas_n;
assign #4500 sdram_board_we_n  = sdram_we_n;
assign #4500 sdram_board_ba    = sdram_ba;
assign #4500 sdram_board_a     = sdram_a;
assign #4500 sdram_board_dqm   = sdram_dqm;
assign #4500 sdram_board_oe    = dut.sdram_dq_oe;
assign #4500 sdram_board_dq_in = dut.sdram_dq_oe ? dut.sdram_dq_out : 32'h0;
assign #1500 sdram_return_dq    = sdram_model_dq;
assign #1500 sdram_return_drive = sdram_model_drive;
assign sdram_dq = sdram_return_drive ? sdram_return_dq : 32'hzzzz_zzzz;

sdram_model u_sdram (
  .clk      (sdram_board_clk),
  .cke      (sdram_board_cke),
  .cs_n     (sdram_board_cs_n),
  .ras_n    (sdram_board_ras_n),
  .cas_n    (sdram_board_cas_n),
  .we_n     (sdram_board_we_n),
  .ba       (sdram_board_ba),
  .a        (sdram_board_a),
  .dqm      (sdram_board_dqm),
  .dq_in    (sdram_board_dq_in),
  .dq_out   (sdram_model_dq),
  .dq_drive (sdram_model_drive)
);
`endif

logic [31:0] snap_words [16384];
int          snap_count = 0;

task automatic snap_wait(input real timeout_us);
  logic [31:0] value;
  logic error;
  real deadline;
  deadline = $realtime + timeout_us * 1.0e6;
  do qspi_read(16'h3001, value, error);
  while ((error !== 1'b0 || value[1] !== 1'b1) && $realtime < deadline);
  if (error !== 1'b0 || value[1] !== 1'b1 || value[0] !== 1'b0)
    fail($sformatf("snap_wait: SNAP_STATUS %08h after %0.1f us, capture not done", value, timeout_us));
  if (value[5:4] !== 2'b00) fail($sformatf("snap_wait: SNAP_STATUS %08h, aborted or overflow", value));
endtask

// Reads the ring from address 0 up to the end address, at most limit words
task automatic snap_read(input int limit);
  logic [31:0] value, end_address, trigger_address;
  diag_read(16'h3004, end_address);
  diag_read(16'h3005, trigger_address);
  if (end_address[8:0] !== 9'd0 || end_address == 32'd0)
    fail($sformatf("snap_read: end address %06h is not a nonzero page boundary", end_address));
  snap_count = (end_address > 32'(limit)) ? limit : int'(end_address);
  qspi_write(16'h3002, 32'h0);
  for (int i = 0; i < snap_count; i++) begin
    diag_read(16'h3003, value);
    snap_words[i] = value;
  end
  diag_read(16'h3001, value);
  if (value[6] !== 1'b0) fail($sformatf("snap_read: SNAP_STATUS %08h shows a read error", value));
  $fwrite(log_file, "E %0d snap read %0d words, end %06h, trigger %06h\n", now_ps(), snap_count, end_address,
          trigger_address);
`ifdef TB_SDRAM_MODEL
  if (u_sdram.errors != 0) fail($sformatf("SDRAM model: %0d protocol errors", u_sdram.errors));
`endif
endtask

// Raw stream: 24-bit samples packed low bits first, four samples in three words, starting at a
// symbol start
task automatic snap_check_raw(input int a);
  logic [23:0] sample [4];
  logic [95:0] group;
  int          samples, errors;
  longint      found;
  logic        ok;
  samples = (snap_count / 3) * 4;
  found = -1;
  for (longint o = -2048; o < g_adc[0].adc.data_length && found < 0; o++) begin
    ok = 1'b1;
    for (int g = 0; g < 4 && ok; g++) begin
      group = {snap_words[3 * g + 2], snap_words[3 * g + 1], snap_words[3 * g]};
      for (int s = 0; s < 4 && ok; s++) ok = (group[24 * s +: 24] === driven_sample(a, o + 4 * g + s));
    end
    if (ok) found = o;
  end
  if (found < 0) begin
    fail("snap_check_raw: the first samples are not a run of driven samples");
    return;
  end
  if ((found + tb_top.stimulus_first) % DIAG_SYMBOL != 0)
    fail($sformatf("snap_check_raw: capture starts at timeline position %0d of a symbol",
                   (found + tb_top.stimulus_first) % DIAG_SYMBOL));
  errors = 0;
  for (int g = 0; g < samples / 4; g++) begin
    group = {snap_words[3 * g + 2], snap_words[3 * g + 1], snap_words[3 * g]};
    for (int s = 0; s < 4; s++)
      if (group[24 * s +: 24] !== driven_sample(a, found + 4 * g + s)) begin
        errors++;
        if (errors <= 5)
          fail($sformatf("snap_check_raw: sample %0d reads %06h, expected %06h", 4 * g + s, group[24 * s +: 24],
                         driven_sample(a, found + 4 * g + s)));
      end
  end
  $fwrite(log_file, "E %0d snap raw antenna %0d: %0d samples from stimulus index %0d, %0d errors\n", now_ps(),
          a, samples, found, errors);
endtask

// Layer stream: a header and N output words per pass, compared with the model's expected words.
// The datapath frame count in the header is matched to the stimulus frame by the first valid pass.
int          expect_count = 0;
int          expect_frame [64];
int          expect_symbol [64];
int          expect_flags [64];
logic [31:0] expect_words [64][816];

task automatic load_expected(input int bin_count, input int layer);
  int file, code, frame, symbol, line_layer, flags, last_symbol, count;
  logic [31:0] word;
  file = $fopen({case_dir, "/expected.txt"}, "r");
  if (file == 0) begin
    fail("no expected.txt");
    return;
  end
  expect_count = 0;
  frame = -1;
  last_symbol = 1000;
  forever begin
    code = $fscanf(file, "%d %d %d %d", count, symbol, line_layer, flags);
    if (code != 4) break;
    if (line_layer == 1) begin
      if (symbol <= last_symbol) frame++;
      last_symbol = symbol;
    end
    if (line_layer == layer + 1 && expect_count < 64) begin
      expect_frame[expect_count] = frame;
      expect_symbol[expect_count] = symbol;
      expect_flags[expect_count] = flags;
      for (int k = 0; k < bin_count; k++) begin
        code = $fscanf(file, "%h", word);
        expect_words[expect_count][k] = word;
      end
      expect_count++;
    end else begin
      for (int k = 0; k < bin_count; k++) code = $fscanf(file, "%h", word);
    end
  end
  $fclose(file);
endtask

task automatic snap_check_layer(input int bin_count, input int layer);
  int     passes, errors, checked, match, offset, frame;
  logic [31:0] header;
  logic   ok;
  load_expected(bin_count, layer);
  passes = snap_count / (bin_count + 1);
  errors = 0;
  checked = 0;
  offset = -1000;
  for (int p = 0; p < passes; p++) begin
    header = snap_words[p * (bin_count + 1)];
    if (header[15:8] !== 8'h5A || header[3:0] !== 4'h0 || header[5] !== (bin_count == 816) || header[4] !== 1'(layer)) begin
      fail($sformatf("snap_check_layer: pass %0d header %08h", p, header));
      errors++;
      continue;
    end
    if (header[7] !== 1'b1) begin
      for (int k = 0; k < bin_count; k++)
        if (snap_words[p * (bin_count + 1) + 1 + k] !== 32'd0) begin
          fail($sformatf("snap_check_layer: invalid pass %0d has a nonzero word at bin %0d", p, k));
          errors++;
          break;
        end
      continue;
    end

    // the stimulus frame of a valid pass, found once by content
    match = -1;
    for (int e = 0; e < expect_count && match < 0; e++) begin
      if (expect_symbol[e] != int'(header[23:16]) || !expect_flags[e][0]) continue;
      if (offset != -1000 && ((expect_frame[e] + offset) & 255) != int'(header[31:24])) continue;
      ok = 1'b1;
      for (int k = 0; k < bin_count && ok; k++) ok = (snap_words[p * (bin_count + 1) + 1 + k] === expect_words[e][k]);
      if (ok) match = e;
    end
    if (match < 0) begin
      fail($sformatf("snap_check_layer: valid pass %0d (header %08h) matches no expected symbol", p, header));
      errors++;
      continue;
    end
    if (offset == -1000) offset = (int'(header[31:24]) - expect_frame[match]) & 255;
    if (header[6] !== (expect_flags[match] >> 1 & 1))
      fail($sformatf("snap_check_layer: pass %0d pilot bit %0d", p, header[6]));
    checked++;
  end
  if (checked == 0) fail("snap_check_layer: no valid pass in the capture");
  $fwrite(log_file, "E %0d snap layer %0d: %0d passes, %0d valid passes equal to the model, %0d errors\n", now_ps(),
          layer + 1, passes, checked, errors);
endtask

// Words read by snap_read, one line each, for the checker to walk by the band of each record
task automatic snap_dump();
  for (int i = 0; i < snap_count; i++) $fwrite(log_file, "D %0d %08h\n", i, snap_words[i]);
endtask

// HOST PROCEDURE OF A BAND CHANGE
// The frame count that the host reads before TABLE_SWAP must leave at least `margin` frame starts
// ahead of the frame it names.
task automatic frame_margin(input logic [7:0] named, input int margin);
  logic [31:0] value;
  diag_read(16'h100F, value);
  $fwrite(log_file, "E %0d frame count %0d before TABLE_SWAP naming %0d\n", now_ps(), value[23:16], named);
  if (int'(named - value[23:16]) < margin)
    fail($sformatf("frame_margin: frame count %0d, too close to frame %0d", value[23:16], named));
endtask

// WRITE IN THE CYCLE OF A FRAME START
// The synchronizer of the datapath crossing is held at the old request while the QSPI write goes
// out, and let go at the time that puts rq_valid in the cycle of tl.frame_start, because the
// crossing alone lands a write anywhere within a few datapath cycles. The landing cycle is then
// compared with the frame start seen in the design.
`ifndef TB_NETLIST
realtime     frame_start_edge = -1.0;              // edge that closed the last cycle of tl.frame_start
realtime     landing_edge = -1.0;                  // edge that closed the cycle of the watched write
logic [11:0] landing_address = '0;

always @(posedge dut.dp_clk) begin
  if (dut.u_datapath.tl.frame_start) frame_start_edge = $realtime;
  if (dut.rq_valid[1] && dut.rq_write[1] && dut.rq_addr[1] == landing_address) landing_edge = $realtime;
end

task automatic write_at_frame_start(input int frame, input logic [15:0] address, input logic [31:0] data);
  realtime dp_period, close, let_go;
  logic    request;
  dp_period = REF_PERIOD / 4.0;
  // closing edge of the frame start, as logged with dp_start
  close = frame_time(frame) + handover_periods() * REF_PERIOD + 33.0 * dp_period;
  if (address[15:12] != 4'h1 || $realtime > close - 2.6e6) begin
    fail($sformatf("write_at_frame_start: %04h is not a datapath register or frame %0d starts too soon",
                   address, frame));
    return;
  end
  wait_until(close - 2.6e6);
  request = dut.g_xing[1].u_xing.req;
  landing_address = address[11:0];
  landing_edge = -1.0;
  force dut.g_xing[1].u_xing.u_req.stages = {request, request};

  // The stages take the toggle at the first edge after the let-go and pass it on at the second,
  // the crossing takes the request at the third, and the fourth raises rq_valid, which must be
  // the edge that opens the frame-start cycle.
  let_go = close - 4.5 * dp_period;
  fork
    qspi_write(address, data);
    begin
      wait_until(let_go);
      if (dut.g_xing[1].u_xing.req === request)
        fail("write_at_frame_start: the write had not reached the crossing when it was let go");
      release dut.g_xing[1].u_xing.u_req.stages;
    end
  join
  wait_until(close + 4.0 * dp_period);
  $fwrite(log_file, "E %0d write %04h %08h at frame start %0d: landed %0d ps, frame start %0d ps\n", now_ps(),
          address, data, frame, longint'(landing_edge), longint'(frame_start_edge));
  if (landing_edge < 0.0 || landing_edge != frame_start_edge || frame_start_edge < close - dp_period / 2.0)
    fail($sformatf("write_at_frame_start: %04h landed %.3f ns after the frame start, not in its cycle",
                   address, (landing_edge - frame_start_edge) / 1.0e3));
endtask
`endif

// COMMANDS
task automatic diag_command(input string command, input int file, output logic handled);
  int          code, a, b, c, d;
  logic [31:0] x, y, z;
  real         value;
  string       name;
  handled = 1'b1;
  if (command == "hist_spike") begin
    code = $fscanf(file, "%d %d %d %d", a, b, c, d);
    hist_spike(a, b, c, d);
  end else if (command == "hist_arm") begin
    code = $fscanf(file, "%h", x);
    hist_arm(x);
  end else if (command == "hist_trigger") begin
    hist_trigger();
  end else if (command == "hist_wait") begin
    code = $fscanf(file, "%f", value);
    hist_wait(value);
  end else if (command == "hist_check") begin
    code = $fscanf(file, "%d %d %d", a, b, c);
    hist_check(a, b, c);
  end else if (command == "qspi_cut") begin
    code = $fscanf(file, "%d", a);
    qspi_cut(a);
  end else if (command == "qspi_unknown") begin
    code = $fscanf(file, "%h", x);
    qspi_unknown(x[7:0]);
  end else if (command == "lanes") begin
    code = $fscanf(file, "%h %h %h %d", x, y, z, a);
    lanes_check(x[15:0], y, z[30:0], a);
`ifndef TB_NETLIST
  end else if (command == "make_odd") begin
    code = $fscanf(file, "%d %h", a, x);
    make_odd(a, x[15:0]);
  end else if (command == "read_at_release") begin
    code = $fscanf(file, "%h %h", x, y);
    read_at_release(x[15:0], y);
  end else if (command == "expect_pairs") begin
    code = $fscanf(file, "%d %d %d", a, b, c);
    expect_reset_pairs(a, b, c);
  end else if (command == "hold_reset") begin
    code = $fscanf(file, "%d", a);
    hold_reset(a);
  end else if (command == "first_read") begin
    code = $fscanf(file, "%s %h %h %h", name, x, y, z);
    first_access(name, 1'b0, x[15:0], z, y);
  end else if (command == "first_write") begin
    code = $fscanf(file, "%s %h %h", name, x, y);
    first_access(name, 1'b1, x[15:0], y, 32'h0);
`endif
  end else if (command == "snap_wait") begin
    code = $fscanf(file, "%f", value);
`ifdef TB_SDRAM_MODEL
    snap_wait(value);
`else
    fail("snap_wait: the testbench was built without the SDRAM model (TB_SDRAM_MODEL)");
`endif
  end else if (command == "snap_read") begin
    code = $fscanf(file, "%d", a);
    snap_read(a);
  end else if (command == "snap_raw") begin
    code = $fscanf(file, "%d", a);
    snap_check_raw(a);
  end else if (command == "snap_dump") begin
    snap_dump();
  end else if (command == "frame_margin") begin
    code = $fscanf(file, "%h %d", x, a);
    frame_margin(x[7:0], a);
`ifndef TB_NETLIST
  end else if (command == "write_at_frame_start") begin
    code = $fscanf(file, "%d %h %h", a, x, y);
    write_at_frame_start(a, x[15:0], y);
`endif
  end else if (command == "snap_layer") begin
    code = $fscanf(file, "%d %d", a, b);
    snap_check_layer(a, b);
  end else begin
    handled = 1'b0;
  end
endtask
