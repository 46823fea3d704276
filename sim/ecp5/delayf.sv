`timescale 1ns / 1fs
// Behavioural DELAYF for simulation: 128 taps of about 25 ps on a transport delay.
module DELAYF #(
  parameter        DEL_MODE    = "USER_DEFINED",
  parameter int    DEL_VALUE   = 0,
  parameter real   SIM_STEP_NS = 0.025          // model only, nominal tap
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,                       // 0 longer, 1 shorter
  output logic Z,
  output logic CFLAG
);

  localparam int MAX_TAP = 127;

  int tap = DEL_VALUE;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $warning("DELAYF model: DEL_MODE %s is treated as USER_DEFINED", DEL_MODE);
    Z = 1'b0;
  end

  // TAP CONTROL
  // The tap moves on the falling edge of MOVE, with DIRECTION sampled there.
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN)
      tap = DEL_VALUE;
    else if (!DIRECTION && tap < MAX_TAP)
      tap = tap + 1;
    else if (DIRECTION && tap > 0)
      tap = tap - 1;
  end

  assign CFLAG = (!DIRECTION && tap == MAX_TAP) || (DIRECTION && tap == 0);

  // TRANSPORT DELAY
  // Each edge is scheduled by its own process, so edges closer than the delay all pass.
  task automatic drive_later(input logic value, input real delay);
    #(delay) Z = value;
  endtask

  initial begin
    forever begin
      @(A);
      fork
        drive_later(A, SIM_STEP_NS * tap);
      join_none
    end
  end

endmodule
