// Fixed-occupancy delay queue in block RAM, fetched one cycle ahead of its pop.
module factor_queue #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             fetch,         // the cycle before the pop
  output logic [WIDTH-1:0] pop_data       // from the cycle after the pop until the next pop
);

  localparam int AW = $clog2(DEPTH);

  logic [AW-1:0] write_ptr, read_ptr;

  // The read pointer names the entry fetched next. The EBR output register holds the word until
  // the next fetch, so an entry only has to survive until its own fetch, and a queue at least two
  // entries deeper than its wait in pair slots never has a fetch meet a push to its address.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push)  write_ptr <= write_ptr + 1'b1;
      if (fetch) read_ptr  <= read_ptr + 1'b1;
    end
  end

  block_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
    .clk, .write(push), .write_addr(write_ptr), .write_data(push_data),
    .read(fetch), .read_addr(read_ptr), .read_data(pop_data));

endmodule
