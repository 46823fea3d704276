// Operand memory banked by bin: both bins written in one cycle, one bin read.
module combiner_bank_ram #(
  parameter int WIDTH = 8,
  parameter int PAIRS = 16
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(PAIRS)-1:0] write_pair,
  input  logic [1:0][WIDTH-1:0]    write_data,      // bin 1 in the top half
  input  logic [$clog2(PAIRS):0]   read_addr,       // pair and bin
  output logic [WIDTH-1:0]         read_data
);

  logic [1:0][WIDTH-1:0] bank_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    combiner_ram #(.WIDTH(WIDTH), .DEPTH(PAIRS)) bank (
      .clk, .write, .write_addr(write_pair), .write_data(write_data[b]),
      .read_addr(read_addr[$clog2(PAIRS):1]), .read_data(bank_data[b]));
  end

  assign read_data = bank_data[read_addr[0]];

endmodule
