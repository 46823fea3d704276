// One kept flip-flop of a reset tree: set asynchronously by its source and released on the first
// clock edge after the source is released. Copies taken from the same source release together.
module reset_copy (
  input  logic clk,
  input  logic src,
  output logic rst
);

  // Kept, so that synthesis does not merge copies that share their source and the placer can put
  // each copy among its own loads
  (* keep *)
  always_ff @(posedge clk or posedge src) begin
    if (src) rst <= 1'b1;
    else     rst <= 1'b0;
  end

endmodule
