// SINR code by binary search over the exact thresholds, one step per stage.
module combiner_sinr (
  input  logic        clk,
  input  logic [36:0] sinr,       // units of 2^-18
  output logic [7:0]  code        // ten cycles later
);

  // Step k takes the outcome of step k - 1 as a register: it picks its threshold from the two
  // that step k - 1 read and reads the two that step k + 1 may need, so that the table read, the
  // pick and the compare never sit in series.
  logic [36:0] value [9];
  logic [7:0]  partial [9];             // bits decided before the previous step
  logic        above [9];               // outcome of the previous step
  logic [35:0] set [9], clear [9];      // threshold if the previous step set its bit, if not

  always_ff @(posedge clk) begin
    value[0]   <= sinr;
    partial[0] <= '0;
    above[0]   <= 1'b0;
    set[0]     <= combiner_sinr_rom::threshold(8'd128);
    clear[0]   <= combiner_sinr_rom::threshold(8'd128);
  end

  for (genvar step = 0; step < 8; step++) begin : g_step
    localparam logic [7:0] LAST = (step == 0) ? 8'd0 : 8'(9'd256 >> step);
    localparam logic [7:0] BIT  = 8'd128 >> step;
    localparam logic [7:0] NEXT = 8'd64 >> step;
    logic [7:0]  decided;
    logic [35:0] threshold;

    assign decided   = above[step] ? (partial[step] | LAST) : partial[step];
    assign threshold = above[step] ? set[step] : clear[step];

    always_ff @(posedge clk) begin
      value[step+1]   <= value[step];
      partial[step+1] <= decided;
      above[step+1]   <= value[step] >= 37'(threshold);
      set[step+1]     <= combiner_sinr_rom::threshold(decided | BIT | NEXT);
      clear[step+1]   <= combiner_sinr_rom::threshold(decided | NEXT);
    end
  end

  always_ff @(posedge clk) code <= above[8] ? (partial[8] | 8'd1) : partial[8];

endmodule
