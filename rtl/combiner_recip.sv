// Reciprocal by table and interpolation, one denominator per cycle.
module combiner_recip (
  input  logic        clk,
  input  logic [36:0] den,
  output logic [5:0]  msb,          // leading-one position, two cycles later
  output logic        zero,
  output logic [17:0] recip         // r with r / 2^17 close to 2^msb / den, twelve cycles later
);

  // RECIPROCAL TABLE
  // T[k] = round(2^26 / (512 + k)), 513 entries, read at k and k + 1
  logic [17:0] table_rom [1024];
  initial
    for (int k = 0; k < 1024; k++)
      table_rom[k] = (k <= 512) ? 18'((((64'd1 << 27) / 64'(512 + k)) + 64'd1) >> 1) : 18'd0;

  // LEADING ONE
  // Leading one of each byte first, combined in the next stage.
  function automatic logic [2:0] msb8(input logic [7:0] x);
    for (int bit_index = 7; bit_index >= 1; bit_index--)
      if (x[bit_index]) return 3'(bit_index);
    return 3'd0;
  endfunction

  logic [39:0]     den_bytes;
  logic [4:0]      byte_any_1;
  logic [4:0][2:0] byte_msb_1;
  logic [36:0]     den_1, den_2;
  logic [5:0]      msb_2;
  logic [2:0]      coarse_3;

  assign den_bytes = 40'(den);

  always_ff @(posedge clk) begin
    den_1 <= den;
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      byte_any_1[byte_index] <= |den_bytes[8*byte_index +: 8];
      byte_msb_1[byte_index] <= msb8(den_bytes[8*byte_index +: 8]);
    end

    den_2 <= den_1;
    zero  <= ~|byte_any_1;
    msb_2 <= 6'(byte_msb_1[0]);
    for (int byte_index = 1; byte_index < 5; byte_index++)
      if (byte_any_1[byte_index]) msb_2 <= 6'(8 * byte_index) + 6'(byte_msb_1[byte_index]);
  end

  assign msb = msb_2;

  // NORMALIZE
  // M = den * 2^(18 - n) lies in [2^18, 2^19), its lower 18 bits are the index and the fraction.
  logic [55:0] fine_3;
  logic [8:0]  index_4, frac_4;

  always_ff @(posedge clk) begin
    fine_3 <= (56'(den_2) << 18) >> msb_2[2:0];
    coarse_3 <= msb_2[5:3];
    {index_4, frac_4} <= 18'(fine_3 >> (6'd8 * 6'(coarse_3)));
  end

  // TABLE READ
  logic [17:0] t0_5, t1_5, t0_6, t1_6, t0_7, t0_8, t0_9, t0_10, t0_11;
  logic [8:0]  frac_5, frac_6, frac_7, frac_8;

  always_ff @(posedge clk) begin
    t0_5   <= table_rom[{1'b0, index_4}];
    t1_5   <= table_rom[{1'b0, index_4} + 10'd1];
    frac_5 <= frac_4;
    t0_6   <= t0_5;
    t1_6   <= t1_5;
    frac_6 <= frac_5;
  end

  // INTERPOLATION
  // (T[k] - T[k+1]) * frac in logic, two fraction bits per term.
  logic [8:0]  slope_7, slope_8;
  logic [10:0] triple_8;
  logic [17:0] part_a_9, part_b_9, part_c_9, part_ab_10, part_c_10, product_11;

  function automatic logic [10:0] times(input logic [1:0] f, input logic [8:0] slope,
                                        input logic [10:0] triple);
    unique case (f)
      2'd0: return '0;
      2'd1: return 11'(slope);
      2'd2: return 11'(slope) << 1;
      default: return triple;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    slope_7  <= 9'(t0_6 - t1_6);
    t0_7     <= t0_6;
    frac_7   <= frac_6;

    slope_8  <= slope_7;
    triple_8 <= 11'(slope_7) + (11'(slope_7) << 1);
    t0_8     <= t0_7;
    frac_8   <= frac_7;

    part_a_9 <= 18'(times(frac_8[1:0], slope_8, triple_8)) + (18'(times(frac_8[3:2], slope_8, triple_8)) << 2);
    part_b_9 <= (18'(times(frac_8[5:4], slope_8, triple_8)) << 4) + (18'(times(frac_8[7:6], slope_8, triple_8)) << 6);
    part_c_9 <= frac_8[8] ? 18'(slope_8) << 8 : '0;
    t0_9     <= t0_8;

    part_ab_10 <= part_a_9 + part_b_9;
    part_c_10  <= part_c_9;
    t0_10      <= t0_9;

    product_11 <= part_ab_10 + part_c_10;
    t0_11      <= t0_10;

    recip      <= t0_11 - (product_11 >> 9);
  end

endmodule
