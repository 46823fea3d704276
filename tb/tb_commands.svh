// Command script of a case, written by scripts/run_tb.py into the case folder.

localparam real SAMPLE_PERIOD = REF_PERIOD / 2.0;

real    frame_period;                              // ps
longint stimulus_first = 0;
int     preroll = 0;                               // strobes ahead of stimulus frame 0
int     frame_symbols[$];                          // symbols from each stimulus strobe to the next
int     shift_frames[$];                           // stimulus frame from which a strobe shift holds
longint shift_periods[$];                          // reference periods of that shift
int     skip_frames[$];                            // stimulus frames sent without a strobe

// Reference edge of strobe k. Without frame_symbols the strobes are strobe_period apart. With them
// the stimulus frames take their own lengths, and the last length holds for later strobes. A strobe
// shift moves the strobes of its frame and all later ones by whole reference periods.
function automatic longint strobe_edge(input longint index);
  longint edge_number;
  int     count;
  int     length;
  edge_number = strobe_first + index * strobe_period;
  count = frame_symbols.size();
  for (int k = 0; k < index - preroll && count > 0; k++) begin
    if (k < count) length = frame_symbols[k];
    else           length = frame_symbols[count - 1];
    edge_number += 576 * length - strobe_period;
  end
  foreach (shift_frames[i])
    if (index - preroll >= shift_frames[i]) edge_number += shift_periods[i];
  return edge_number;
endfunction

function automatic logic strobe_skipped(input longint index);
  foreach (skip_frames[i])
    if (index - preroll == skip_frames[i]) return 1'b1;
  return 1'b0;
endfunction

function automatic real frame_time(input int index);
  return strobe_edge(index + preroll) * REF_PERIOD;
endfunction

task automatic load_adc(input string path, input int count, input longint first_sample);
  int file;
  int code;
  logic [23:0] word [4];
  // The sample memory wraps silently, so a longer stimulus would overwrite its own start
  if (count > g_adc[0].adc.DEPTH) begin
    fail($sformatf("%s: %0d samples, the ADC model holds %0d", path, count, g_adc[0].adc.DEPTH));
    $finish;
  end
  file = $fopen(path, "r");
  if (file == 0) begin
    fail({"cannot open ", path});
    $finish;
  end
  for (int i = 0; i < count; i++) begin
    code = $fscanf(file, "%h %h %h %h", word[0], word[1], word[2], word[3]);
    if (code != 4) begin
      fail($sformatf("%s: line %0d unreadable", path, i + 1));
      $finish;
    end
    g_adc[0].adc.memory[i] = word[0];
    g_adc[1].adc.memory[i] = word[1];
    g_adc[2].adc.memory[i] = word[2];
    g_adc[3].adc.memory[i] = word[3];
  end
  $fclose(file);
  g_adc[0].adc.data_length = count;
  g_adc[1].adc.data_length = count;
  g_adc[2].adc.data_length = count;
  g_adc[3].adc.data_length = count;
  stimulus_first = first_sample;
endtask

task automatic set_adc(input int a, input real phase, input real amplitude, input real period_us,
                       input real dco_skew, input real skew0, input real skew1, input real skew2,
                       input real skew3, input real skew4);
  case (a)
    0: begin
      g_adc[0].adc.phase = phase; g_adc[0].adc.drift_amplitude = amplitude;
      g_adc[0].adc.drift_period = period_us * 1.0e6; g_adc[0].adc.dco_skew = dco_skew;
      g_adc[0].adc.skew[0] = skew0; g_adc[0].adc.skew[1] = skew1; g_adc[0].adc.skew[2] = skew2;
      g_adc[0].adc.skew[3] = skew3; g_adc[0].adc.skew[4] = skew4;
    end
    1: begin
      g_adc[1].adc.phase = phase; g_adc[1].adc.drift_amplitude = amplitude;
      g_adc[1].adc.drift_period = period_us * 1.0e6; g_adc[1].adc.dco_skew = dco_skew;
      g_adc[1].adc.skew[0] = skew0; g_adc[1].adc.skew[1] = skew1; g_adc[1].adc.skew[2] = skew2;
      g_adc[1].adc.skew[3] = skew3; g_adc[1].adc.skew[4] = skew4;
    end
    2: begin
      g_adc[2].adc.phase = phase; g_adc[2].adc.drift_amplitude = amplitude;
      g_adc[2].adc.drift_period = period_us * 1.0e6; g_adc[2].adc.dco_skew = dco_skew;
      g_adc[2].adc.skew[0] = skew0; g_adc[2].adc.skew[1] = skew1; g_adc[2].adc.skew[2] = skew2;
      g_adc[2].adc.skew[3] = skew3; g_adc[2].adc.skew[4] = skew4;
    end
    default: begin
      g_adc[3].adc.phase = phase; g_adc[3].adc.drift_amplitude = amplitude;
      g_adc[3].adc.drift_period = period_us * 1.0e6; g_adc[3].adc.dco_skew = dco_skew;
      g_adc[3].adc.skew[0] = skew0; g_adc[3].adc.skew[1] = skew1; g_adc[3].adc.skew[2] = skew2;
      g_adc[3].adc.skew[3] = skew3; g_adc[3].adc.skew[4] = skew4;
    end
  endcase
