// Front end of two antennas: NCO rotation and prefix strip into FFT windows.
module front_end
  import cambric_pkg::*;
#(
  // Names the antennas (2*UNIT and 2*UNIT+1) for the level above; the logic does not depend on it
  /* verilator lint_off UNUSEDPARAM */
  parameter int UNIT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  timeline_t         tl,         // tick, sample, store_bank and running
  /* verilator lint_on UNUSEDSIGNAL */
  input  adc_sample_t [1:0] sample,
  input  logic [6:0]        timing_adv,
  input  logic [31:0]       nco_freq,
  output logic              out_valid,
  output logic              out_antenna,
  output logic              out_first,
  output logic              out_stop,   // window stops short or never starts, see FLAGS
  output logic              out_bank,
  output cplx16_t           out_data
);

  import fft_tables_pkg::*;

  // Ticks come every second cycle, so each stage below has two cycles per sample: the table
  // is read twice (sin, then cos) and the multipliers serve antenna 0, then antenna 1.

  // TICK DELAYS
  logic [4:0] tick_d;                   // tick_d[k]: tick k + 1 cycles ago

  always_ff @(posedge clk or posedge rst) begin
    if (rst) tick_d <= '0;
    else     tick_d <= {tick_d[3:0], tl.tick};
  end

  // WINDOW
  // The advance is taken at sample 0, which is never in a window, so a change acts on whole windows
  logic [6:0]  advance;
  logic [11:0] shifted;
  logic        in_window, window_first;

  assign shifted      = 12'(tl.sample) + 12'(advance);
  assign in_window    = tl.running && shifted >= 12'(PREFIX_SAMPLES) && shifted < 12'(SYMBOL_SAMPLES);
  assign window_first = shifted == 12'(PREFIX_SAMPLES);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                             advance <= '0;
    else if (tl.tick && tl.sample == '0) advance <= timing_adv;
  end

  // NCO
  // Phase of timeline position s is s * nco_freq; the frequency is taken at the frame start
  logic [31:0] frequency, phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frequency <= '0;
      phase     <= '0;
    end else if (tl.tick) begin
      if (tl.frame_start) begin
        frequency <= nco_freq;
        phase     <= '0;
      end else begin
        phase <= phase + frequency;
      end
    end
  end

  // SINE TABLE
  // Quarter wave with a half-step offset: S[r] is sin of step r + 1/2, cos of step r is S[1023 - r]
  logic [16:0] rom [1024];
  initial for (int r = 0; r < 1024; r++) rom[r] = nco_sine(r);

  logic [9:0]  step, step_d;
  logic [9:0]  rom_addr;
  logic [16:0] rom_raw, rom_q, sine_hold;
  logic [1:0]  quadrant_d1, quadrant_d2, quadrant_d3;

  assign step     = phase[29:20];
  assign rom_addr = tick_d[0] ? step : ~step_d;

  always_ff @(posedge clk) begin
    step_d        <= step;
    rom_raw       <= rom[rom_addr];
    rom_q         <= rom_raw;
    if (tick_d[2]) sine_hold <= rom_q;
    quadrant_d1   <= phase[31:30];
    quadrant_d2   <= quadrant_d1;
    quadrant_d3   <= quadrant_d2;
  end

  // FOLD
  // c + jw = exp(-j theta); registered on the second table word, held for both antennas
  logic signed [17:0] sine_phi, cosine_phi, cosine, w;
  logic signed [17:0] mul_c, mul_w_minus_c, mul_c_plus_w;

  assign sine_phi   = 18'(sine_hold);
  assign cosine_phi = 18'(rom_q);

  always_ff @(posedge clk) begin
    if (tick_d[3]) begin
      case (quadrant_d3)
        2'd0:    begin cosine <= cosine_phi;  w <= -sine_phi;   end
        2'd1:    begin cosine <= -sine_phi;   w <= -cosine_phi; end
        2'd2:    begin cosine <= -cosine_phi; w <= sine_phi;    end
        default: begin cosine <= sine_phi;    w <= cosine_phi;  end
      endcase
    end
    if (tick_d[4]) begin
      mul_c         <= cosine;
      mul_w_minus_c <= w - cosine;
      mul_c_plus_w  <= cosine + w;
    end
  end

  // SAMPLES
  adc_sample_t [1:0] sample_d0, sample_d2, sample_d4;

  always_ff @(posedge clk) begin
    if (tl.tick)   sample_d0 <= sample;
    if (tick_d[1]) sample_d2 <= sample_d0;
    if (tick_d[3]) sample_d4 <= sample_d2;
  end

  // MULTIPLY
  // re = c (a + b) - b (c + w), im = c (a + b) + a (w - c), antenna 0 then antenna 1.
  // Both operands leave fabric flops straight into the MULT18X18D, whose input registers would
  // put the operand select and pre-add in front of a 2.6 ns setup, and the product leaves the
  // multiplier's output register, so only one routing hop lies on each path.
  adc_sample_t        operand;
  logic signed [12:0] operand_i, operand_q, mul_a_plus_b;
  logic signed [11:0] mul_a, mul_b;
  logic signed [35:0] k1, k2, k3;
  logic signed [31:0] full_re, full_im;

  assign operand   = tick_d[4] ? sample_d4[0] : sample_d4[1];
  assign operand_i = {operand.i[11], operand.i};
  assign operand_q = {operand.q[11], operand.q};

  always_ff @(posedge clk) begin
    mul_a        <= operand.i;
    mul_b        <= operand.q;
    mul_a_plus_b <= operand_i + operand_q;
  end

  combiner_mult #(.REG_A(1'b0), .REG_B(1'b0)) u_k1 (.clk, .a(mul_c),         .b(18'(mul_a_plus_b)), .p(k1));
  combiner_mult #(.REG_A(1'b0), .REG_B(1'b0)) u_k2 (.clk, .a(mul_w_minus_c), .b(18'(mul_a)),        .p(k2));
  combiner_mult #(.REG_A(1'b0), .REG_B(1'b0)) u_k3 (.clk, .a(mul_c_plus_w),  .b(18'(mul_b)),        .p(k3));

  always_ff @(posedge clk) begin
    full_re <= 32'(k1 - k3);
    full_im <= 32'(k1 + k2);
  end

  // ROUND AND SATURATE
  // The ADC value is shifted left by 3 and the table has 2^16 = 1, so the product is taken at 2^-13
  function automatic logic signed [15:0] round16(input logic signed [31:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((value + 32'sd4096) >>> 13);
    if (rounded[18:15] != {4{rounded[15]}}) return rounded[18] ? 16'sh8000 : 16'sh7fff;
    return rounded[15:0];
  endfunction

  // FLAGS
  // Window, first and store bank of each sample travel with it to the output. A window that a
  // restart or a stop ends before its last sample is marked at the tick that would have carried
  // its next sample, and the mark leaves with the antenna-1 word of the sample before. Sample 0
  // is never in a window, so a new window cannot follow at that tick.
  // A restart in the gap after a whole window delays the next window. The tick at which that
  // window would have started is then marked as well, with no word, one cycle before its first
  // word would have left. The gap is counted in ticks from the last sample of the whole window,
  // 128 with the advance unchanged, and a new advance taken at sample 0 moves its end.
  logic [8:0] window_d;
  logic [7:0] first_d;
  logic [6:0] stop_d;
  logic [8:0] bank_d;
  logic       window_open;
  logic       gap_on;
  logic [7:0] gap_count;
  logic [6:0] gap_advance;                // advance in force at the last whole window
  logic [7:0] gap_end;
  logic       missing;

  assign gap_end = 8'(PREFIX_SAMPLES) + 8'(gap_advance) - 8'(advance);
  assign missing = gap_on && gap_count == gap_end && !in_window;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_d    <= '0;
      first_d     <= '0;
      stop_d      <= '0;
      window_open <= 1'b0;
      gap_on      <= 1'b0;
      gap_count   <= '0;
      gap_advance <= '0;
    end else begin
      window_d <= {window_d[7:0], tl.tick && in_window};
      first_d  <= {first_d[6:0], tl.tick && in_window && window_first};
      stop_d   <= {stop_d[5:0], tl.tick && ((window_open && !in_window) || missing)};
      if (tl.tick) begin
        window_open <= in_window && shifted != 12'(SYMBOL_SAMPLES - 1);
        gap_count   <= gap_count + 8'd1;
        if (in_window) begin
          gap_on      <= shifted == 12'(SYMBOL_SAMPLES - 1);
          gap_count   <= '0;
          gap_advance <= advance;
        end else if (missing) begin
          gap_on <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) bank_d <= {bank_d[7:0], tl.store_bank};

  // OUTPUT
  // Antenna 0 leaves 9 cycles after its tick, antenna 1 one cycle later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid   <= 1'b0;
      out_antenna <= 1'b0;
      out_first   <= 1'b0;
      out_stop    <= 1'b0;
      out_bank    <= 1'b0;
    end else begin
      out_valid   <= window_d[7] || window_d[8];
      out_antenna <= window_d[8];
      out_first   <= first_d[7];
      out_stop    <= stop_d[6];
      out_bank    <= window_d[7] ? bank_d[7] : bank_d[8];
    end
  end

  always_ff @(posedge clk) begin
    out_data.re <= round16(full_re);
    out_data.im <= round16(full_im);
  end

endmodule
