// Zero-delay models of the ECP5 logic cells that synth_ecp5 writes, for the gate-level smoke run.

// LOGIC
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule

module PFUMX (
  input  logic ALUT, BLUT, C0,
  output logic Z
);
  assign Z = C0 ? ALUT : BLUT;
endmodule

module L6MUX21 (
  input  logic D0, D1, SD,
  output logic Z
);
  assign Z = SD ? D1 : D0;
endmodule

// Each half is a LUT4 whose output propagates the carry, and whose two-input sub-table on A and B
// generates it when the propagate term is low. INJECT1 forces carry-in and generate to zero.
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);
  logic propagate0, propagate1, generate0, generate1, carry0, carry_in0, carry_in1;

  assign propagate0 = INIT0[{D0, C0, B0, A0}];
  assign generate0  = (INJECT1_0 == "YES") ? 1'b0 : INIT0[{2'b00, B0, A0}];
  assign carry_in0  = (INJECT1_0 == "YES") ? 1'b0 : CIN;
  assign S0         = propagate0 ^ carry_in0;
  assign carry0     = propagate0 ? CIN : generate0;

  assign propagate1 = INIT1[{D1, C1, B1, A1}];
  assign generate1  = (INJECT1_1 == "YES") ? 1'b0 : INIT1[{2'b00, B1, A1}];
  assign carry_in1  = (INJECT1_1 == "YES") ? 1'b0 : carry0;
  assign S1         = propagate1 ^ carry_in1;
  assign COUT       = propagate1 ? carry0 : generate1;
endmodule

// FLIP-FLOP
// Power-up value is the REGSET value, as after configuration.
module TRELLIS_FF #(
  parameter string GSR     = "ENABLED",
  parameter string CEMUX   = "1",
  parameter string CLKMUX  = "CLK",
  parameter string LSRMUX  = "LSR",
  parameter string LSRMODE = "LSR",
  parameter string SRMODE  = "LSR_OVER_CE",
  parameter string REGSET  = "RESET"
) (
  input  logic CLK, LSR, CE, DI, M,
  output logic Q
);
  localparam logic VALUE = (REGSET == "SET");

  logic clock, reset, enable;
  assign clock  = (CLKMUX == "INV") ? ~CLK : CLK;
  assign reset  = (LSRMUX == "INV") ? ~LSR : (LSRMUX == "0") ? 1'b0 : (LSRMUX == "1") ? 1'b1 : LSR;
  assign enable = (CEMUX == "INV") ? ~CE : (CEMUX == "CE") ? CE : (CEMUX == "0") ? 1'b0 : 1'b1;

  initial Q = VALUE;

  if (SRMODE == "ASYNC") begin : g_async
    always @(posedge clock or posedge reset)
      if (reset)       Q <= (LSRMODE == "PRLD") ? M : VALUE;
      else if (enable) Q <= DI;
  end else begin : g_sync
    always @(posedge clock)
      if (reset)       Q <= (LSRMODE == "PRLD") ? M : VALUE;
      else if (enable) Q <= DI;
  end
endmodule

// DISTRIBUTED RAM
module TRELLIS_DPR16X4 #(
  parameter logic [63:0] INITVAL = 64'h0,
  parameter string       WCKMUX  = "WCK",
  parameter string       WREMUX  = "WRE"
) (
  input  logic [3:0] DI,
  input  logic [3:0] WAD,
  input  logic       WRE,
  input  logic       WCK,
  input  logic [3:0] RAD,
  output logic [3:0] DO
);
  logic [3:0] memory [16];
  logic       clock, write;

  initial for (int i = 0; i < 16; i++) memory[i] = INITVAL[4 * i +: 4];

  assign clock = (WCKMUX == "INV") ? ~WCK : WCK;
  assign write = (WREMUX == "INV") ? ~WRE : (WREMUX == "0") ? 1'b0 : (WREMUX == "1") ? 1'b1 : WRE;

  always @(posedge clock) if (write) memory[WAD] <= DI;

  assign DO = memory[RAD];
endmodule

