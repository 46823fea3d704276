// ADC serializer model: four DDR data lanes, frame-clock lane and bit clock of one dual ADC.
module tb_adc #(
  parameter int DEPTH = 1 << 19
) (
  output logic       dco,
  output logic       fco,
  output logic [3:0] data
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam real BIT = 1.0e6 / 368.64;       // ps per lane bit, six bits per sample
  localparam real TWO_PI = 6.283185307179586;

  // SETTINGS
  real         phase = 6000.0;                // start of sample 0 after time zero, ps
  real         drift_amplitude = 0.0;         // sinusoidal phase wander, ps
  real         drift_period = 1.0e8;          // ps
  real         ppm = 0.0;                     // frequency offset, positive is fast
  real         ppm_start = 0.0;               // time the offset starts, so the phase never jumps
  real         skew [5] = '{0.0, 0.0, 0.0, 0.0, 0.0};  // data lanes 0-3, frame lane
  real         dco_skew = 0.0;
  longint      data_origin = 64'h4000_0000_0000_0000;  // sample index of the first stimulus word
  longint      data_length = 0;
  logic [23:0] memory [DEPTH];

  // FAULTS
  real         stop_from = -1.0;              // output stopped in [stop_from, stop_until)
  real         stop_until = -1.0;
  int          slip = 0;                      // bits the stream moves at stop_until
  int          slip_before = 0;
  longint      fco_error_from = -1;           // frame lane inverted on these samples
  longint      fco_error_until = -1;
  longint      samples_sent = 0;

  function automatic real offset(input real t);
    real o;
    o = phase + drift_amplitude * $sin(TWO_PI * t / drift_period);
    if (t > ppm_start) o = o - ppm * 1.0e-6 * (t - ppm_start);
    if (stop_until >= 0.0 && t >= stop_until) o = o + slip * BIT;
    else                                      o = o + slip_before * BIT;
    return o;
  endfunction

  function automatic logic stopped(input real t);
    return t >= stop_from && t < stop_until;
  endfunction

  function automatic logic [23:0] word(input longint n);
    if (n >= data_origin && n - data_origin < data_length)
      return memory[n - data_origin];
    return 24'd0;
  endfunction

  // lane 0 I[11:6], lane 1 I[5:0], lane 2 Q[11:6], lane 3 Q[5:0], MSB first
  function automatic logic lane_bit(input int lane, input longint b);
    longint n;
    int k;
    logic [23:0] w;
    n = b / 6;
    k = int'(b % 6);
    if (lane == 4) return (k < 3) ^ (n >= fco_error_from && n < fco_error_until && k == 2);
    w = word(n);
    return w[23 - 6 * lane - k];
  endfunction

  // LANES
  logic [4:0] lane_out = '0;
  assign data = lane_out[3:0];
  assign fco  = lane_out[4];

  for (genvar l = 0; l < 5; l++) begin : g_lane
    initial begin
      longint b;
      real t;
      b = 0;
      forever begin
        t = b * BIT + skew[l];
        t = t + offset(t);
        if (t >= $realtime) begin
          #(t - $realtime);
          lane_out[l] = stopped(t) ? 1'b0 : lane_bit(l, b);
          if (l == 4 && b % 6 == 0 && !stopped(t)) samples_sent++;
        end
        b++;
      end
    end
  end

  // BIT CLOCK
  initial begin
    longint b;
    real t;
    dco = 1'b0;
    b = 0;
    forever begin
      t = (b + 0.5) * BIT + dco_skew;
      t = t + offset(t);
      if (t >= $realtime) begin
        #(t - $realtime);
        dco = stopped(t) ? 1'b0 : (b % 2 == 0);
      end
      b++;
    end
  end

  // FAULT CONTROL
  task automatic dropout(input real length, input int slip_bits);
    slip_before = slip;
    stop_from = $realtime;
    stop_until = $realtime + length;
    slip = slip + slip_bits;
  endtask

  task automatic pattern_error(input longint first, input longint count);
    fco_error_from = first;
    fco_error_until = first + count;
  endtask

  function automatic longint sample_at(input real t);
    return longint'($floor((t - offset(t)) / (6.0 * BIT)));
  endfunction

endmodule
