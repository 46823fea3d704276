`timescale 1ns / 1fs
// Behavioural ECLKSYNCB for simulation: STOP takes effect while the clock is low.
// Vendor primitive name, so the file name cannot match it
/* verilator lint_off DECLFILENAME */
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