endtask

task automatic set_origin(input longint origin);
  g_adc[0].adc.data_origin = origin;
  g_adc[1].adc.data_origin = origin;
  g_adc[2].adc.data_origin = origin;
  g_adc[3].adc.data_origin = origin;
endtask

task automatic adc_dropout(input int a, input real length, input int slip);
  case (a)
    0: g_adc[0].adc.dropout(length, slip);
    1: g_adc[1].adc.dropout(length, slip);
    2: g_adc[2].adc.dropout(length, slip);
    default: g_adc[3].adc.dropout(length, slip);
  endcase
endtask

task automatic adc_pattern(input int a, input longint count);
  longint first;
  first = longint'($floor($realtime / SAMPLE_PERIOD)) + 2;
  case (a)
    0: g_adc[0].adc.pattern_error(first, count);
    1: g_adc[1].adc.pattern_error(first, count);
    2: g_adc[2].adc.pattern_error(first, count);
    default: g_adc[3].adc.pattern_error(first, count);
  endcase
endtask

task automatic adc_offset(input int a, input real value);
  case (a)
    0: begin g_adc[0].adc.ppm_start = $realtime; g_adc[0].adc.ppm = value; end
    1: begin g_adc[1].adc.ppm_start = $realtime; g_adc[1].adc.ppm = value; end
    2: begin g_adc[2].adc.ppm_start = $realtime; g_adc[2].adc.ppm = value; end
    default: begin g_adc[3].adc.ppm_start = $realtime; g_adc[3].adc.ppm = value; end
  endcase
endtask

task automatic wait_until(input real t);
  if (t > $realtime) #(t - $realtime);
endtask