// MULTIPLIER
// Optional input, pipeline and output registers, each on one of CLK0 to CLK3 with its own clock
// enable and synchronous reset. The cascade and bypass outputs are not modelled.
module MULT18X18D #(
  parameter string REG_INPUTA_CLK = "NONE", REG_INPUTA_CE = "CE0", REG_INPUTA_RST = "RST0",
  parameter string REG_INPUTB_CLK = "NONE", REG_INPUTB_CE = "CE0", REG_INPUTB_RST = "RST0",
  parameter string REG_INPUTC_CLK = "NONE", REG_INPUTC_CE = "CE0", REG_INPUTC_RST = "RST0",
  parameter string REG_PIPELINE_CLK = "NONE", REG_PIPELINE_CE = "CE0", REG_PIPELINE_RST = "RST0",
  parameter string REG_OUTPUT_CLK = "NONE", REG_OUTPUT_CE = "CE0", REG_OUTPUT_RST = "RST0",
  parameter string CLK0_DIV = "ENABLED", CLK1_DIV = "ENABLED", CLK2_DIV = "ENABLED", CLK3_DIV = "ENABLED",
  parameter string HIGHSPEED_CLK = "NONE",
  parameter string GSR = "ENABLED",
  parameter string CAS_MATCH_REG = "FALSE",
  parameter string SOURCEB_MODE = "B_SHIFT",
  parameter string MULT_BYPASS = "DISABLED",
  parameter string RESETMODE = "SYNC"
) (
  input  logic A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
  input  logic B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
  input  logic C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
  output logic P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17,
  output logic P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35
);

  logic [17:0] a, b;
  logic [35:0] p;
  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;

  function automatic int index(input string name);
    return (name.len() > 0) ? int'(name[name.len() - 1]) - int'("0") : 0;
  endfunction

  logic [3:0] clocks, enables, resets;
  assign clocks  = {CLK3, CLK2, CLK1, CLK0};
  assign enables = {CE3, CE2, CE1, CE0};
  assign resets  = {RST3, RST2, RST1, RST0};

  // STAGES
  logic [18:0] a_reg = '0, b_reg = '0;
  logic [35:0] pipe_reg = '0, out_reg = '0;
  logic [18:0] a_in, b_in;
  logic [35:0] product, pipe_out;

  assign a_in = {SIGNEDA, a};
  assign b_in = {SIGNEDB, b};

  if (REG_INPUTA_CLK != "NONE") begin : g_a
    always @(posedge clocks[index(REG_INPUTA_CLK)])
      if (resets[index(REG_INPUTA_RST)])      a_reg <= '0;
      else if (enables[index(REG_INPUTA_CE)]) a_reg <= a_in;
  end
  if (REG_INPUTB_CLK != "NONE") begin : g_b
    always @(posedge clocks[index(REG_INPUTB_CLK)])
      if (resets[index(REG_INPUTB_RST)])      b_reg <= '0;
      else if (enables[index(REG_INPUTB_CE)]) b_reg <= b_in;
  end

  logic [18:0] a_used, b_used;
  assign a_used = (REG_INPUTA_CLK != "NONE") ? a_reg : a_in;
  assign b_used = (REG_INPUTB_CLK != "NONE") ? b_reg : b_in;

  always_comb begin
    logic signed [36:0] wide_a, wide_b;
    wide_a = a_used[18] ? 37'(signed'(a_used[17:0])) : 37'({1'b0, a_used[17:0]});
    wide_b = b_used[18] ? 37'(signed'(b_used[17:0])) : 37'({1'b0, b_used[17:0]});
    product = 36'(wide_a * wide_b);
  end

  if (REG_PIPELINE_CLK != "NONE") begin : g_pipe
    always @(posedge clocks[index(REG_PIPELINE_CLK)])
      if (resets[index(REG_PIPELINE_RST)])      pipe_reg <= '0;
      else if (enables[index(REG_PIPELINE_CE)]) pipe_reg <= product;
  end
  assign pipe_out = (REG_PIPELINE_CLK != "NONE") ? pipe_reg : product;

  if (REG_OUTPUT_CLK != "NONE") begin : g_out
    always @(posedge clocks[index(REG_OUTPUT_CLK)])
      if (resets[index(REG_OUTPUT_RST)])      out_reg <= '0;
      else if (enables[index(REG_OUTPUT_CE)]) out_reg <= pipe_out;
  end
  assign p = (REG_OUTPUT_CLK != "NONE") ? out_reg : pipe_out;

endmodule

// CLOCK BUFFERS
// DCCA is in sim/ecp5/dcca.sv, since the RTL instantiates it.

module DCSC #(
  parameter string DCSMODE = "POS"
) (
  input  logic CLK0, CLK1, SEL0, SEL1, MODESEL,
  output logic DCSOUT
);
  assign DCSOUT = SEL1 ? CLK1 : CLK0;
endmodule

// I/O BUFFERS
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I, T,
  output logic O
);
  if (DIR == "OUTPUT" || DIR == "BIDIR") begin : g_drive
    assign B = T ? 1'bz : I;
  end
  assign O = B;
endmodule

// Tristate buffer that synth_ecp5 leaves for nextpnr to merge into the I/O cell
module \$_TBUF_ (
  input  logic A, E,
  output wire  Y
);
  assign Y = E ? A : 1'bz;
endmodule
