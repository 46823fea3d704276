// Shared 18x18 multiplier with one-hot client selects.
module factor_mult #(
  parameter int CLIENTS = 1
) (
  input  logic                     clk,
  input  logic [CLIENTS-1:0]       sel,
  input  logic [CLIENTS-1:0][17:0] a,
  input  logic [CLIENTS-1:0][17:0] b,
  output logic signed [35:0]       product     // three cycles after sel
);

  logic [17:0] a_sel, b_sel;

  // A single client needs no gating, its idle products are never used.
  always_comb begin
    a_sel = a[0];
    b_sel = b[0];
    if (CLIENTS > 1) begin
      a_sel = '0;
      b_sel = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        a_sel |= sel[c] ? a[c] : '0;
        b_sel |= sel[c] ? b[c] : '0;
      end
    end
  end

`ifdef SYNTHESIS
  // The DSP's own input and output registers are used, because synth_ecp5
  // leaves multiplier registers in the fabric and the fabric-to-DSP routing
  // then misses 163 MHz.
  logic [35:0] product_dsp;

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
    .A0(a_sel[0]), .A1(a_sel[1]), .A2(a_sel[2]), .A3(a_sel[3]), .A4(a_sel[4]), .A5(a_sel[5]),
    .A6(a_sel[6]), .A7(a_sel[7]), .A8(a_sel[8]), .A9(a_sel[9]), .A10(a_sel[10]),
    .A11(a_sel[11]), .A12(a_sel[12]), .A13(a_sel[13]), .A14(a_sel[14]), .A15(a_sel[15]),
    .A16(a_sel[16]), .A17(a_sel[17]),
    .B0(b_sel[0]), .B1(b_sel[1]), .B2(b_sel[2]), .B3(b_sel[3]), .B4(b_sel[4]), .B5(b_sel[5]),
    .B6(b_sel[6]), .B7(b_sel[7]), .B8(b_sel[8]), .B9(b_sel[9]), .B10(b_sel[10]),
    .B11(b_sel[11]), .B12(b_sel[12]), .B13(b_sel[13]), .B14(b_sel[14]), .B15(b_sel[15]),
    .B16(b_sel[16]), .B17(b_sel[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0),
    .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0),
    .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .P0(product_dsp[0]), .P1(product_dsp[1]), .P2(product_dsp[2]), .P3(product_dsp[3]),
    .P4(product_dsp[4]), .P5(product_dsp[5]), .P6(product_dsp[6]), .P7(product_dsp[7]),
    .P8(product_dsp[8]), .P9(product_dsp[9]), .P10(product_dsp[10]), .P11(product_dsp[11]),
    .P12(product_dsp[12]), .P13(product_dsp[13]), .P14(product_dsp[14]),
    .P15(product_dsp[15]), .P16(product_dsp[16]), .P17(product_dsp[17]),
    .P18(product_dsp[18]), .P19(product_dsp[19]), .P20(product_dsp[20]),
    .P21(product_dsp[21]), .P22(product_dsp[22]), .P23(product_dsp[23]),
    .P24(product_dsp[24]), .P25(product_dsp[25]), .P26(product_dsp[26]),
    .P27(product_dsp[27]), .P28(product_dsp[28]), .P29(product_dsp[29]),
    .P30(product_dsp[30]), .P31(product_dsp[31]), .P32(product_dsp[32]),
    .P33(product_dsp[33]), .P34(product_dsp[34]), .P35(product_dsp[35])
  );

  always_ff @(posedge clk) product <= product_dsp;
`else
  logic signed [17:0] a_q, b_q;
  logic signed [35:0] product_raw;

  always_ff @(posedge clk) begin
    a_q         <= a_sel;
    b_q         <= b_sel;
    product_raw <= a_q * b_q;
    product     <= product_raw;
  end
`endif

endmodule
