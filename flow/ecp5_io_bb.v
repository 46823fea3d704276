(* blackbox *)
module IFS1P3DX (input D, input SP, input SCLK, input CD, output Q);
  parameter GSR = "ENABLED";
endmodule
