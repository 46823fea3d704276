// Operand memory banked by bin: both bins written in one cycle, one bin read.
module combiner_bank_ram #(
  parameter int WIDTH = 8,
  parameter int PAIRS = 16,
  parameter bit EARLY = 1'b0            // read_addr comes one cycle ahead of the read
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(PAIRS)-1:0] write_pair,
  input  logic [1:0][WIDTH-1:0]    write_data,      // bin 1 in the top half
  input  logic [$clog2(PAIRS):0]   read_addr,       // pair and bin
  output logic [WIDTH-1:0]         read_data
);

  localparam int BITS = $clog2(PAIRS);

  logic [1:0][WIDTH-1:0] bank_data;
  logic                  bin;

  // Each bank and the bin select take their own copy of an early address, because one address
  // net into every LUT RAM of a wide memory was the worst path out of context.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [BITS-1:0] pair;

    if (EARLY) begin : g_local
      (* keep *) always_ff @(posedge clk) pair <= read_addr[BITS:1];
    end else begin : g_shared
      assign pair = read_addr[BITS:1];
    end

    combiner_ram #(.WIDTH(WIDTH), .DEPTH(PAIRS)) bank (
      .clk, .write, .write_addr(write_pair), .write_data(write_data[b]),
      .read_addr(pair), .read_data(bank_data[b]));
  end

  if (EARLY) begin : g_local_bin
    (* keep *) always_ff @(posedge clk) bin <= read_addr[0];
  end else begin : g_shared_bin
    assign bin = read_addr[0];
  end

  assign read_data = bank_data[bin];

endmodule
