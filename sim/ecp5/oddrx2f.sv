`timescale 1ns / 1fs
// Behavioural ODDRX2F for simulation: D0 to D3 leave in that order one SCLK cycle after capture.
// Vendor primitive name, so the file name cannot match it
/* verilator lint_off DECLFILENAME */
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);

  logic [3:0] held = '0;
  logic [3:0] word = '0;
  logic [1:0] step = '0;

  initial Q = 1'b0;

  // CAPTURE AND FIRST BIT
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      held <= '0;
      word <= '0;
      Q    <= 1'b0;
    end else begin
      held <= {D3, D2, D1, D0};
      word <= held;
      Q    <= held[0];
    end
  end

  // REMAINING BITS ON THE EDGE CLOCK
  always @(negedge ECLK or posedge RST) begin
    if (RST) begin
      step <= '0;
    end else if (SCLK && step == 2'd0) begin
      Q    <= word[1];
      step <= 2'd1;
    end else if (step == 2'd2) begin
      Q    <= word[3];
      step <= 2'd0;
    end
  end

  always @(posedge ECLK) begin
    if (!RST && step == 2'd1) begin
      Q    <= word[2];
      step <= 2'd2;
    end
  end

endmodule