initial begin
  int     file;
  int     code;
  string  command;
  string  text;
  string  path;
  int     a, n, slip;
  longint first;
  real    value, amplitude, period, dco_skew;
  real    skew0, skew1, skew2, skew3, skew4;
  logic [31:0] address, data, mask, expect_value, read_value;
  logic   error;
  real    deadline;
  logic   handled;
  real    return_time;                             // end of the last clock stop
  real    last_miss;
  return_time = 0.0;

  file = $fopen({case_dir, "/commands.txt"}, "r");
  if (file == 0) begin
    fail("no commands.txt");
    $finish;
  end

  forever begin
    code = $fscanf(file, "%s", command);
    if (code != 1) begin
      fail("command script ended without finish");
      $finish;
    end

    if (command == "#") begin
      code = $fgets(text, file);

    end else if (command == "adc") begin
      code = $fscanf(file, "%d %f %f %f %f %f %f %f %f %f", a, value, amplitude, period, dco_skew,
                     skew0, skew1, skew2, skew3, skew4);
      set_adc(a, value, amplitude, period, dco_skew, skew0, skew1, skew2, skew3, skew4);

    end else if (command == "load") begin
      code = $fscanf(file, "%s %d %d", path, n, first);
      load_adc(path, n, first);

    end else if (command == "wait_us") begin
      code = $fscanf(file, "%f", value);
      #(value * 1.0e6);

    end else if (command == "sck_ns") begin
      code = $fscanf(file, "%f", value);
      sck_period = value * 1.0e3;

    end else if (command == "write") begin
      code = $fscanf(file, "%h %h", address, data);
      qspi_write(address[15:0], data);

    end else if (command == "read") begin
      code = $fscanf(file, "%h %h %h", address, mask, expect_value);
      qspi_read(address[15:0], read_value, error);
      if (error !== 1'b0 || ((read_value ^ expect_value) & mask) !== 32'h0)
        fail($sformatf("read %04h: %08h error %0d, expected %08h under mask %08h",
                       address[15:0], read_value, error, expect_value, mask));

    end else if (command == "read_error") begin
      // an access to a domain in reset must end with the error bit
      code = $fscanf(file, "%h", address);
      qspi_read(address[15:0], read_value, error);
      if (error !== 1'b1) fail($sformatf("read %04h: no error from a domain in reset", address[15:0]));

    end else if (command == "poll") begin
      code = $fscanf(file, "%h %h %h %f", address, mask, expect_value, value);
      deadline = $realtime + value * 1.0e6;
      do begin
        qspi_read(address[15:0], read_value, error);
      end while ((error !== 1'b0 || ((read_value ^ expect_value) & mask) !== 32'h0) && $realtime < deadline);
      if (error !== 1'b0 || ((read_value ^ expect_value) & mask) !== 32'h0)
        fail($sformatf("poll %04h: %08h after %0.1f us, expected %08h under mask %08h",
                       address[15:0], read_value, value, expect_value, mask));

    end else if (command == "poll_any") begin
      code = $fscanf(file, "%h %h %f", address, mask, value);
      deadline = $realtime + value * 1.0e6;
      do begin
        qspi_read(address[15:0], read_value, error);
      end while ((error !== 1'b0 || (read_value & mask) === 32'h0 || ^(read_value & mask) === 1'bx)
                 && $realtime < deadline);
      if (error !== 1'b0 || (read_value & mask) === 32'h0 || ^(read_value & mask) === 1'bx)
        fail($sformatf("poll %04h: %08h after %0.1f us, expected a bit of %08h", address[15:0],
                       read_value, value, mask));

    end else if (command == "frames") begin
      // lead time, frame length in symbols, stimulus frames with tail, strobes before them
      code = $fscanf(file, "%f %d %d %d", value, n, a, preroll);
      strobe_first = longint'($ceil(($realtime + value * 1.0e6) / REF_PERIOD));
      strobe_period = longint'(n) * 576;
      frame_period = strobe_period * REF_PERIOD;
      // The copies change HANDOVER reference edges after the strobe's edge, and the capture marks
      // the sample in progress there, which ends at the first sample boundary after that edge. A
      // strobe later than 24.414 ns reaches the copies a reference period later, and the same
      // samples then stay where they are, so its marks fall two samples later.
      first = 2 * (strobe_first + preroll * strobe_period + HANDOVER) - 1 + stimulus_first;
      if (first * SAMPLE_PERIOD < $realtime + 20000.0)
        fail("frames: stimulus would start in the past");
      set_origin(first);
      $fwrite(log_file, "P %0d %0d %0d %0d %0d\n", strobe_first, strobe_period, a, preroll, now_ps());
      frame_symbols.delete();
      shift_frames.delete();
      shift_periods.delete();
      skip_frames.delete();
      strobes_sent = 0;
      strobe_count = a + preroll;

    end else if (command == "frame_symbols") begin
      // count, then the symbols from each stimulus strobe to the next, given right after frames
      code = $fscanf(file, "%d", n);
      if (code != 1 || n < 1) begin
        fail("frame_symbols: no frame count");
        $finish;
      end
      for (int i = 0; i < n; i++) begin
        code = $fscanf(file, "%d", a);
        if (code != 1 || a < 1) begin
          fail("frame_symbols: unreadable or shorter than one symbol");
          $finish;
        end
        frame_symbols.push_back(a);
      end
      $fwrite(log_file, "E %0d frame_symbols %0d\n", now_ps(), n);

    end else if (command == "strobe_shift") begin
      // stimulus frame, reference periods; strobe_edge takes the shift when the strobe before is sent
      code = $fscanf(file, "%d %d", n, a);
      if (code != 2 || n < 1 || frame_time(n - 1) <= $realtime) begin
        fail("strobe_shift: unreadable or too late for its frame");
        $finish;
      end
      shift_frames.push_back(n);
      shift_periods.push_back(a);
      $fwrite(log_file, "E %0d strobe_shift %0d %0d\n", now_ps(), n, a);

    end else if (command == "strobe_skip") begin
      // stimulus frame whose strobe is not sent, so both timelines start it by themselves
      code = $fscanf(file, "%d", n);
      if (code != 1 || n < 1 || frame_time(n) <= $realtime) begin
        fail("strobe_skip: unreadable or too late for its frame");
        $finish;
      end
      skip_frames.push_back(n);
      $fwrite(log_file, "E %0d strobe_skip %0d\n", now_ps(), n);

    end else if (command == "at") begin
      // frame, symbol, offset in us from that symbol's first sample at the strobe edge
      code = $fscanf(file, "%d %d %f", n, a, value);
      wait_until(frame_time(n) + a * 1152.0 * SAMPLE_PERIOD + value * 1.0e6);

    end else if (command == "dropout") begin
      code = $fscanf(file, "%d %f %d", a, value, slip);
      $fwrite(log_file, "E %0d dropout %0d %0.1f %0d\n", now_ps(), a, value, slip);
      adc_dropout(a, value * 1.0e3, slip);

    end else if (command == "dropout_us") begin
      // a clock stop long enough to count as a loss, with its return time kept for recover
      code = $fscanf(file, "%d %f", a, value);
      $fwrite(log_file, "E %0d dropout %0d %0.1f 0\n", now_ps(), a, value * 1.0e3);
      adc_dropout(a, value * 1.0e6, 0);
      return_time = $realtime + value * 1.0e6;

    end else if (command == "adc_ppm") begin
      code = $fscanf(file, "%d %f", a, value);
      $fwrite(log_file, "E %0d adc_ppm %0d %0.3f\n", now_ps(), a, value);
      adc_offset(a, value);

    end else if (command == "strobe_delay") begin
      code = $fscanf(file, "%f", value);
      $fwrite(log_file, "E %0d strobe_delay %0.4f\n", now_ps(), value);
      strobe_delay = value * 1.0e3;

    end else if (command == "strobe_width") begin
      code = $fscanf(file, "%f", value);
      $fwrite(log_file, "E %0d strobe_width %0.4f\n", now_ps(), value);
      strobe_width = value * 1.0e3;

    end else if (command == "ref_stop") begin
      code = $fscanf(file, "%f", value);
      $fwrite(log_file, "E %0d ref_stop %0.3f\n", now_ps(), value);
      ref_stop_from = $realtime;
      ref_stop_until = $realtime + value * 1.0e6;
      return_time = ref_stop_until;

    end else if (command == "clkdivf_skip") begin
      // CLKDIVF drops one edge-clock cycle, as when it restarts on the other edge after a relock
`ifdef TB_NETLIST
      fail("clkdivf_skip needs the RTL");
`else
      $fwrite(log_file, "E %0d clkdivf_skip\n", now_ps());
      dut.u_output_link.u_clocking.u_div.skip = 1'b1;
`endif

    end else if (command == "recover") begin
      // poll until the value shows, which must happen within the limit after the clock's return
      code = $fscanf(file, "%h %h %h %f", address, mask, expect_value, value);
      deadline = return_time + value * 1.0e6;
      wait_until(return_time);
      last_miss = $realtime;
      forever begin
        qspi_read(address[15:0], read_value, error);
        if (error === 1'b0 && ((read_value ^ expect_value) & mask) === 32'h0) break;
        last_miss = $realtime;
        if ($realtime > deadline) break;
      end
      if (error !== 1'b0 || ((read_value ^ expect_value) & mask) !== 32'h0)
        fail($sformatf("recover %04h: %08h %0.1f us after the clock's return, expected %08h under mask %08h",
                       address[15:0], read_value, ($realtime - return_time) / 1.0e6, expect_value, mask));
      else
        $fwrite(log_file, "E %0d recovered %04h %0d %0d\n", now_ps(), address[15:0],
                longint'(return_time), longint'(last_miss));

    end else if (command == "pattern") begin
      code = $fscanf(file, "%d %d", a, n);
      $fwrite(log_file, "E %0d pattern %0d %0d\n", now_ps(), a, n);
      adc_pattern(a, n);

    end else if (command == "osc_stop") begin
      code = $fscanf(file, "%f", value);
      $fwrite(log_file, "E %0d osc_stop %0.1f\n", now_ps(), value);
      osc_stop_until = $realtime + value * 1.0e3;

    end else if (command == "lenient") begin
      code = $fscanf(file, "%d", n);
      lenient = (n != 0);

    end else if (command == "xcheck") begin
      $fwrite(log_file, "E %0d xcheck\n", now_ps());
      xcheck_on = 1'b1;

    end else if (command == "mark") begin
      code = $fgets(text, file);
      $fwrite(log_file, "E %0d mark%s", now_ps(), text);

    end else if (command == "finish") begin
      link_pins_final();
      $fwrite(log_file, "E %0d finish %0d\n", now_ps(), failures);
      $fclose(log_file);
      $finish;

    end else begin
      diag_command(command, file, handled);
      if (!handled) begin
        fail({"unknown command ", command});
        $finish;
      end
    end
  end
end
