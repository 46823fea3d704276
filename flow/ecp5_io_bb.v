(* blackbox *)
module IFS1P3DX (input D, input SP, input SCLK, input CD, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module LUT4 (input A, input B, input C, input D, output Z);
  parameter [15:0] INIT = 16'h0000;
endmodule
