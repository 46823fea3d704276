// Operand memory with synchronous write, in LUT RAM with an asynchronous read or in EBR with a registered one.
module combiner_ram #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  parameter bit BLOCK = 1'b0
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data        // registered when BLOCK is set
);

  if (BLOCK) begin : g_block
    // A read never meets a write to its own address in the same cycle, because every reader
    // trails the write by less than the depth, so no bypass is built for that case.
    (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (write) mem[write_addr] <= write_data;
      read_data <= mem[read_addr];
    end
  end else begin : g_lut
    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk)
      if (write) mem[write_addr] <= write_data;

    assign read_data = mem[read_addr];
  end

endmodule
