// Whitened MMSE combining, slicing and residual of one bin pair every five cycles.
module combiner
  import cambric_pkg::*, combiner_pkg::*;
#(
  parameter int LAYERS = 1
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             in_valid,
  input  pass_info_t                       in_info,
  input  antvec_t      [1:0]               in_y,
  input  factor_word_t [1:0]               in_f,
  input  antvec_t      [1:0][LAYERS-1:0]   in_h,
  input  logic         [1:0][LAYERS-1:0][2:0] in_mod,
  output logic                             out_valid,
  output pass_info_t                       out_info,
  output out_word_t    [1:0][LAYERS-1:0]   out_word,
  output antvec_t      [1:0]               out_e
);

  localparam int LATENCY    = latency(LAYERS);
  localparam int SLICE      = slice_stage(LAYERS);
  localparam int RESIDUAL   = LATENCY - WRITE_DELAY - 4;
  localparam int INNER      = inner_out(LAYERS);
  localparam int TERM_DEPTH = (LAYERS == 1) ? 1 : 2;
  localparam int TERMS      = SLICE + 4;              // first residual terms

  // INPUT REGISTER
  pass_info_t                          start_info;
  antvec_t      [1:0]                  start_y;
  factor_word_t [1:0]                  start_f;
  antvec_t      [1:0][LAYERS-1:0]      start_h;
  logic         [1:0][LAYERS-1:0][2:0] start_mod;
  logic [4:0]                          pair;

  always_ff @(posedge clk or posedge rst)
    if (rst) pair <= '0;
    else if (in_valid) pair <= pair + 5'd1;

  always_ff @(posedge clk)
    if (in_valid) begin
      start_info <= in_info;
      start_y    <= in_y;
      start_f    <= in_f;
      start_h    <= in_h;
      start_mod  <= in_mod;
    end

  // PAIR SEQUENCE
  // Cycle k after in_valid: operand forms at 1 and 2, whitening operands written at 3,
  // y and h written at 3 and 4, bin 0 at stage 0 in cycles 4 and 5, bin 1 in 6 and 7.
  logic [7:1]      pulse;
  logic [7:1][4:0] pulse_pair;
  logic [4:0]      token_pair;
  token_t          token;

  always_ff @(posedge clk or posedge rst)
    if (rst) pulse <= '0;
    else pulse <= {pulse[6:1], in_valid};

  always_ff @(posedge clk) pulse_pair <= {pulse_pair[6:1], pair};

  // the token is registered from the pulses one cycle ahead, as every stage-0 read takes its address
  always_comb begin
    token_pair = pulse_pair[6];
    for (int k = 3; k < 6; k++) if (pulse[k]) token_pair = pulse_pair[k];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) token.valid <= 1'b0;
    else token.valid <= |pulse[6:3];

  always_ff @(posedge clk) begin
    token.phase <= pulse[4] | pulse[6];
    token.addr  <= {token_pair, pulse[5] | pulse[6]};
  end

  // OPERAND FORMS
  // e - 10, c, d - c, c + d and the input shift in the first cycle, p' in the second.
  function automatic logic [2:0] pivot_expo(input logic [17:0] p);
    for (int bit_index = 17; bit_index >= 11; bit_index--)
      if (p[bit_index]) return 3'(bit_index - 10);
    return 3'd0;
  endfunction

  logic [1:0][3:0][2:0]  form_expo;
  logic [1:0][3:0][17:0] form_pivot;
  logic [1:0][5:0][17:0] form_re, form_dif, form_sum;
  logic [1:0][5:0]       form_scale;
  operands_t [1:0]       operands;

  for (genvar b = 0; b < 2; b++) begin : g_form
    factor_word_t     f;
    logic [3:0][17:0] pivot_form;

    assign f = start_f[b];

    for (genvar i = 0; i < 4; i++) begin : g_pivot
      always_ff @(posedge clk) begin
        form_expo[b][i]  <= pivot_expo(f.inv_pivot[i]);
        form_pivot[b][i] <= f.inv_pivot[i];
      end
      assign pivot_form[i] = form_pivot[b][i] << (3'd7 - form_expo[b][i]);
    end

    for (genvar k = 0; k < 6; k++) begin : g_term
      cplx17_t term;
      assign term = f.off[k];
      always_ff @(posedge clk) begin
        form_re[b][k]  <= 18'(term.re);
        form_dif[b][k] <= 18'(term.im) - 18'(term.re);
        form_sum[b][k] <= 18'(term.re) + 18'(term.im);
      end
    end

    always_ff @(posedge clk) begin
      if (f.shift < -6'sd12) form_scale[b] <= 6'd43;
      else form_scale[b] <= 6'(7'sd31 - 7'(f.shift));
      operands[b] <= {form_scale[b], form_expo[b], pivot_form, form_re[b], form_dif[b], form_sum[b]};
    end
  end

  // WHITENING
  antvec_t [1:0][LAYERS:0]    write_x;
  logic [LAYERS:0][3:0][17:0] white;

  assign write_x = {start_h[1], start_y[1], start_h[0], start_y[0]};

  combiner_whiten #(.VECTORS(1 + LAYERS)) whiten (
    .clk, .token_valid(token.valid), .token_phase(token.phase), .token_addr(token.addr), .write(pulse[3]), .write_pair(pulse_pair[3][3:0]), .write_operands(operands),
    .write_x, .v(white));

  // INNER PRODUCTS
  logic [LAYERS-1:0][36:0] beta;
  logic [LAYERS-1:0][37:0] z;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0]             rho;         // two layers only
  /* verilator lint_on UNUSEDSIGNAL */

  combiner_inner #(.LAYERS(LAYERS)) inner (.clk, .token_phase(token.phase), .v(white), .beta, .z, .rho);

  // TOKEN CHAIN
  logic [RESIDUAL:1]      valid_chain, phase_chain;
  logic [RESIDUAL:1][5:0] addr_chain;
  logic [RESIDUAL:0]      tok_valid, tok_phase;
  logic [RESIDUAL:0][5:0] tok_addr;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_chain <= '0;
    else valid_chain <= {valid_chain[RESIDUAL-1:1], token.valid};

  always_ff @(posedge clk) begin
    phase_chain <= {phase_chain[RESIDUAL-1:1], token.phase};
    addr_chain  <= {addr_chain[RESIDUAL-1:1], token.addr};
  end

  assign tok_valid = {valid_chain, token.valid};
  assign tok_phase = {phase_chain, token.phase};
  assign tok_addr  = {addr_chain, token.addr};

  // SYMBOLS AND CODES
  logic [LAYERS-1:0][11:0] symbol;      // streams at SLICE
  logic [7:0]              code;        // stream at SLICE, layer l in phase l

  if (LAYERS == 1) begin : g_one
    logic [0:0][37:0] num;
    logic [7:0]       code_early;

    combiner_delay #(.WIDTH(38), .STAGES(5)) num_delay (.clk, .d(z), .q(num));
    combiner_divide #(.LAYERS(1)) divide (.clk, .phase(tok_phase[INNER]), .den(beta[0]), .num, .quotient(symbol));
    combiner_sinr coder (.clk, .sinr(beta[0]), .code(code_early));
    combiner_delay #(.WIDTH(8), .STAGES(SLICE - INNER - 10)) code_delay (.clk, .d(code_early), .q(code));
  end else begin : g_two
    combiner_pair pair_stage (.clk, .token_phase(token.phase), .beta, .z, .rho, .symbol, .code);
  end

  // LATE OPERANDS
  // y and h in EBR, bin 0 written in cycle 3 and bin 1 in cycle 4, read at the residual.
  localparam int LATE_WIDTH = 128 * (1 + LAYERS);

  logic [LAYERS-1:0][2:0] modulation_word, modulation;
  logic [LATE_WIDTH-1:0]  late_word, late, late_write;
  logic [5:0]             late_addr;
  logic                   late_bin, late_enable;
  pass_info_t             info;

  assign late_bin = pulse[4];

  // the EBR's write side takes its data from a register
  always_ff @(posedge clk) begin
    late_write  <= {start_h[pulse[3]], start_y[pulse[3]]};
    late_addr   <= {pulse[3] ? pulse_pair[3] : pulse_pair[2], pulse[3]};
    late_enable <= pulse[2] | pulse[3];
  end

  combiner_ram #(.WIDTH(3 * LAYERS), .DEPTH(64)) modulation_ram (
    .clk, .write(pulse[3] | pulse[4]), .write_addr({late_bin ? pulse_pair[4] : pulse_pair[3], late_bin}),
    .write_data(start_mod[late_bin]), .read_addr(tok_addr[SLICE-1]), .read_data(modulation_word));

  // A read never meets a write to its address, because the residual trails the write by less
  // than the depth. Reads are taken for valid tokens only, since an idle token carries the address
  // of the next pair.
  block_ram #(.WIDTH(LATE_WIDTH), .DEPTH(64)) late_ram (
    .clk, .write(late_enable), .write_addr(late_addr), .write_data(late_write), .read(tok_valid[TERMS-4]),
    .read_addr(tok_addr[TERMS-4]), .read_data(late_word));

  // The pass record is read straight into the EBR output register. Its write in cycle 1 stays
  // 32 pairs ahead of any read of the same address.
  block_ram #(.WIDTH($bits(pass_info_t)), .DEPTH(32)) info_ram (
    .clk, .write(pulse[1]), .write_addr(pulse_pair[1]), .write_data(start_info),
    .read(tok_valid[RESIDUAL-2]), .read_addr(tok_addr[RESIDUAL-2][5:1]), .read_data(info));

  // The EBR output register is followed by one more register before any logic, so the spread
  // of the late operands over the residual is a route of its own
  always_ff @(posedge clk) begin
    modulation <= modulation_word;
    late       <= late_word;
  end

  // SLICER
  // A decision is kept as sign and magnitude of its level d * 2^(4-q), 0 for codes outside 1 to 4.
  // With m = symbol >> (11 - q), d = 2m + 1 and |d| = 2(m ^ sign) + 1, so the magnitude takes
  // bits 9 down to 11 - q of the symbol, inverted when it is negative. m leaves its range
  // [-2^(q-1), 2^(q-1) - 1] exactly when bits 11 and 10 differ, whatever q, and the bits are then ones.
  function automatic logic [4:0] level(input logic [11:7] symbol_top, input logic [2:0] q);
    logic [2:0] bits;
    bits = (symbol_top[9:7] ^ {3{symbol_top[11]}}) | {3{symbol_top[11] ^ symbol_top[10]}};
    unique case (q)
      3'd1: return {symbol_top[11], 4'b1000};
      3'd2: return {symbol_top[11], bits[2], 3'b100};
      3'd3: return {symbol_top[11], bits[2:1], 2'b10};
      3'd4: return {symbol_top[11], bits, 1'b1};
      default: return '0;
    endcase
  endfunction

  // levels as streams at SLICE + 1 and per bin at SLICE + 3, words per bin at SLICE + 2
  logic [LAYERS-1:0][4:0]  level_s, level_d, level_re, level_im;
  logic [LAYERS-1:0][11:0] symbol_d;
  logic [7:0]              code_d;
  out_word_t [LAYERS-1:0]  word;

  always_ff @(posedge clk) begin
    level_d  <= level_s;
    symbol_d <= symbol;
    code_d   <= code;
    if (!tok_phase[SLICE+2]) begin
      level_re <= level_d;
      level_im <= level_s;
    end
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_slice
    always_ff @(posedge clk) begin
      level_s[l] <= level(symbol[l][11:7], modulation[l]);
      if (!tok_phase[SLICE+1]) word[l] <= {symbol_d[l], symbol[l], (LAYERS == 1 || l == 1) ? code : code_d};
    end
  end

  // RESIDUAL
  // E + 8 = 16 y + 8 - sum h * level, one magnitude bit of the levels per stage, most significant
  // first, each stage after the first doubling the running value. The terms of a stage are summed
  // ahead of it. Per part, re takes +lr h_re - li h_im and im takes +li h_re + lr h_im.
  // Every h is held with its negation, so that a term is a selection ahead of one adder.
  logic [LAYERS-1:0][3:0][33:0]      h_re_in, h_im_in;        // -h and h
  logic [3:1][LAYERS-1:0][3:0][33:0] h_re_hold, h_im_hold;
  logic [3:1][LAYERS-1:0][4:0]       lam_re_hold, lam_im_hold;
  logic [3:0][15:0]                  y_re, y_im;

  for (genvar ant = 0; ant < 4; ant++) begin : g_late
    logic [15:0] y_re_late, y_im_late;
    assign {y_re_late, y_im_late} = late[32*ant +: 32];
    always_ff @(posedge clk) {y_re[ant], y_im[ant]} <= {y_re_late, y_im_late};
    for (genvar l = 0; l < LAYERS; l++) begin : g_layer
      logic signed [15:0] re, im;
      assign {re, im} = late[128 + 128*l + 32*ant +: 32];
      always_ff @(posedge clk) begin
        h_re_in[l][ant] <= {-17'(re), 17'(re)};
        h_im_in[l][ant] <= {-17'(im), 17'(im)};
      end
    end
  end

  always_ff @(posedge clk) begin
    h_re_hold   <= {h_re_hold[2:1], h_re_in};
    h_im_hold   <= {h_im_hold[2:1], h_im_in};
    lam_re_hold <= {lam_re_hold[2:1], level_re};
    lam_im_hold <= {lam_im_hold[2:1], level_im};
  end

  function automatic logic signed [17:0] signed_term(input logic take, input logic negate,
                                                     input logic [33:0] x);
    if (!take) return '0;
    return negate ? 18'($signed(x[33:17])) : 18'($signed(x[16:0]));
  endfunction

  logic [3:0][4:0][24:0]  running;      // [antenna][step], step 0 is the start value
  logic [3:0][15:0]       residual_part;

  for (genvar step = 0; step < 4; step++) begin : g_step
    localparam int BIT = 3 - step;
    localparam int AT  = TERMS + step;

    logic [LAYERS-1:0][3:0][33:0] h_re, h_im;
    logic [LAYERS-1:0][4:0]       lam_re, lam_im;       // one stage ahead of the terms

    if (step == 0) begin : g_first
      assign {h_re, h_im, lam_re, lam_im} = {h_re_in, h_im_in, level_re, level_im};
    end else begin : g_later
      assign {h_re, h_im, lam_re, lam_im} = {h_re_hold[step], h_im_hold[step], lam_re_hold[step], lam_im_hold[step]};
    end

    for (genvar ant = 0; ant < 4; ant++) begin : g_ant
      logic [LAYERS-1:0][18:0] pair_sum;
      logic signed [19:0]      term_total;
      logic signed [24:0]      next;

      for (genvar l = 0; l < LAYERS; l++) begin : g_layer
        logic       take_re, take_im, negate_re, negate_im;
        logic [4:0] lr, li;
        logic signed [18:0] pair_l;

        assign lr = lam_re[l];
        assign li = lam_im[l];

        // re part: lr on h_re, -li on h_im; im part: li on h_re, lr on h_im. The selects are
        // registered one stage ahead, with a copy for every antenna, to keep them off the adders' path.
        (* keep *) always_ff @(posedge clk) begin
          take_re   <= tok_phase[AT-1] ? li[BIT] : lr[BIT];
          negate_re <= tok_phase[AT-1] ? li[4]   : lr[4];
          take_im   <= tok_phase[AT-1] ? lr[BIT] : li[BIT];
          negate_im <= tok_phase[AT-1] ? lr[4]   : !li[4];
        end

        always_ff @(posedge clk)
          pair_l <= 19'(signed_term(take_re, negate_re, h_re[l][ant]))
                    + 19'(signed_term(take_im, negate_im, h_im[l][ant]));
        assign pair_sum[l] = pair_l;
      end

      if (LAYERS == 1) begin : g_one
        assign term_total = 20'($signed(pair_sum[0]));
      end else begin : g_two
        always_ff @(posedge clk) term_total <= 20'($signed(pair_sum[0])) + 20'($signed(pair_sum[1]));
      end

      always_ff @(posedge clk)
        next <= ((step == 0) ? $signed(running[ant][0]) : ($signed(running[ant][step]) <<< 1)) - 25'(term_total);
      assign running[ant][step+1] = next;
    end
  end

  // start value 2y + 1 at the stage of the first difference
  for (genvar ant = 0; ant < 4; ant++) begin : g_start
    logic signed [15:0] y_part;
    logic signed [24:4] last;
    logic signed [15:0] residual_ant;

    combiner_delay #(.WIDTH(16), .STAGES(TERM_DEPTH)) y_delay (
      .clk, .d(tok_phase[TERMS] ? y_im[ant] : y_re[ant]), .q(y_part));
    assign running[ant][0] = {24'(y_part), 1'b1};
    assign last = running[ant][4][24:4];

    always_ff @(posedge clk)
      residual_ant <= (&last[24:19] || ~|last[24:19]) ? last[19:4] : (last[24] ? -16'sd32768 : 16'sd32767);
    assign residual_part[ant] = residual_ant;
  end

  // OUTPUT
  // Bin 0 waits in the hold for bin 1, and both leave in the out_valid cycle. The strobes are
  // registered a stage ahead, one copy for each group of output registers, because each drives
  // some hundred enables.
  out_word_t [LAYERS-1:0] word_late, word_hold;
  antvec_t                residual_hold, residual_now;
  logic [3:0][15:0]       residual_d;
  logic                   hold, finish_info, finish_word, finish_e, finish;

  combiner_delay #(.WIDTH($bits(word)), .STAGES(RESIDUAL - SLICE - 2)) word_delay (
    .clk, .d(word), .q(word_late));

  always_comb
    for (int ant = 0; ant < 4; ant++) residual_now[ant] = {residual_d[ant], residual_part[ant]};

  always_ff @(posedge clk) hold <= tok_phase[RESIDUAL-1] && !tok_addr[RESIDUAL-1][0];

  // The strobes are cleared by the reset like the valid bits, so that no output moves under it.
  logic finish_next;
  assign finish_next = tok_valid[RESIDUAL-1] && tok_phase[RESIDUAL-1] && tok_addr[RESIDUAL-1][0];

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) finish_info <= 1'b0;
    else finish_info <= finish_next;
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) finish_word <= 1'b0;
    else finish_word <= finish_next;
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) finish_e <= 1'b0;
    else finish_e <= finish_next;
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) finish <= 1'b0;
    else finish <= finish_next;

  always_ff @(posedge clk) begin
    residual_d <= residual_part;
    if (hold) begin
      residual_hold <= residual_now;
      word_hold     <= word_late;
    end
    if (finish_info) out_info <= info;
    if (finish_word) out_word <= info.out_valid ? {word_late, word_hold} : '0;
    if (finish_e) out_e <= {residual_now, residual_hold};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else out_valid <= finish;

endmodule
