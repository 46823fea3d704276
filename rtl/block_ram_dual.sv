// True dual-port block RAM from DP16KD, port A reading and writing, port B reading, both registered.
module block_ram_dual #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024            // 1,024 or more, so that no port is 36 bits wide
) (
  input  logic                     clk,
  input  logic                     a_write,
  input  logic [$clog2(DEPTH)-1:0] a_addr,
  input  logic [WIDTH-1:0]         a_write_data,
  output logic [WIDTH-1:0]         a_read_data,       // two cycles after a_addr
  input  logic                     b_read,
  input  logic [$clog2(DEPTH)-1:0] b_addr,
  output logic [WIDTH-1:0]         b_read_data        // two cycles after b_addr
);

  // EBR SHAPE
  localparam int PORT    = (DEPTH <= 1024) ? 18 : 9;
  localparam int ROWBITS = (PORT == 18) ? 10 : 11;
  localparam int COLUMNS = (WIDTH + PORT - 1) / PORT;
  localparam int LOW     = 14 - ROWBITS;

  // The low address pins of a write carry its byte enables at 18 bits
  localparam logic [13:0] ENABLES = (PORT == 18) ? 14'h0003 : 14'h0000;

  if (DEPTH < 1024 || DEPTH > 2048) begin : g_depth_check
    $error("block_ram_dual: DEPTH %0d is outside 1,024 to 2,048", DEPTH);
  end

  logic [13:0] address_a, address_b;

  assign address_a = (14'(a_addr) << LOW) | ENABLES;
  assign address_b = 14'(b_addr) << LOW;

  logic [COLUMNS*PORT-1:0] data_in, data_a, data_b;

  assign data_in     = (COLUMNS * PORT)'(a_write_data);
  assign a_read_data = data_a[WIDTH-1:0];
  assign b_read_data = data_b[WIDTH-1:0];

  // COLUMNS
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [17:0] din;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] doa, dob;                        // bits 17:9 unused at 9 bits
    /* verilator lint_on UNUSEDSIGNAL */

    assign din = 18'(data_in[c*PORT +: PORT]);
    assign data_a[c*PORT +: PORT] = doa[PORT-1:0];
    assign data_b[c*PORT +: PORT] = dob[PORT-1:0];

    DP16KD #(
      .DATA_WIDTH_A(PORT), .DATA_WIDTH_B(PORT),
      .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .GSR("DISABLED")
    ) ebr (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(a_write), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]),
      .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]),
      .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]),
      .ADA12(address_a[12]), .ADA13(address_a[13]),
      .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]), .DIA5(din[5]),
      .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]), .DIA9(din[9]), .DIA10(din[10]), .DIA11(din[11]),
      .DIA12(din[12]), .DIA13(din[13]), .DIA14(din[14]), .DIA15(din[15]), .DIA16(din[16]),
      .DIA17(din[17]),
      .DOA0(doa[0]), .DOA1(doa[1]), .DOA2(doa[2]), .DOA3(doa[3]), .DOA4(doa[4]), .DOA5(doa[5]),
      .DOA6(doa[6]), .DOA7(doa[7]), .DOA8(doa[8]), .DOA9(doa[9]), .DOA10(doa[10]), .DOA11(doa[11]),
      .DOA12(doa[12]), .DOA13(doa[13]), .DOA14(doa[14]), .DOA15(doa[15]), .DOA16(doa[16]),
      .DOA17(doa[17]),

      .CLKB(clk), .CEB(b_read), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
      .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]),
      .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
      .ADB12(address_b[12]), .ADB13(address_b[13]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0),
      .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0),
      .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .DOB0(dob[0]), .DOB1(dob[1]), .DOB2(dob[2]), .DOB3(dob[3]), .DOB4(dob[4]), .DOB5(dob[5]),
      .DOB6(dob[6]), .DOB7(dob[7]), .DOB8(dob[8]), .DOB9(dob[9]), .DOB10(dob[10]), .DOB11(dob[11]),
      .DOB12(dob[12]), .DOB13(dob[13]), .DOB14(dob[14]), .DOB15(dob[15]), .DOB16(dob[16]),
      .DOB17(dob[17])
    );
  end

`ifndef SYNTHESIS
  // COLLISION CHECK
  // A read of the address that the other port writes returns undefined data
  always @(posedge clk)
    if (a_write && b_read && a_addr == b_addr)
      $error("block_ram_dual: read and write of address %0d in one cycle", b_addr);
`endif

  // Columns wider than the word leave their top bits unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{data_a, data_b};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
