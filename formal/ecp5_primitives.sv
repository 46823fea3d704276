// Input delay and DDR primitives for the equivalence proof of the ADC capture unit.

// INPUT DELAY
// The pad passes straight through. The tap setting is left out, and the miter compares LOADN and
// MOVE of both units instead, so any delay model would give both units the same bits.
module DELAYF #(
  parameter     DEL_MODE  = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  assign Z     = A;
  assign CFLAG = 1'b0;
endmodule

// INPUT DDR
// Q0 is the bit taken on the rising edge, Q1 the one taken on the following falling edge, as in
// the simulation model. The registers start from zero like the global set and reset leaves them.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rise_bit  = 1'b0;
  logic fall_bit  = 1'b0;
  logic rise_word = 1'b0;
  logic fall_word = 1'b0;

  always_ff @(posedge SCLK) begin
    rise_word <= RST ? 1'b0 : rise_bit;
    fall_word <= RST ? 1'b0 : fall_bit;
    rise_bit  <= D;
  end

  always_ff @(negedge SCLK) fall_bit <= D;

  assign Q0 = rise_word;
  assign Q1 = fall_word;
endmodule
