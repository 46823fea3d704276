// Complex-by-real division of every layer's numerator by its own denominator.
module combiner_divide #(
  parameter int LAYERS = 1
) (
  input  logic                     clk,
  input  logic                     phase,       // of the denominator stage
  input  logic [36:0]              den,         // layer l in phase l, or one value in both
  input  logic [LAYERS-1:0][37:0]  num,         // streams, four stages after den
  output logic [LAYERS-1:0][11:0]  quotient     // s12.10 streams, eighteen stages after den
);

  logic [5:0]  msb;
  logic        zero;
  logic [17:0] recip;
  logic [5:0]  phase_d;

  combiner_recip recip_unit (.clk, .den, .msb, .zero, .recip);

  always_ff @(posedge clk) phase_d <= {phase_d[4:0], phase};

  // PER-BIN VALUES
  // msb and zero of layer l at stage 4, r at stage 14
  logic [5:0]       msb_d;
  logic             zero_d;
  logic [17:0]      recip_d;
  // one layer reads only the first of each pair
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][5:0]  msb_bin;
  logic [1:0]       zero_bin, zero_late;
  logic [1:0][17:0] recip_bin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]       phase_late;

  always_ff @(posedge clk) begin
    msb_d  <= msb;
    zero_d <= zero;
    if (!phase_d[2]) begin
      msb_bin  <= {msb, msb_d};
      zero_bin <= {zero, zero_d};
    end
    phase_late <= {phase_late[5:0], phase_d[5]};
    recip_d    <= recip;
    if (!phase_late[6]) recip_bin <= {recip, recip_d};
  end

  combiner_delay #(.WIDTH(2), .STAGES(12)) zero_delay (.clk, .d(zero_bin), .q(zero_late));

  // bits below the sign bit that repeat it, by byte of x[36:5] and then over the bytes
  function automatic logic [3:0] byte_run(input logic [7:0] x, input logic sign);
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      if (x[bit_index] != sign) return 4'(7 - bit_index);
    return 4'd8;
  endfunction

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    // NUMERATOR SCALING
    // N' = sat18(round(N 2^(15 - n))) as the rounded bits 38 to 20 of N << (36 - n), which
    // leave s39 exactly when 36 - n exceeds the sign run plus one.
    logic signed [37:0] num_5;
    logic [3:0][3:0]    byte_run_5;
    logic [5:0]         run_6, shift_5, shift_6;
    logic [2:0]         coarse_7;
    logic signed [44:0] fine_7;
    logic               over_7, over_8, sign_6, sign_7, sign_8;
    logic signed [18:0] wide_8;
    logic signed [17:0] scaled_9, scaled_late;

    always_ff @(posedge clk) begin
      num_5   <= num[l];
      for (int byte_index = 0; byte_index < 4; byte_index++)
        byte_run_5[byte_index] <= byte_run(num[l][5 + 8*byte_index +: 8], num[l][37]);
      shift_5 <= 6'd36 - msb_bin[l];
    end

    logic signed [37:0] num_6;
    always_ff @(posedge clk) begin
      num_6   <= num_5;
      shift_6 <= shift_5;
      sign_6  <= num_5[37];
      // the run counts from bit 36 down, so the top byte of the four comes first
      if (byte_run_5[3] != 4'd8) run_6 <= 6'(byte_run_5[3]);
      else if (byte_run_5[2] != 4'd8) run_6 <= 6'd8 + 6'(byte_run_5[2]);
      else if (byte_run_5[1] != 4'd8) run_6 <= 6'd16 + 6'(byte_run_5[1]);
      else if (byte_run_5[0] != 4'd8) run_6 <= 6'd24 + 6'(byte_run_5[0]);
      else run_6 <= 6'd32 + 6'(byte_run(8'(num_5[4:0]) << 3, num_5[37]));

      fine_7   <= 45'(num_6) <<< shift_6[2:0];
      over_7   <= shift_6 > run_6 + 6'd1;
      sign_7   <= sign_6;
      coarse_7 <= shift_6[5:3];

      wide_8  <= 19'((82'(fine_7) <<< (6'd8 * 6'(coarse_7))) >>> 20);
      over_8  <= over_7;
      sign_8  <= sign_7;

      if (over_8) scaled_9 <= sign_8 ? -18'sd131072 : 18'sd131071;
      else if (wide_8 == 19'sd262143) scaled_9 <= 18'sd131071;
      else scaled_9 <= 18'((20'(wide_8) + 20'sd1) >>> 1);
    end

    combiner_delay #(.WIDTH(18), .STAGES(5)) scaled_delay (.clk, .d(scaled_9), .q(scaled_late));

    // SCALE BY THE RECIPROCAL
    logic signed [35:0] product;
    logic signed [13:0] rounded_17;
    logic               zero_17;
    logic signed [11:0] quotient_18;

    combiner_mult #(.SIGNED_B(1'b0)) scale (.clk, .a(scaled_late), .b(recip_bin[l]), .p(product));

    always_ff @(posedge clk) begin
      rounded_17 <= 14'((product + 36'sd2097152) >>> 22);
      zero_17    <= zero_late[l];
      if (zero_17) quotient_18 <= '0;
      else if (rounded_17 > 14'sd2047) quotient_18 <= 12'sd2047;
      else if (rounded_17 < -14'sd2048) quotient_18 <= -12'sd2048;
      else quotient_18 <= 12'(rounded_17);
    end

    assign quotient[l] = quotient_18;
  end

endmodule
