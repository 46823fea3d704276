// Two register pairs on one clock, the reference for the skewed pair.
module clean_top (
  input  logic clk,
  input  logic din,
  output logic [3:0] dout
);

  logic [5:0] stage;

  always_ff @(posedge clk) stage <= {stage[4:0], din};

  assign dout = stage[5:2];

endmodule
