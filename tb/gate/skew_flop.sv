// Flip-flop whose asynchronous clear or set arrives late by a delay of its own, drawn at each assertion.
module skew_flop #(
  parameter logic VALUE = 1'b0,                    // value loaded by the asynchronous input
  parameter logic INIT  = 1'bx
) (
  input  logic clk,
  input  logic d,
  input  logic enable,
  input  logic clear,
  output logic q
);

  timeunit 1ps;
  timeprecision 1ps;

  // DELAY
  // The delay is a fraction of the flop's own clock period, from 0 to +reset_spread, drawn from
  // a seed that mixes +reset_seed with the instance name, so every flop of a netlist draws its
  // own sequence and a run repeats exactly. The release keeps the delay of its assertion.
  int      seed;
  real     spread;
  realtime period = 0;
  realtime last_edge = -1;
  realtime delay = 0;
  logic    clear_late = 1'b0;

  initial begin
    string name;
    q = INIT;
    if (!$value$plusargs("reset_spread=%f", spread)) spread = 0.0;
    if (!$value$plusargs("reset_seed=%d", seed)) seed = 1;
    name = $sformatf("%m");
    for (int i = 0; i < name.len(); i++) seed = seed * 31 + int'(name[i]);
  end

  always @(posedge clk) begin
    if (last_edge >= 0) period = $realtime - last_edge;
    last_edge = $realtime;
  end

  // The level at time 0 may settle before the process below waits for it
  initial #1 if (clear_late !== clear) clear_late = clear;

  always @(clear) begin
    if (clear === 1'b1) delay = spread * period * real'($unsigned($random(seed)) % 1000000) / 1.0e6;
    clear_late <= #(delay) clear;
  end

  // FLOP
  always @(posedge clk or posedge clear_late) begin
    if (clear_late) q <= VALUE;
    else if (enable) q <= d;
  end

endmodule
