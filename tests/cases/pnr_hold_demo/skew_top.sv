// Register pairs across a clock delayed by a chain of fabric LUTs.
module skew_top (
  input  logic clk,
  input  logic din,
  output logic [3:0] dout
);

  // CLOCK THROUGH LOGIC
  (* keep *) logic [6:0] clk_chain;
  assign clk_chain[0] = clk;

  for (genvar stage = 0; stage < 6; stage++) begin : g_delay
    LUT4 #(.INIT(16'hAAAA)) u_buffer (
      .A(clk_chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_chain[stage + 1])
    );
  end

  logic clk_late;
  assign clk_late = clk_chain[6];

  // EARLY TO LATE
  logic launch_early, capture_late;

  always_ff @(posedge clk) launch_early <= din;
  always_ff @(posedge clk_late) capture_late <= launch_early;

  // LATE TO EARLY
  logic launch_late, capture_early;

  always_ff @(posedge clk_late) launch_late <= din;
  always_ff @(posedge clk) capture_early <= launch_late;

  // ONE CLOCK EACH
  logic [1:0] early_stage, late_stage;

  always_ff @(posedge clk) early_stage <= {early_stage[0], din};
  always_ff @(posedge clk_late) late_stage <= {late_stage[0], din};

  assign dout = {late_stage[1], early_stage[1], capture_late, capture_early};

endmodule
