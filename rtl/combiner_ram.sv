// Operand memory in LUT RAM, with a synchronous write and an asynchronous read.
module combiner_ram #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk)
    if (write) mem[write_addr] <= write_data;

  assign read_data = mem[read_addr];

endmodule
