// Two products per bin on one multiplier, each doubled or not and corrected by a small term.
module combiner_op #(
  parameter bit SIGNED_B = 1'b1,
  parameter bit DOUBLE_0 = 1'b0,        // product of phase 0 taken twice
  parameter bit DOUBLE_1 = 1'b0
) (
  input  logic               clk,
  input  logic               phase_early,  // phase one stage before the operands
  input  logic [17:0]        a0,
  input  logic [17:0]        b0,
  input  logic [17:0]        a1,
  input  logic [17:0]        b1,
  input  logic signed [18:0] corr0,
  input  logic signed [18:0] corr1,
  output logic signed [37:0] k          // four cycles after the operands
);

  logic signed [35:0] p, product;
  logic signed [18:0] corr_1, corr_2, corr_3;
  logic               double_1, double_2, double_3;
  logic               phase;

  // Every multiplier keeps its own copy of the phase, so that no phase net drives the operand
  // selects of a whole stage.
  (* keep *) always_ff @(posedge clk) phase <= phase_early;

  combiner_mult #(.SIGNED_B(SIGNED_B)) mult (.clk, .a(phase ? a1 : a0), .b(phase ? b1 : b0), .p);

  // The product is registered in the fabric before the adder, because the route out of the
  // multiplier column alone takes more than half the clock period.
  always_ff @(posedge clk) begin
    corr_1   <= phase ? corr1 : corr0;
    double_1 <= phase ? DOUBLE_1 : DOUBLE_0;
    corr_2   <= corr_1;
    double_2 <= double_1;
    corr_3   <= corr_2;
    double_3 <= double_2;
    product  <= p;
    k        <= (double_3 ? 38'(product) <<< 1 : 38'(product)) + 38'(corr_3);
  end

endmodule
