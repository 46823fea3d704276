// Double-buffered store of the four-antenna bin vectors, also the FFT reorder buffer.
module symbol_store
  import cambric_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // FFT WRITE PORTS (one per FFT, antennas 2u and 2u+1)
  input  logic    [1:0]       wr_valid,
  input  logic    [1:0]       wr_antenna,
  input  logic    [1:0][9:0]  wr_bin,
  input  logic    [1:0]       wr_bank,
  input  cplx16_t [1:0]       wr_data,

  // PASS READ PORT
  input  logic            rd_valid,
  input  logic [8:0]      rd_pair,             // grid pair q, below MAX_PAIRS
  input  logic            rd_bank,
  output antvec_t [1:0]   rd_y                 // 3 cycles after rd_valid
);

  // WRITE REGISTERS
  logic    [1:0]      wr_valid_q;
  logic    [1:0]      wr_antenna_q;
  logic    [1:0][9:0] wr_bin_q;
  logic    [1:0]      wr_bank_q;
  cplx16_t [1:0]      wr_data_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) wr_valid_q <= '0;
    else     wr_valid_q <= wr_valid;
  end

  always_ff @(posedge clk) begin
    wr_antenna_q <= wr_antenna;
    wr_bin_q     <= wr_bin;
    wr_bank_q    <= wr_bank;
    wr_data_q    <= wr_data;
  end

  // RAM COLUMNS
  // Column 0 holds the bins of even pass index k and column 1 those of odd k. Both bins of a
  // pair share one address: (f + 1) >> 1 below bin 512 and f >> 1 from bin 512 up, so
  // neither band needs a swap after the read. Unused bins land on unused addresses.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic column_of(input logic [9:0] f);
    return f[0] ^ !f[9];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [8:0] row_of(input logic [9:0] f);
    return f[9] ? f[9:1] : 9'((f + 10'd1) >> 1);
  endfunction

  // READ ADDRESS
  // Grid pair q holds the same two FFT bins in either band, so its row needs no band.
  localparam int HALF_PAIRS = MAX_PAIRS / 2;

  logic [9:0] rd_addr;
  logic       rd_enable;                       // the cycle after rd_valid

  always_ff @(posedge clk) begin
    rd_enable <= rd_valid;
    if (rd_valid) begin
      rd_addr[9]   <= rd_bank;
      rd_addr[8:0] <= (rd_pair < 9'(HALF_PAIRS)) ? rd_pair + 9'(512 - HALF_PAIRS)
                                                 : rd_pair - 9'(HALF_PAIRS - 1);
    end
  end

  // RAMS
  // The EBR output register is rd_y, so the route to the combiner starts at a register. The pass
  // reads the other bank, so a read never meets a write. The read is enabled only for a pass read,
  // because the held address of an idle store can be the one an FFT is writing.
  for (genvar a = 0; a < 4; a++) begin : g_antenna
    localparam int UNIT = a / 2;

    for (genvar c = 0; c < 2; c++) begin : g_column
      logic       write_here;
      logic [9:0] wr_addr;

      assign write_here = wr_valid_q[UNIT] && wr_antenna_q[UNIT] == 1'(a % 2)
                          && column_of(wr_bin_q[UNIT]) == 1'(c);
      assign wr_addr    = {wr_bank_q[UNIT], row_of(wr_bin_q[UNIT])};

      block_ram #(.WIDTH($bits(cplx16_t)), .DEPTH(1024)) ram (
        .clk, .write(write_here), .write_addr(wr_addr), .write_data(wr_data_q[UNIT]),
        .read(rd_enable), .read_addr(rd_addr), .read_data(rd_y[c][a])
      );
    end
  end

endmodule
