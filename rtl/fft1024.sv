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
  input  logic        in_stop,           // window stops short, or never starts when in_valid is low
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

  // CUT WINDOWS
  // A restart can stop a window early or delay the next one, and the window before would then
  // not leave on time. The missing positions of the cut or missing window go on as flush slots,
  // one per cycle, so that window leaves on time. The window after leaves each stage untouched
  // until its stream reaches it, and its writes come after the flush's reads (FFT section, Cut
  // windows).
  logic in_cut, window_after, window_missing, flush_on;
  logic [10:0] flush_count;

  assign in_cut = in_valid && in_first && (sample_count != '0 || window_missing);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_after   <= 1'b0;
      window_missing <= 1'b0;
      flush_on       <= 1'b0;
      flush_count    <= '0;
    end else begin
      if (in_valid && in_first) begin
        window_after   <= in_cut;
        window_missing <= 1'b0;
      end
      if (in_valid && in_stop && position[10:1] < 10'd1022 && !window_after && !flush_on) begin
        flush_on    <= 1'b1;
        flush_count <= {position[10:1] + 10'd1, 1'b0};
      end else if (!in_valid && in_stop && !flush_on) begin
        flush_on       <= 1'b1;
        flush_count    <= '0;
        window_missing <= 1'b1;
      end else if (flush_on) begin
        flush_on    <= flush_count != 11'd2045;
        flush_count <= flush_count + 11'd1;
      end
    end
  end

  // SLOTS
  // Slot k is k cycles after the input: the input word, whether its window follows a cut, and
  // the flush slot
  logic [LAST+1:0]       slot_valid, slot_after, flush_valid;
  logic [LAST+1:0][10:0] slot_pos, flush_pos;
  logic [LAST:0]         valid_q, after_q, flush_valid_q;
  logic [LAST:0][10:0]   pos_q, flush_pos_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_q       <= '0;
      after_q       <= '0;
      flush_valid_q <= '0;
    end else begin
      valid_q       <= {valid_q[LAST-1:0], in_valid};
      after_q       <= {after_q[LAST-1:0], slot_after[0]};
      flush_valid_q <= {flush_valid_q[LAST-1:0], flush_on};
    end
  end

  always_ff @(posedge clk) begin
    pos_q       <= {pos_q[LAST-1:0], position};
    flush_pos_q <= {flush_pos_q[LAST-1:0], flush_count};
  end

  assign slot_valid  = {valid_q, in_valid};
  assign slot_pos    = {pos_q, position};
  assign slot_after  = {after_q, in_first ? in_cut : window_after};
  assign flush_valid = {flush_valid_q, flush_on};
  assign flush_pos   = {flush_pos_q, flush_count};

  // Flush slot k owns a stage's read and output below end and its write below start. An input
  // slot of a window after a cut acts in a stage only from the stage's start.
  function automatic logic flush_owns(input int k, input logic [10:0] end_pos);
    return flush_valid[k] && flush_pos[k] < end_pos;
  endfunction

  function automatic logic main_acts(input int k, input logic [10:0] start);
    return slot_valid[k] && !(slot_after[k] && slot_pos[k] < start);
  endfunction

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
    localparam logic [10:0] START = 11'(2048 - (2048 >> STAGE));   // window stream reaches the stage
    localparam logic [10:0] END   = 11'(2048 - (1024 >> STAGE));   // and has left it
    logic [35:0] butterfly_in, butterfly_out, stage_out;
    logic [10:0] pos, ahead_pos, write_pos;
    logic        ahead_flush, ahead_main, slot_flush, write_flush, write_main;

    // The slot decisions are registered one slot ahead, except stage 0's read, which has only
    // the input and the flush counter before it
    if (STAGE == 0) begin : g_input_read
      assign ahead_flush = flush_on && !flush_count[10];
      assign ahead_main  = in_valid;
    end else begin : g_ahead_read
      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          ahead_flush <= 1'b0;
          ahead_main  <= 1'b0;
        end else begin
          ahead_flush <= flush_owns(OFFSET - 3, END);
          ahead_main  <= main_acts(OFFSET - 3, START);
        end
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        slot_flush  <= 1'b0;
        write_flush <= 1'b0;
        write_main  <= 1'b0;
      end else begin
        slot_flush  <= flush_owns(OFFSET - 1, END);
        write_flush <= flush_owns(OFFSET - 1, START);
        write_main  <= main_acts(OFFSET - 1, START);
      end
    end

    assign butterfly_in = stage_in[STAGE];
    assign pos          = stage_pos(slot_flush ? flush_pos[OFFSET] : slot_pos[OFFSET], STAGE);
    assign ahead_pos    = stage_pos(ahead_flush ? flush_pos[OFFSET-2] : slot_pos[OFFSET-2], STAGE);
    assign write_pos    = stage_pos(write_flush ? flush_pos[OFFSET] : slot_pos[OFFSET], STAGE);

    fft_bfly #(.DELAY(1 << (10 - STAGE)), .SECOND(STAGE % 2 == 1), .FINAL(STAGE == 9)) u_bfly (
      .clk,
      .divide(stage_scale[STAGE]),
      .ahead_pos,
      .ahead_valid(ahead_flush || ahead_main),
      .in_pos(pos),
      .write_valid(write_flush || write_main),
      .write_pos,
      .in_data(butterfly_in),
      .out_data(butterfly_out)
    );

    if (STAGE % 2 == 1 && STAGE < 9) begin : g_twiddle
      localparam int AHEAD = OFFSET + BUTTERFLY_LATENCY - 4;
      logic [10:0] twiddle_pos;
      logic        twiddle_flush;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) twiddle_flush <= 1'b0;
        else     twiddle_flush <= flush_owns(AHEAD - 1, END);
      end

      assign twiddle_pos = stage_pos(twiddle_flush ? flush_pos[AHEAD] : slot_pos[AHEAD], NEXT);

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

  // OUTPUT
  // A flush slot leaves with the tags of the window before the cut. A slot of the window after
  // a cut leaves nothing before its position 2046, where that window's own output starts.
  logic [10:0] last_pos;
  logic        last_flush, last_main;

  assign last_flush = flush_valid[LAST];
  assign last_main  = slot_valid[LAST] && !(slot_after[LAST] && slot_pos[LAST] < 11'd2046);
  assign last_pos   = 11'((last_flush ? flush_pos[LAST] : slot_pos[LAST]) + 11'd2);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      output_good <= 1'b0;
      out_valid   <= 1'b0;
      out_antenna <= 1'b0;
      out_bin     <= '0;
      out_symbol  <= '0;
    end else begin
      if (!last_flush && slot_valid[LAST] && last_pos == 11'd0) begin
        output_good <= pending_good;
        out_symbol  <= pending_symbol;
      end
      out_valid   <= last_flush ? output_good
                                : last_main && (last_pos == 11'd0 ? pending_good : output_good);
      out_antenna <= last_pos[0];
      for (int b = 0; b < 10; b++) out_bin[b] <= last_pos[10 - b];
    end
  end

  // The last butterfly holds its s16 parts sign-extended to 18 bits
  assign out_data = {stage_in[10][33:18], stage_in[10][15:0]};

endmodule
