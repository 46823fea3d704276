// Factor store, one word per bin pair, read three cycles after the request.
// Pair indices stay below 408, so bit 9 of the pair ports is unused.
/* verilator lint_off UNUSEDSIGNAL */
module factor_store
  import cambric_pkg::*;
(
  input  logic               clk,
  input  logic               freeze,
  input  logic               rd_valid,
  input  logic [9:0]         rd_pair,
  output factor_word_t [1:0] rd_f,
  input  logic               wr_valid,
  input  logic [9:0]         wr_pair,
  input  factor_word_t [1:0] wr_f
);

  localparam int WORD_BITS = 2 * FACTOR_BITS;

  (* no_rw_check *) logic [WORD_BITS-1:0] store [512];

  // Contents power up to zero like the EBR, and survive every reset.
  initial for (int k = 0; k < 512; k++) store[k] = '0;

  // WRITE
  always_ff @(posedge clk) begin
    if (wr_valid && !freeze) store[wr_pair[8:0]] <= wr_f;
  end

  // READ
  // The address is registered twice and the EBR read register drives rd_f,
  // with no fabric output register. The placer could not legalize 564 flops
  // around the EBR row, and the consumer registers rd_f anyway.
  // The read enable leaves a flop straight for the EBR clock enables. The pass
  // reads a bin thousands of cycles before writing it, so a read never meets
  // a write to its pair, which a testbench assertion checks in every case.
  logic [8:0]           read_addr, read_addr_2;
  logic                 read_en, read_en_2;
  logic [WORD_BITS-1:0] read_raw;

  always_ff @(posedge clk) begin
    read_addr   <= rd_pair[8:0];
    read_en     <= rd_valid;
    read_addr_2 <= read_addr;
    read_en_2   <= read_en;
    if (read_en_2) read_raw <= store[read_addr_2];
  end

  assign rd_f = read_raw;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
