// Stage registers that carry a value along the pipeline, in LUT RAM or block RAM when the delay is long.
module combiner_delay #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 1,
  parameter bit BLOCK  = 1'b0           // in block RAM, from 3 to 33 stages
) (
  // no stages leave the clock unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam bit RAM   = STAGES >= 6 && WIDTH >= 8;
  localparam int DEPTH = (STAGES <= 16) ? 16 : 32;

  if (STAGES == 0) begin : g_none
    assign q = d;
  end else if (BLOCK) begin : g_block
    // The entry written STAGES - 2 cycles before its read leaves through the EBR output register.
    // The read address trails the write address by that distance, so the two never meet.
    localparam int BITS = $clog2(DEPTH);
    logic [BITS-1:0] write_ptr, read_ptr;

    // power-up values, the pointers need no reset
    initial begin
      write_ptr = '0;
      read_ptr  = BITS'(DEPTH + 2 - STAGES);
    end

    always_ff @(posedge clk) begin
      write_ptr <= write_ptr + 1'b1;
      read_ptr  <= read_ptr + 1'b1;
    end

    block_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ring (
      .clk, .write(1'b1), .write_addr(write_ptr), .write_data(d),
      .read(1'b1), .read_addr(read_ptr), .read_data(q));
  end else if (RAM) begin : g_ram
    // A ring of DEPTH entries written every cycle: the entry read STAGES - 1 cycles after its
    // write goes through one output register.
    localparam int BITS = $clog2(DEPTH);
    logic [BITS-1:0] write_ptr, read_ptr;
    (* ram_style = "distributed" *) logic [WIDTH-1:0] ring [DEPTH];

    // power-up values, the pointers need no reset
    initial begin
      write_ptr = '0;
      read_ptr  = BITS'(DEPTH + 1 - STAGES);
    end

    always_ff @(posedge clk) begin
      ring[write_ptr] <= d;
      write_ptr <= write_ptr + 1'b1;
      read_ptr  <= read_ptr + 1'b1;
      q         <= ring[read_ptr];
    end
  end else begin : g_stages
    logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int s = 1; s < STAGES; s++) stage[s] <= stage[s-1];
    end

    assign q = stage[STAGES-1];
  end

endmodule
