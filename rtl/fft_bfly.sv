// Radix-2 delay-feedback butterfly of the FFT, two antennas interleaved in its delay line.
module fft_bfly #(
  parameter int DELAY  = 1024,          // words, two per sample
  parameter bit SECOND = 1'b0,          // BF2II: incoming word turned by -j when k1 is set
  parameter bit FINAL  = 1'b0           // last stage: round to s16, held sign-extended in 18 bits
) (
  input  logic        clk,
  input  logic        divide,           // scale bit of this stage
  // A stage uses only the position bits at and below its own control bits, and only block RAM
  // stages read ahead, so the rest of both positions is left unused on purpose
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] ahead_pos,        // read position of the slot that arrives two cycles later
  input  logic        ahead_valid,      // that slot reads the line
  input  logic [10:0] in_pos,           // position of the word that leaves this stage, and its read
  input  logic        write_valid,      // the slot writes the line
  input  logic [10:0] write_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [35:0] in_data,          // {re, im}, s18 with two fractional bits
  output logic [35:0] out_data
);

  localparam int  ABITS = $clog2(DELAY);
  localparam bit  BLOCK = DELAY >= 32;  // block RAM, else LUT RAM
  localparam int  WIDTH = BLOCK ? 18 : 19;   // bits per part in the delay line

  // Rounding half of the output shift, added to the delayed word
  localparam int ROUND_FULL   = FINAL ? 2 : 0;
  localparam int ROUND_HALVED = FINAL ? 4 : 1;

  // A block RAM line holds shaped s18 differences, and in the lower half the delayed word goes
  // through the sum path with the incoming word, rounding and halving held at zero. A LUT RAM
  // line holds the exact 19-bit difference and shapes it on the way out, so its write side has
  // no logic.

  // DELAY LINE
  logic [2*WIDTH-1:0] delayed;          // word written DELAY valid words earlier
  logic [2*WIDTH-1:0] write_data;
  logic               write_en;
  logic [ABITS-1:0]   write_addr;

  if (BLOCK) begin : g_block
    // Read two cycles ahead of the word, so the EBR output register is the operand, and written
    // one cycle after the shaped difference is registered. An address is written five cycles after
    // its read and read again DELAY - 5 cycles after that. An idle slot is not read, because its
    // position is not a word's and can be an address that is being written.
    block_ram #(.WIDTH(36), .DEPTH(DELAY)) line (
      .clk, .write(write_en), .write_addr(write_addr), .write_data(write_data),
      .read(ahead_valid), .read_addr(ahead_pos[ABITS-1:0]), .read_data(delayed)
    );

  end else begin : g_small
    (* ram_style = "distributed" *)
    logic [2*WIDTH-1:0] mem [DELAY];

    always_ff @(posedge clk) if (write_en) mem[write_addr] <= write_data;

    assign delayed = mem[in_pos[ABITS-1:0]];
  end

  // OPERANDS
  logic               upper, turn, round_on, halve;
  logic signed [19:0] delayed_re, delayed_im, base_re, base_im;
  logic signed [17:0] in_re, in_im;

  assign delayed_re = 20'(signed'(delayed[2*WIDTH-1:WIDTH]));
  assign delayed_im = 20'(signed'(delayed[WIDTH-1:0]));
  assign in_re      = in_data[35:18];
  assign in_im      = in_data[17:0];

  assign upper    = in_pos[ABITS];
  assign turn     = SECOND && upper && in_pos[ABITS+1];
  assign halve    = divide && (upper || !BLOCK);
  assign round_on = upper || !BLOCK;

  // Where the rounding half is a single bit and the adder has no other carry, it enters as
  // the carry of the sum adder rather than through an adder of its own
  localparam bit CARRY_RE = !BLOCK && !FINAL;
  localparam bit CARRY_IM = CARRY_RE && !SECOND;

  logic [2:0] round_half;

  assign round_half = 3'(!round_on ? 0 : halve ? ROUND_HALVED : ROUND_FULL);
  assign base_re    = delayed_re + (CARRY_RE ? 20'd0 : 20'(round_half));
  assign base_im    = delayed_im + (CARRY_IM ? 20'd0 : 20'(round_half));

  logic signed [19:0] sum_base_re, sum_base_im, diff_base_re, diff_base_im;
  logic signed [17:0] x, y;             // incoming word, turned, zero in the lower half
  logic               turn_q, halve_q, valid_q;
  logic [ABITS-1:0]   addr_q;

  // Turning by -j gives x + jy = im - j re. y holds ~re there and the carry of both adders
  // supplies the missing one.
  always_ff @(posedge clk) begin
    valid_q      <= write_valid;
    addr_q       <= write_pos[ABITS-1:0];
    turn_q       <= turn;
    halve_q      <= halve;
    sum_base_re  <= base_re;
    sum_base_im  <= base_im;
    diff_base_re <= upper ? (BLOCK ? base_re : delayed_re) : 20'(in_re);
    diff_base_im <= upper ? (BLOCK ? base_im : delayed_im) : 20'(in_im);
    x            <= !upper ? '0 : turn ? in_im : in_re;
    y            <= !upper ? '0 : turn ? ~in_re : in_im;
  end

  // BUTTERFLY
  logic signed [19:0] plus_re, plus_im;
  // The exact difference of a LUT RAM stage fits 19 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] minus_re, minus_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign plus_re  = sum_base_re + 20'(x) + 20'(CARRY_RE && halve_q);
  assign plus_im  = sum_base_im + 20'(y) + 20'(turn_q || (CARRY_IM && halve_q));
  assign minus_re = diff_base_re - 20'(x);
  assign minus_im = diff_base_im - 20'(y) - 20'(turn_q);

  // SHAPING
  // Stages 0 to 8 give s18, halved and rounded when divide is set. The last stage drops the two
  // guard bits as well and saturates to s16, so the output is rounded once. The value has the
  // rounding half in it already.
  localparam logic signed [17:0] HIGH = FINAL ? 18'sd32767 : 18'sd131071;
  localparam logic signed [17:0] LOW  = FINAL ? -18'sd32768 : -18'sd131072;

  function automatic logic signed [17:0] select(input logic [18:0] value, input logic half);
    if (FINAL) return half ? 18'(signed'(value[18:3])) : 18'(signed'(value[17:2]));
    return half ? value[18:1] : value[17:0];
  endfunction

  // Both formats overflow at the same bits
  function automatic logic over(input logic [19:17] top, input logic half);
    return half ? top[19] != top[18] : top[19:17] != {3{top[17]}};
  endfunction

  // The sums and differences are registered before they are shaped, so that the carry chain
  // and the saturation are in separate cycles. The adder's operand registers are fed from the
  // previous stage and the delay line, which the placer can put far apart, and a route across
  // the device then leaves no time for the overflow decode and the set and reset behind it.
  logic signed [19:0] plus_re_q, plus_im_q;
  logic               halve_qq;

  always_ff @(posedge clk) begin
    plus_re_q <= plus_re;
    plus_im_q <= plus_im;
    halve_qq  <= halve_q;
  end

  // The negative limit is loaded through the registers' synchronous set and reset, which leaves
  // the data LUTs fewer inputs
  logic over_plus_re, over_plus_im;

  assign over_plus_re = over(plus_re_q[19:17], halve_qq);
  assign over_plus_im = over(plus_im_q[19:17], halve_qq);

  always_ff @(posedge clk) begin
    if (over_plus_re && plus_re_q[19])     out_data[35:18] <= LOW;
    else if (over_plus_re)                 out_data[35:18] <= HIGH;
    else                                   out_data[35:18] <= select(plus_re_q[18:0], halve_qq);
    if (over_plus_im && plus_im_q[19])     out_data[17:0] <= LOW;
    else if (over_plus_im)                 out_data[17:0] <= HIGH;
    else                                   out_data[17:0] <= select(plus_im_q[18:0], halve_qq);
  end

  if (BLOCK) begin : g_shaped
    logic signed [19:0] minus_re_q, minus_im_q;
    logic over_minus_re, over_minus_im;
    logic [35:0] write_q;
    logic [ABITS-1:0] minus_q_addr, write_q_addr;
    logic minus_q_en, write_q_en;

    always_ff @(posedge clk) begin
      minus_q_en   <= valid_q;
      minus_q_addr <= addr_q;
      minus_re_q   <= minus_re;
      minus_im_q   <= minus_im;
    end

    assign over_minus_re = over(minus_re_q[19:17], halve_qq);
    assign over_minus_im = over(minus_im_q[19:17], halve_qq);

    always_ff @(posedge clk) begin
      write_q_en   <= minus_q_en;
      write_q_addr <= minus_q_addr;
      if (over_minus_re && minus_re_q[19]) write_q[35:18] <= LOW;
      else if (over_minus_re)              write_q[35:18] <= HIGH;
      else                                 write_q[35:18] <= select(minus_re_q[18:0], halve_qq);
      if (over_minus_im && minus_im_q[19]) write_q[17:0] <= LOW;
      else if (over_minus_im)              write_q[17:0] <= HIGH;
      else                                 write_q[17:0] <= select(minus_im_q[18:0], halve_qq);
    end

    assign write_en   = write_q_en;
    assign write_addr = write_q_addr;
    assign write_data = write_q;

  end else begin : g_exact
    assign write_en   = valid_q;
    assign write_addr = addr_q;
    assign write_data = {minus_re[WIDTH-1:0], minus_im[WIDTH-1:0]};
  end

endmodule
