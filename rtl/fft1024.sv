// 1,024-point radix-2^2 delay-feedback FFT over two interleaved antennas.
module fft1024
  import cambric_pkg::*;
#(
  parameter bit UNIT = 1'b0              // which of the two FFTs, see SCALE
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_antenna,
  input  logic        in_first,
  input  logic [7:0]  in_symbol,
  input  cplx16_t     in_data,
  input  logic [9:0]  scale,
  output logic        out_valid,
  output logic        out_antenna,
  output logic [9:0]  out_bin,
  output logic [7:0]  out_symbol,
  output cplx16_t     out_data
);

  // SCALE
  // FFT_SCALE is taken into a register of this FFT, so that the butterflies are not fed from the
  // one settings register across the device. The second FFT stores its copy inverted, because
  // synthesis would otherwise merge the two FFTs' copies back into one register.
  logic [9:0] scale_q, stage_scale;

  always_ff @(posedge clk) scale_q <= scale ^ {10{UNIT}};

  assign stage_scale = scale_q ^ {10{UNIT}};

  // Every word moves one register per cycle. A word's slot carries its input position t
  // (sample in bits 10:1, antenna in bit 0), and the delay lines change only for valid slots.
  localparam int BUTTERFLY_LATENCY = 3;   // operand, sum and shaped output registers
  localparam int TWIDDLE_LATENCY   = 4;
  localparam int SPLIT_PAIR        = 2;   // twiddle with a rounding register, one cycle more
  localparam int LAST = 2 + 10 * BUTTERFLY_LATENCY + 4 * TWIDDLE_LATENCY;  // output tags, split included

  // Slot offset of the input of butterfly stage
  function automatic int stage_offset(input int stage);
    return 2 + stage * BUTTERFLY_LATENCY + (stage / 2) * TWIDDLE_LATENCY + int'(stage / 2 > SPLIT_PAIR);
  endfunction

  // Position of a word at the input of butterfly stage, from its input position t
  function automatic logic [10:0] stage_pos(input logic [10:0] t, input int stage);
    logic [10:0] offset;
    offset = '0;
    if (stage > 0) offset[11 - stage] = 1'b1;
    return t + offset;
  endfunction

  // INPUT POSITION
  logic [9:0]  sample_count;
  logic [10:0] position;

  assign position = {in_first ? 10'd0 : sample_count, in_antenna};

  always_ff @(posedge clk or posedge rst) begin
    if (rst)           sample_count <= '0;
    else if (in_valid) sample_count <= position[10:1] + 10'(in_antenna);
  end

  // SLOTS
  logic [LAST+1:0]       slot_valid;    // slot k: k cycles after the input
  logic [LAST+1:0][10:0] slot_pos;
  logic [LAST:0]         valid_q;
  logic [LAST:0][10:0]   pos_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_q <= '0;
    else     valid_q <= {valid_q[LAST-1:0], in_valid};
  end

  always_ff @(posedge clk) pos_q <= {pos_q[LAST-1:0], position};

  assign slot_valid = {valid_q, in_valid};
  assign slot_pos   = {pos_q, position};

  // INPUT REGISTERS
  cplx16_t input_d1, input_d2;

  always_ff @(posedge clk) begin
    input_d1 <= in_data;
    input_d2 <= input_d1;
  end

  // STAGES
  // Words between stages are s18 with two fractional bits, {re, im}
  logic [10:0][35:0] stage_in;

  assign stage_in[0] = {input_d2.re, 2'b00, input_d2.im, 2'b00};

  for (genvar i = 0; i < 10; i++) begin : g_stage
    localparam int STAGE  = i;
    localparam int OFFSET = stage_offset(STAGE);
    localparam int PAIR   = STAGE / 2;
    localparam int NEXT   = STAGE + 1;
    logic [35:0] butterfly_in, butterfly_out, stage_out;
    logic [10:0] pos, ahead_pos;

    assign butterfly_in = stage_in[STAGE];
    assign pos          = stage_pos(slot_pos[OFFSET], STAGE);
    assign ahead_pos    = stage_pos(slot_pos[OFFSET-2], STAGE);

    fft_bfly #(.DELAY(1 << (10 - STAGE)), .SECOND(STAGE % 2 == 1), .FINAL(STAGE == 9)) u_bfly (
      .clk,
      .divide(stage_scale[STAGE]),
      .ahead_pos,
      .ahead_valid(slot_valid[OFFSET-2]),
      .in_valid(slot_valid[OFFSET]),
      .in_pos(pos),
      .in_data(butterfly_in),
      .out_data(butterfly_out)
    );

    if (STAGE % 2 == 1 && STAGE < 9) begin : g_twiddle
      logic [10:0] twiddle_pos;

      assign twiddle_pos = stage_pos(slot_pos[OFFSET + BUTTERFLY_LATENCY - 4], NEXT);

      fft_twiddle #(.PAIR(PAIR), .SPLIT(PAIR == SPLIT_PAIR)) u_twiddle (
        .clk,
        .ahead_pos(twiddle_pos),
        .in_data(butterfly_out),
        .out_data(stage_out)
      );
    end else begin : g_direct
      assign stage_out = butterfly_out;
    end

    assign stage_in[NEXT] = stage_out;
  end

  // WINDOW TAGS
  // Output position 0 of a window leaves with the slot of input position 2046 of the same
  // window, so the symbol and the window's good flag are taken there and released there.
  logic       window_good, pending_good, output_good;
  logic [7:0] window_symbol, pending_symbol;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_good    <= 1'b0;
      window_symbol  <= '0;
      pending_good   <= 1'b0;
      pending_symbol <= '0;
    end else if (in_valid) begin
      if (in_first) begin
        window_good   <= 1'b1;
        window_symbol <= in_symbol;
      end
      if (position == 11'd2046) begin
        pending_good   <= in_first ? 1'b1 : window_good;
        pending_symbol <= in_first ? in_symbol : window_symbol;
      end
    end
  end

  // CUT WINDOWS
  // A strobe restart can end a window early, and the next window's first word then arrives with
  // the count short of its end. The cut window never reaches position 2046, so the words that
  // follow it out would still carry the window before and its store bank, which that window's
  // pass may be reading. They are dropped until the next window's tags are released.
  logic            in_cut;
  logic [LAST-1:0] cut_q;
  logic [LAST:0]   slot_cut;

  assign in_cut = in_valid && in_first && sample_count != '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) cut_q <= '0;
    else     cut_q <= {cut_q[LAST-2:0], in_cut};
  end

  assign slot_cut = {cut_q, in_cut};

  // OUTPUT
  logic [10:0] last_pos;

  assign last_pos = 11'(slot_pos[LAST] + 11'd2);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      output_good <= 1'b0;
      out_valid   <= 1'b0;
      out_antenna <= 1'b0;
      out_bin     <= '0;
      out_symbol  <= '0;
    end else begin
      if (slot_valid[LAST] && last_pos == 11'd0) begin
        output_good <= pending_good;
        out_symbol  <= pending_symbol;
      end else if (slot_valid[LAST] && slot_cut[LAST]) begin
        output_good <= 1'b0;
      end
      out_valid   <= slot_valid[LAST] && (last_pos == 11'd0 ? pending_good : output_good && !slot_cut[LAST]);
      out_antenna <= last_pos[0];
      for (int b = 0; b < 10; b++) out_bin[b] <= last_pos[10 - b];
    end
  end

  // The last butterfly holds its s16 parts sign-extended to 18 bits
  assign out_data = {stage_in[10][33:18], stage_in[10][15:0]};

endmodule
