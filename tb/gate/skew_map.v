// Asynchronously reset flip-flops of a generic netlist mapped to the skewed-clear model.

module \$_DFF_PP0_ (input C, D, R, output Q);
  parameter _TECHMAP_WIREINIT_Q_ = 1'bx;
  parameter _TECHMAP_REMOVEINIT_Q_ = 1'b1;
  skew_flop #(.VALUE(1'b0), .INIT(_TECHMAP_WIREINIT_Q_)) _TECHMAP_REPLACE_ (
    .clk(C), .d(D), .enable(1'b1), .clear(R), .q(Q));
endmodule

module \$_DFF_PP1_ (input C, D, R, output Q);
  parameter _TECHMAP_WIREINIT_Q_ = 1'bx;
  parameter _TECHMAP_REMOVEINIT_Q_ = 1'b1;
  skew_flop #(.VALUE(1'b1), .INIT(_TECHMAP_WIREINIT_Q_)) _TECHMAP_REPLACE_ (
    .clk(C), .d(D), .enable(1'b1), .clear(R), .q(Q));
endmodule

module \$_DFFE_PP0P_ (input C, D, E, R, output Q);
  parameter _TECHMAP_WIREINIT_Q_ = 1'bx;
  parameter _TECHMAP_REMOVEINIT_Q_ = 1'b1;
  skew_flop #(.VALUE(1'b0), .INIT(_TECHMAP_WIREINIT_Q_)) _TECHMAP_REPLACE_ (
    .clk(C), .d(D), .enable(E), .clear(R), .q(Q));
endmodule

module \$_DFFE_PP1P_ (input C, D, E, R, output Q);
  parameter _TECHMAP_WIREINIT_Q_ = 1'bx;
  parameter _TECHMAP_REMOVEINIT_Q_ = 1'b1;
  skew_flop #(.VALUE(1'b1), .INIT(_TECHMAP_WIREINIT_Q_)) _TECHMAP_REPLACE_ (
    .clk(C), .d(D), .enable(E), .clear(R), .q(Q));
endmodule
