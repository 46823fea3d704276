`timescale 1ns / 1fs
// Behavioural IFS1P3DX for simulation: input register with clock enable and asynchronous clear.
// Vendor primitive name, so the file name cannot match it
/* verilator lint_off DECLFILENAME */
module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
