// Recovery of the one-hot alignment state machine of the ADC capture unit from an illegal state.
// Every register starts free, so the first state may have no flag or several. The check is that
// the machine is in a legal state (exactly one flag) from the fourth bit clock cycle on, and
// that a state seen as illegal is followed by the load state alone.
module adc_capture_recover
  import cambric_pkg::*;
(
  input logic       rst,
  input logic [3:0] lane,
  input logic       frame_lane,
  input logic       strobe,
  input logic [4:0] rd_addr
);

  // CLOCK
  // One solver step is half a bit clock period, as in the equivalence proof.
  (* gclk *) logic formal_step;
  logic       clk = 1'b0;
  logic [3:0] cycles = '0;                   // bit clock cycles since the start, saturating

  always_ff @(posedge formal_step) begin
    clk <= !clk;
    if (clk && cycles != 4'hf)
      cycles <= cycles + 4'd1;
  end

  logic [25:0] rd_data;
  logic [4:0]  wr_gray;
  logic        running, activity;
  logic [7:0]  error_gray, align_gray;

  adc_capture u_capture (
    .clk        (clk),
    .rst        (rst),
    .lane       (lane),
    .frame_lane (frame_lane),
    .strobe     (strobe),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_gray    (wr_gray),
    .running    (running),
    .error_gray (error_gray),
    .align_gray (align_gray),
    .activity   (activity)
  );

  logic [23:0] flags;
  logic        legal;
  assign flags = u_capture.flags;
  assign legal = (flags != '0) && ((flags & (flags - 24'd1)) == '0);

  // The verdict is registered twice, so it describes the flags of two cycles before. It is
  // kept here with the flags it judged, and the cycle after a verdict must be the load state.
  logic [23:0] flags_1, flags_2;
  logic        illegal_1;
  always_ff @(posedge clk) begin
    flags_1   <= flags;
    flags_2   <= flags_1;
    illegal_1 <= u_capture.illegal && !u_capture.reset;
  end

  // group_pair is registered from the next value of group_any, so from the second cycle on it
  // equals "two or more bits of group_any set", reset included.
  always_comb begin
    if (cycles >= 4'd2)
      assert (u_capture.group_pair == ((u_capture.group_any & (u_capture.group_any - 6'd1)) != '0));
  end

  always_comb begin
    if (cycles >= 4'd4) begin
      assert (legal);
      if (illegal_1)
        assert (flags == 24'(1) << 21);        // the load state alone
    end
  end

endmodule
