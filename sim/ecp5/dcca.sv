`timescale 1ns / 1fs
// Behavioural DCCA (global clock buffer with enable) for simulation.
// Vendor primitive name, so the file name cannot match it
/* verilator lint_off DECLFILENAME */
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule
