// Factor store, one word per grid pair, read three cycles after the request.
module factor_store
  import cambric_pkg::*;
(
  input  logic               clk,
  input  logic               freeze,
  input  logic               rd_valid,
  input  logic [8:0]         rd_pair,
  output factor_word_t [1:0] rd_f,
  input  logic               wr_valid,
  input  logic [8:0]         wr_pair,
  input  factor_word_t [1:0] wr_f
);

  localparam int WORD_BITS = 2 * FACTOR_BITS;

  // READ ADDRESS
  // The pass reads a bin thousands of cycles before writing it, so a read never meets a write to
  // its pair, which a testbench assertion checks in every case. The read enable leaves a flop
  // straight for the EBR clock enables.
  logic [8:0] read_addr;
  logic       read_en;

  always_ff @(posedge clk) begin
    read_addr <= rd_pair;
    read_en   <= rd_valid;
  end

  // STORE
  // The EBR output register drives rd_f, so the route to the combiner's input register starts
  // at a register. The contents power up to zero and survive every reset.
  block_ram #(.WIDTH(WORD_BITS), .DEPTH(512)) store (
    .clk,
    .write(wr_valid && !freeze), .write_addr(wr_pair), .write_data(wr_f),
    .read(read_en), .read_addr(read_addr), .read_data(rd_f)
  );

endmodule
