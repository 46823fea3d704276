// Behavioural DP16KD for simulation, used by the RTL, gate-level and four-state runs alike.
// Vendor primitive name, so the file name cannot match it
/* verilator lint_off DECLFILENAME */
// The array is 1,024 rows of 18 bits. INITVAL_nn holds rows 16nn to 16nn+15, one row in the low 18
// bits of each 20-bit group. A 9-bit port sees half a row, a 36-bit port two rows (the second in the
// upper half), and 4-, 2- and 1-bit ports see the 16 bits of a row that are not parity bits 8 and 17.
// A 36-bit port writes DIA then DIB and reads DOA then DOB.
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  // Mode parameters are untyped, as in the vendor library, because Icarus aborts on a string
  // parameter compared with a literal of another length.
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  logic DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  logic ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  logic CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  input  logic DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  logic DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  logic ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  logic CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output logic DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output logic DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output logic DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output logic DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // BUSES
  logic [17:0] dia, dib, doa, dob;
  logic [13:0] ada, adb;
  assign dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // ARRAY
  logic [17:0] rows [1024];
  logic [319:0] init [64];

  initial begin
    init = '{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
             INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
             INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
             INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
             INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
             INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
             INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
             INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};
    for (int r = 0; r < 1024; r++) rows[r] = init[r / 16][20 * (r % 16) +: 18];
  end

  // PORT ADDRESSING
  function automatic int row_of(input int width, input logic [13:0] address);
    case (width)
      36:      return int'(address[13:5]) * 2;
      18:      return int'(address[13:4]);
      9:       return int'(address[13:3]) / 2;
      4:       return int'(address[13:2]) / 4;
      2:       return int'(address[13:1]) / 8;
      default: return int'(address) / 16;
    endcase
  endfunction

  // bit positions of a narrow word within its row
  function automatic int bit_of(input int width, input logic [13:0] address, input int i);
    int position;
    case (width)
      9:       return 9 * int'(address[3]) + i;
      4:       position = 4 * (int'(address[13:2]) % 4) + i;
      2:       position = 2 * (int'(address[13:1]) % 8) + i;
      1:       position = int'(address) % 16 + i;
      default: return i;
    endcase
    return position < 8 ? position : position + 1;
  endfunction

  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    logic [35:0] value;
    int row;
    value = '0;
    row = row_of(width, address);
    if (width == 36)      value = {rows[row + 1], rows[row]};
    else if (width == 18) value[17:0] = rows[row];
    else for (int i = 0; i < width; i++) value[i] = rows[row][bit_of(width, address, i)];
    return value;
  endfunction

  task automatic write_word(input int width, input logic [13:0] address, input logic [35:0] value);
    int row;
    row = row_of(width, address);
    if (width == 36) begin
      for (int b = 0; b < 4; b++)
        if (address[b]) begin
          if (b < 2) rows[row][9 * b +: 9] = value[9 * b +: 9];
          else       rows[row + 1][9 * (b - 2) +: 9] = value[9 * b +: 9];
        end
    end else if (width == 18) begin
      if (address[0]) rows[row][8:0]  = value[8:0];
      if (address[1]) rows[row][17:9] = value[17:9];
    end else begin
      for (int i = 0; i < width; i++) rows[row][bit_of(width, address, i)] = value[i];
    end
  endtask

  function automatic logic [2:0] decode(input string text);
    logic [2:0] value;
    value = '0;
    for (int i = 0; i < 3; i++) value[2 - i] = (text.len() > 2 + i) && (text[2 + i] == "1");
    return value;
  endfunction

  // PORTS
  // A write that coincides with a read of the same row on the other port returns the old data.
  logic [35:0] latch_a = '0, latch_b = '0, out_a = '0, out_b = '0;
  logic        select_a, select_b, clock_a, clock_b;
  logic [35:0] write_a, write_b;

  assign select_a = ({CSA2, CSA1, CSA0} == decode(CSDECODE_A));
  assign select_b = ({CSB2, CSB1, CSB0} == decode(CSDECODE_B));
  assign clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  assign clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  assign write_a  = (DATA_WIDTH_A == 36) ? {dib, dia} : {18'h0, dia};
  assign write_b  = (DATA_WIDTH_B == 36) ? {dib, dia} : {18'h0, dib};

  always @(posedge clock_a) begin
    if (CEA && select_a) begin
      if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, ada);
        else if (WRITEMODE_A == "WRITETHROUGH") latch_a <= write_a;
        write_word(DATA_WIDTH_A, ada, write_a);
      end else begin
        latch_a <= read_word(DATA_WIDTH_A, ada);
      end
    end
    if (RESETMODE == "SYNC" && RSTA) latch_a <= '0;
  end

  always @(posedge clock_b) begin
    if (CEB && select_b) begin
      if (WEB) begin
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, adb);
        else if (WRITEMODE_B == "WRITETHROUGH") latch_b <= write_b;
        write_word(DATA_WIDTH_B, adb, write_b);
      end else begin
        latch_b <= read_word(DATA_WIDTH_B, adb);
      end
    end
    if (RESETMODE == "SYNC" && RSTB) latch_b <= '0;
  end

  always @(posedge clock_a) begin
    if (RSTA)      out_a <= '0;
    else if (OCEA) out_a <= latch_a;
  end

  always @(posedge clock_b) begin
    if (RSTB)      out_b <= '0;
    else if (OCEB) out_b <= latch_b;
  end

  logic [35:0] port_a, port_b;
  assign port_a = (REGMODE_A == "OUTREG") ? out_a : latch_a;
  assign port_b = (REGMODE_B == "OUTREG") ? out_b : latch_b;

  // a 36-bit read port drives both output buses
  always_comb begin
    if (DATA_WIDTH_B == 36)      {dob, doa} = port_b;
    else if (DATA_WIDTH_A == 36) {dob, doa} = port_a;
    else begin
      doa = port_a[17:0];
      dob = port_b[17:0];
    end
  end

endmodule
