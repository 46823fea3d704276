// Simple dual-port block RAM built from DP16KD with the output register in the EBR.
module block_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data         // two cycles after read_addr
);

  // EBR SHAPE
  // Port A writes and port B reads. At 36 bits the EBR runs in its pseudo dual-port mode and the
  // word leaves on DOB then DOA.
  localparam int PORT    = (DEPTH <= 512) ? 36 : (DEPTH <= 1024) ? 18 : 9;
  localparam int ROWBITS = (PORT == 36) ? 9 : (PORT == 18) ? 10 : 11;
  localparam int COLUMNS = (WIDTH + PORT - 1) / PORT;
  localparam int LOW     = 14 - ROWBITS;          // address pins below the word

  // The low address pins of a write carry its byte enables at 18 and 36 bits
  localparam logic [13:0] ENABLES = (PORT == 36) ? 14'h000F : (PORT == 18) ? 14'h0003 : 14'h0000;

  logic [13:0] address_a, address_b;

  assign address_a = (14'(write_addr) << LOW) | ENABLES;
  assign address_b = 14'(read_addr) << LOW;

  logic [COLUMNS*PORT-1:0] data_in, data_out;

  assign data_in   = (COLUMNS * PORT)'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  // COLUMNS
  // The output registers have no reset, because every reader qualifies the data with a valid bit
  // of its own
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [35:0] din;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] doa, dob;                        // DOA only in pseudo dual-port mode
    /* verilator lint_on UNUSEDSIGNAL */

    assign din = 36'(data_in[c*PORT +: PORT]);

    if (PORT == 36) begin : g_wide
      assign data_out[c*PORT +: PORT] = {dob, doa};
    end else begin : g_narrow
      assign data_out[c*PORT +: PORT] = dob[PORT-1:0];
    end

    DP16KD #(
      .DATA_WIDTH_A(PORT), .DATA_WIDTH_B(PORT),
      .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .GSR("DISABLED")
    ) ebr (
      .CLKA(clk), .CEA(write), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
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

      .CLKB(clk), .CEB(read), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
      .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]),
      .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
      .ADB12(address_b[12]), .ADB13(address_b[13]),
      .DIB0(din[18]), .DIB1(din[19]), .DIB2(din[20]), .DIB3(din[21]), .DIB4(din[22]),
      .DIB5(din[23]), .DIB6(din[24]), .DIB7(din[25]), .DIB8(din[26]), .DIB9(din[27]),
      .DIB10(din[28]), .DIB11(din[29]), .DIB12(din[30]), .DIB13(din[31]), .DIB14(din[32]),
      .DIB15(din[33]), .DIB16(din[34]), .DIB17(din[35]),
      .DOB0(dob[0]), .DOB1(dob[1]), .DOB2(dob[2]), .DOB3(dob[3]), .DOB4(dob[4]), .DOB5(dob[5]),
      .DOB6(dob[6]), .DOB7(dob[7]), .DOB8(dob[8]), .DOB9(dob[9]), .DOB10(dob[10]), .DOB11(dob[11]),
      .DOB12(dob[12]), .DOB13(dob[13]), .DOB14(dob[14]), .DOB15(dob[15]), .DOB16(dob[16]),
      .DOB17(dob[17])
    );
  end

`ifndef SYNTHESIS
  // COLLISION CHECK
  // A read of the address being written returns undefined data in the EBR, and no user has a
  // bypass, so every user must keep its reads off its writes
  always @(posedge clk)
    if (write && read && write_addr == read_addr)
      $error("block_ram: read and write of address %0d in one cycle", read_addr);
`endif

  // Columns wider than the word leave their top bits unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^data_out;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
