`timescale 1ns / 1fs
// Behavioural IDDRX1F for simulation, with a setup and hold window that returns random bits.
module IDDRX1F #(
  parameter      GSR          = "ENABLED",
  parameter real SIM_SETUP_NS = 0.12,           // model only
  parameter real SIM_HOLD_NS  = 0.12
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,                              // bit taken on the rising edge, the earlier one
  output logic Q1                               // bit taken on the following falling edge
);

  realtime last_data  = -1.0e6;
  realtime last_rise  = -1.0e6;
  realtime last_fall  = -1.0e6;
  logic    rise_bit   = 1'b0;
  logic    fall_bit   = 1'b0;

  // HOLD WINDOW
  // A data edge just after a clock edge spoils the bit that edge took.
  always @(D) begin
    last_data = $realtime;
    if (last_data - last_rise < SIM_HOLD_NS) rise_bit = 1'($urandom);
    if (last_data - last_fall < SIM_HOLD_NS) fall_bit = 1'($urandom);
  end

  // CAPTURE
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_bit;
      Q1 <= fall_bit;
      last_rise = $realtime;
      rise_bit  = ($realtime - last_data < SIM_SETUP_NS) ? 1'($urandom) : D;
    end
  end

  always @(negedge SCLK) begin
    last_fall = $realtime;
    fall_bit  = ($realtime - last_data < SIM_SETUP_NS) ? 1'($urandom) : D;
  end

endmodule
