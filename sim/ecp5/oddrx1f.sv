`timescale 1ns / 1fs
// Behavioural ODDRX1F for simulation: D0 in the high half of SCLK, D1 in the low half.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic low_half = 1'b0;

  always @(SCLK or posedge RST) begin
    if (RST) begin
      Q        <= 1'b0;
      low_half <= 1'b0;
    end else if (SCLK) begin
      Q        <= D0;
      low_half <= D1;
    end else begin
      Q        <= low_half;
    end
  end

endmodule
