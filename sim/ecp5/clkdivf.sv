`timescale 1ns / 1fs
// Behavioural CLKDIVF for simulation, divide by 2 only, with a selectable start edge.
// Vendor primitive name, so the file name cannot match it
/* verilator lint_off DECLFILENAME */
module CLKDIVF #(
  parameter GSR   = "DISABLED",
  parameter DIV   = "2.0",
  parameter int START = -1                // 0 or 1: edge of CLKI that starts CDIVX; -1: +clkdivf_start=N or random
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  // Which CLKI edge starts the output is not defined by the hardware, so a testbench must try both.
  logic       start_late;
  logic       skip;
  logic [1:0] align_sync = '0;

  initial begin
    int value;
    if (START >= 0) value = START;
    else if (!$value$plusargs("clkdivf_start=%d", value)) value = int'($urandom % 2);
    start_late = (value != 0);
    skip       = start_late;
    CDIVX      = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX      <= 1'b0;
      skip       <= start_late;
      align_sync <= '0;
    end else begin
      align_sync <= {align_sync[0], ALIGNWD};
      if (skip || (align_sync[0] && !align_sync[1])) begin
        skip <= 1'b0;
      end else begin
        CDIVX <= ~CDIVX;
      end
    end
  end

endmodule
