// Fixed-occupancy delay queue in LUT RAM with an asynchronous read.
module factor_delay #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data      // from the cycle after pop until the next pop
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] queue [DEPTH];
  logic [AW-1:0]    write_ptr, read_ptr;

  always_ff @(posedge clk) begin
    if (push) queue[write_ptr] <= push_data;
  end

  // The read pointer names the entry popped last, so the output needs no
  // register. The entry stays put until DEPTH later pushes, which every user
  // keeps beyond its next pop.
  assign pop_data = queue[read_ptr];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '1;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pop)  read_ptr  <= read_ptr + 1'b1;
    end
  end

endmodule
