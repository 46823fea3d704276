// Two complex products per bin on three multipliers by the three-product rule.
module combiner_kara #(
  parameter bit [5:0] DOUBLE = 6'b0     // x0 x1 y0 y1 z0 z1, x0 lowest
) (
  input  logic                    clk,
  input  logic                    phase_early,      // phase one stage before the operands
  input  logic [5:0][17:0]        a,                // x0 x1 y0 y1 z0 z1
  input  logic [5:0][17:0]        b,
  input  logic [5:0][18:0]        corr,
  output logic signed [37:0]      first,            // x0 - y0, x0 + x1, five cycles later
  output logic signed [37:0]      second            // y1 - z0, y1 + z1, six cycles later
);

  logic signed [37:0] kx, ky, kz, kx_d, ky_d, kz_d;
  logic [5:0]         phase_d;                      // phase of the operand stage and the five after

  combiner_op #(.DOUBLE_0(DOUBLE[0]), .DOUBLE_1(DOUBLE[1])) op_x (
    .clk, .phase_early, .a0(a[0]), .b0(b[0]), .a1(a[1]), .b1(b[1]), .corr0(corr[0]), .corr1(corr[1]), .k(kx));
  combiner_op #(.DOUBLE_0(DOUBLE[2]), .DOUBLE_1(DOUBLE[3])) op_y (
    .clk, .phase_early, .a0(a[2]), .b0(b[2]), .a1(a[3]), .b1(b[3]), .corr0(corr[2]), .corr1(corr[3]), .k(ky));
  combiner_op #(.DOUBLE_0(DOUBLE[4]), .DOUBLE_1(DOUBLE[5])) op_z (
    .clk, .phase_early, .a0(a[4]), .b0(b[4]), .a1(a[5]), .b1(b[5]), .corr0(corr[4]), .corr1(corr[5]), .k(kz));

  always_ff @(posedge clk) begin
    phase_d <= {phase_d[4:0], phase_early};
    kx_d    <= kx;
    ky_d    <= ky;
    kz_d    <= kz;
    first   <= phase_d[4] ? kx_d + kx : kx - ky;
    second  <= phase_d[5] ? ky_d + kz_d : ky - kz_d;
  end

endmodule
