// Twiddle multiplier after a radix-2^2 stage pair, four real multiplies per word.
module fft_twiddle #(
  parameter int PAIR  = 0,              // 0..3, sub-transform of 1024 / 4**PAIR points
  parameter bit SPLIT = 1'b0            // rounded sums registered before the saturation
) (
  input  logic        clk,
  // Position of the word that arrives four cycles later
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] ahead_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [35:0] in_data,          // {re, im}, s18 with two fractional bits
  output logic [35:0] out_data          // four cycles after in_data, five with SPLIT
);

  import fft_tables_pkg::*;

  localparam int SIZE   = 10 - 2 * PAIR;  // log2 of the sub-transform length in samples
  localparam int POINTS = 1 << SIZE;

  // TWIDDLE TABLE
  // Indexed by the sample position {k1, k2, n3}, so the word is the twiddle itself:
  // {c, w} with c + jw = exp(-j 2 pi n3 (k1 + 2 k2) / POINTS)
  localparam logic [TWIDDLE_BITS-1:0] TABLE = twiddle_table(PAIR);

  logic [35:0] rom [POINTS];
  initial for (int i = 0; i < POINTS; i++) rom[i] = TABLE[i*36 +: 36];

  logic [SIZE-1:0]    sample;
  logic [35:0]        rom_raw, rom_q;
  logic signed [17:0] cosine, w;

  always_ff @(posedge clk) begin
    sample      <= ahead_pos[SIZE:1];
    rom_raw     <= rom[sample];
    rom_q       <= rom_raw;
    {cosine, w} <= rom_q;
  end

  // MULTIPLY
  // Four products of 18 x 18 bits: ac, bw, aw, bc
  logic signed [3:0][17:0] operand_a, operand_b;
  logic signed [3:0][35:0] product;
  logic signed [35:0]      full_re, full_im;

  assign operand_a = {in_data[17:0], in_data[35:18], in_data[17:0], in_data[35:18]};
  assign operand_b = {cosine, w, w, cosine};

`ifdef SYNTHESIS
  // The DSP's own input and output registers are used, because synth_ecp5 leaves multiplier
  // registers in the fabric and the fabric-to-DSP routing then misses 163 MHz
  for (genvar m = 0; m < 4; m++) begin : g_dsp
    // The reset comes from a zero LUT of its own and the unused controls are left open. On the
    // shared constant net these pins were routed last from one far LUT and stalled router1.
    logic reset_tie;

    (* keep *)
    LUT4 #(.INIT(16'h0000)) u_reset_tie (.A(), .B(), .C(), .D(), .Z(reset_tie));

    MULT18X18D #(
      .REG_INPUTA_CLK   ("CLK0"),
      .REG_INPUTB_CLK   ("CLK0"),
      .REG_PIPELINE_CLK ("NONE"),
      .REG_OUTPUT_CLK   ("CLK0"),
      .GSR              ("DISABLED")
    ) dsp (
      .CLK0 (clk), .CLK1 (), .CLK2 (), .CLK3 (),
      .CE0 (1'b1), .CE1 (), .CE2 (), .CE3 (),
      .RST0 (reset_tie), .RST1 (), .RST2 (), .RST3 (),
      .SIGNEDA (1'b1), .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
      .A0(operand_a[m][0]), .A1(operand_a[m][1]), .A2(operand_a[m][2]), .A3(operand_a[m][3]), .A4(operand_a[m][4]), .A5(operand_a[m][5]),
      .A6(operand_a[m][6]), .A7(operand_a[m][7]), .A8(operand_a[m][8]), .A9(operand_a[m][9]), .A10(operand_a[m][10]), .A11(operand_a[m][11]),
      .A12(operand_a[m][12]), .A13(operand_a[m][13]), .A14(operand_a[m][14]), .A15(operand_a[m][15]), .A16(operand_a[m][16]), .A17(operand_a[m][17]),
      .B0(operand_b[m][0]), .B1(operand_b[m][1]), .B2(operand_b[m][2]), .B3(operand_b[m][3]), .B4(operand_b[m][4]), .B5(operand_b[m][5]),
      .B6(operand_b[m][6]), .B7(operand_b[m][7]), .B8(operand_b[m][8]), .B9(operand_b[m][9]), .B10(operand_b[m][10]), .B11(operand_b[m][11]),
      .B12(operand_b[m][12]), .B13(operand_b[m][13]), .B14(operand_b[m][14]), .B15(operand_b[m][15]), .B16(operand_b[m][16]), .B17(operand_b[m][17]),
      .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
      .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
      .P0(product[m][0]), .P1(product[m][1]), .P2(product[m][2]), .P3(product[m][3]),
      .P4(product[m][4]), .P5(product[m][5]), .P6(product[m][6]), .P7(product[m][7]),
      .P8(product[m][8]), .P9(product[m][9]), .P10(product[m][10]), .P11(product[m][11]),
      .P12(product[m][12]), .P13(product[m][13]), .P14(product[m][14]), .P15(product[m][15]),
      .P16(product[m][16]), .P17(product[m][17]), .P18(product[m][18]), .P19(product[m][19]),
      .P20(product[m][20]), .P21(product[m][21]), .P22(product[m][22]), .P23(product[m][23]),
      .P24(product[m][24]), .P25(product[m][25]), .P26(product[m][26]), .P27(product[m][27]),
      .P28(product[m][28]), .P29(product[m][29]), .P30(product[m][30]), .P31(product[m][31]),
      .P32(product[m][32]), .P33(product[m][33]), .P34(product[m][34]), .P35(product[m][35])
    );
  end
`else
  logic signed [3:0][17:0] operand_a_q, operand_b_q;

  always_ff @(posedge clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    for (int m = 0; m < 4; m++) product[m] <= $signed(operand_a_q[m]) * $signed(operand_b_q[m]);
  end
`endif

  always_ff @(posedge clk) begin
    full_re <= product[0] - product[1];
    full_im <= product[2] + product[3];
  end

  // ROUND AND SATURATE
  // |full| <= 2^34, so the rounded value needs 20 bits before it is clipped to s18
  function automatic logic signed [19:0] round20(input logic signed [35:0] value);
    return 20'((value + 36'sd32768) >>> 16);
  endfunction

  function automatic logic signed [17:0] clip18(input logic signed [19:0] rounded);
    if (rounded[19:17] != {3{rounded[17]}}) return rounded[19] ? -18'sd131072 : 18'sd131071;
    return rounded[17:0];
  endfunction

  if (SPLIT) begin : g_split
    // The rounded sums are registered beside the multipliers, because the placer can put the
    // rounding carry chain with the next butterfly, far from the sum registers
    logic signed [19:0] rounded_re, rounded_im;

    always_ff @(posedge clk) begin
      rounded_re <= round20(full_re);
      rounded_im <= round20(full_im);
      out_data   <= {clip18(rounded_re), clip18(rounded_im)};
    end
  end else begin : g_direct
    always_ff @(posedge clk) out_data <= {clip18(round20(full_re)), clip18(round20(full_im))};
  end

endmodule
