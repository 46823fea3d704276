// Two-layer solution in block floating point: SINR and numerator of each layer, then the division.
module combiner_pair
  import combiner_pkg::*;
(
  input  logic             clk,
  input  logic             token_phase,     // stage 0
  input  logic [1:0][36:0] beta,            // both cycles of INNER
  input  logic [1:0][37:0] z,               // streams at INNER - 1
  input  logic [37:0]      rho,             // stream at INNER - 1
  output logic [1:0][11:0] symbol,          // streams at SLICE
  output logic [7:0]       code             // stream at SLICE, layer l in phase l
);

  localparam int INNER = inner_out(2);
  localparam int SLICE = slice_stage(2);
  localparam int MANT  = INNER + 6;         // mantissa streams, shifts c two stages earlier
  localparam int RECIP = INNER + 1;         // beta + 2^18 into the table
  localparam int W_OP  = RECIP + 14;        // w products
  localparam int Q_OP  = W_OP + 3;          // q products
  localparam int P_OP  = Q_OP + 2;          // p products
  localparam int SHIFT = P_OP + 4;          // shifts of q and p
  localparam int DEN   = SHIFT + 4;         // SINR streams into the divider and the coder

  logic [SLICE:1] phase_chain;
  logic [SLICE:0] phase;

  always_ff @(posedge clk) phase_chain <= {phase_chain[SLICE-1:1], token_phase};
  assign phase = {phase_chain, token_phase};

  // NORMALIZATION
  // c = max(msb(|re| | |im|) - 15, 0) with |x| taken as x or ~x, mantissa x >> c.
  // Index 0 is rho, 1 and 2 are z_1 and z_2.
  logic [2:0][37:0] norm_in;
  logic [2:0][4:0]  shift_c;              // both cycles of MANT - 2
  logic [2:0][16:0] mantissa;             // streams at MANT

  assign norm_in = {z[1], z[0], rho};

  for (genvar m = 0; m < 3; m++) begin : g_norm
    logic signed [37:0] value, value_late, value_fine;
    logic [36:0]        magnitude, magnitude_d, either;
    logic [4:0]         byte_any;
    logic [4:0][2:0]    byte_msb;
    logic [39:0]        either_bytes;
    logic [1:0]         high_c;
    logic signed [16:0] mantissa_m;

    assign value        = norm_in[m];
    assign either_bytes = 40'(either);

    always_ff @(posedge clk) begin
      magnitude   <= value[37] ? ~37'(value) : 37'(value);
      magnitude_d <= magnitude;
      if (!phase[INNER+1]) either <= magnitude_d | magnitude;
      for (int byte_index = 0; byte_index < 5; byte_index++) begin
        byte_any[byte_index] <= |either_bytes[8*byte_index +: 8];
        byte_msb[byte_index] <= msb8(either_bytes[8*byte_index +: 8]);
      end
      shift_c[m] <= '0;
      for (int byte_index = 2; byte_index < 5; byte_index++)
        if (byte_any[byte_index]) shift_c[m] <= 5'(8 * byte_index + 32'(byte_msb[byte_index]) - 15);
    end

    // rounding down by c, up to 21, in two steps
    combiner_delay #(.WIDTH(38), .STAGES(5)) value_delay (.clk, .d(value), .q(value_late));

    always_ff @(posedge clk) begin
      value_fine <= value_late >>> shift_c[m][2:0];
      high_c     <= shift_c[m][4:3];
      mantissa_m <= 17'(value_fine >>> (5'd8 * 5'(high_c)));
    end

    assign mantissa[m] = mantissa_m;
  end

  // RECIPROCALS OF BETA + 2^18
  logic [36:0]      loaded;
  logic [5:0]       msb, msb_d;
  logic [17:0]      recip, recip_d;
  logic [1:0][7:0]  msb_bin;              // 1 - n_1, 1 - n_2 at RECIP + 4
  logic [1:0][17:0] recip_bin;            // r_1, r_2 at RECIP + 14
  logic             zero_unused;

  always_ff @(posedge clk) loaded <= (phase[INNER] ? beta[1] : beta[0]) + 37'd262144;

  // beta + 2^18 is never zero
  /* verilator lint_off PINCONNECTEMPTY */
  combiner_recip recip_unit (.clk, .den(loaded), .msb, .zero(), .recip);
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    msb_d   <= msb;
    recip_d <= recip;
    if (!phase[RECIP+3]) msb_bin <= {8'd1 - 8'(msb), 8'd1 - 8'(msb_d)};
    if (!phase[RECIP+13]) recip_bin <= {recip, recip_d};
  end

  // w_l = (rho_m r_other) >> 17, streams at W_OP + 3
  logic signed [16:0] rho_w, rho_q;
  logic [1:0][16:0]   w;

  combiner_delay #(.WIDTH(17), .STAGES(W_OP - MANT)) rho_w_delay (.clk, .d(mantissa[0]), .q(rho_w));
  combiner_delay #(.WIDTH(17), .STAGES(Q_OP - W_OP)) rho_q_delay (.clk, .d(rho_w), .q(rho_q));

  for (genvar l = 0; l < 2; l++) begin : g_w
    logic signed [35:0] w_product;
    logic signed [16:0] w_l;
    combiner_mult #(.SIGNED_B(1'b0)) w_mult (.clk, .a(18'(rho_w)), .b(recip_bin[1-l]), .p(w_product));
    always_ff @(posedge clk) w_l <= 17'(w_product >>> 17);
    assign w[l] = w_l;
  end

  // q_l = Re rho_m Re w_l + Im rho_m Im w_l, both cycles of Q_OP + 4
  logic [1:0][35:0] q_bin;

  for (genvar l = 0; l < 2; l++) begin : g_q
    logic signed [35:0] q_product, q_product_d, q_l;
    combiner_mult q_mult (.clk, .a(18'(rho_q)), .b(18'($signed(w[l]))), .p(q_product));
    always_ff @(posedge clk) begin
      q_product_d <= q_product;
      if (!phase[Q_OP+3]) q_l <= q_product_d + q_product;
    end
    assign q_bin[l] = q_l;
  end

  // p_1 = w_1 z_2m and p_2 = conj(w_2) z_1m by three products each, streams at P_OP + 5 and + 6.
  // The element side (a + jb) is kept as re, im, re + im and the other side (c + jd) as
  // re, im - re, re + im: z_2m and conj(w_2) are elements, w_1 and z_1m the other sides, so
  // that every sum fits 18 bits.
  logic [1:0][53:0] z_term, z_late, w_term;
  logic [2:1][16:0] mantissa_d;
  logic [1:0][16:0] w_d;

  function automatic logic [53:0] pack_element(input logic signed [17:0] re, input logic signed [17:0] im);
    return {re, im, re + im};
  endfunction

  function automatic logic [53:0] pack_conjugate(input logic signed [17:0] re, input logic signed [17:0] im);
    return {re, -im, re - im};
  endfunction

  function automatic logic [53:0] pack_factor(input logic signed [17:0] re, input logic signed [17:0] im);
    return {re, im - re, re + im};
  endfunction

  always_ff @(posedge clk) begin
    mantissa_d <= mantissa[2:1];
    w_d        <= w;
    if (!phase[MANT+1]) begin
      z_term[0] <= pack_factor(18'($signed(mantissa_d[1])), 18'($signed(mantissa[1])));
      z_term[1] <= pack_element(18'($signed(mantissa_d[2])), 18'($signed(mantissa[2])));
    end
    if (!phase[W_OP+4]) begin
      w_term[0] <= pack_factor(18'($signed(w_d[0])), 18'($signed(w[0])));
      w_term[1] <= pack_conjugate(18'($signed(w_d[1])), 18'($signed(w[1])));
    end
  end

  combiner_delay #(.WIDTH(108), .STAGES(P_OP - MANT - 2), .BLOCK(1'b1)) z_delay (.clk, .d(z_term), .q(z_late));

  // k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)
  logic signed [17:0] z1_re, z1_dif, z1_sum, z2_re, z2_im, z2_sum;
  logic signed [17:0] w1_re, w1_dif, w1_sum, w2_re, w2_im, w2_sum;
  logic [5:0][17:0]   p_a, p_b;
  logic signed [37:0] p_first, p_second;

  assign {z1_re, z1_dif, z1_sum} = z_late[0];
  assign {z2_re, z2_im, z2_sum}  = z_late[1];
  assign {w1_re, w1_dif, w1_sum} = w_term[0];
  assign {w2_re, w2_im, w2_sum}  = w_term[1];

  always_comb begin
    p_a = {w2_re, w2_im, z1_re, z2_im, z2_re, w1_re};
    p_b = {z1_dif, z1_sum, w2_sum, w1_sum, w1_dif, z2_sum};
  end

  combiner_kara #(.DOUBLE(6'b000000)) p_kara (
    .clk, .phase_early(phase[P_OP-1]), .a(p_a), .b(p_b), .corr('0), .first(p_first), .second(p_second));

  // SHIFTS
  // y - sh(x, s) = (2y - w) >> 1 with w = floor(x 2^(s+1)), shifted by s mod 8 and then by the
  // rest. s + 1 is at most 25 and |x| below 2^34, so w fits 62 bits and needs no saturation. The
  // difference is taken in full and clamped over the next two stages.
  function automatic logic signed [44:0] shift_fine(input logic signed [37:0] x, input logic [2:0] low);
    return 45'(x) <<< low;
  endfunction

  function automatic logic signed [61:0] shift_coarse(input logic signed [44:0] x, input logic signed [4:0] high);
    unique case (high)
      5'sd3:   return 62'(x) <<< 24;
      5'sd2:   return 62'(x) <<< 16;
      5'sd1:   return 62'(x) <<< 8;
      5'sd0:   return 62'(x);
      -5'sd1:  return 62'(x) >>> 8;
      -5'sd2:  return 62'(x) >>> 16;
      -5'sd3:  return 62'(x) >>> 24;
      -5'sd4:  return 62'(x) >>> 32;
      default: return 62'(x) >>> 40;
    endcase
  endfunction

  // s + 1 for the SINR (2 c_rho - n_other) and the numerator (c_rho + c_other - n_other), at MANT
  // One adder per stage: c_rho + c_other and 1 - n_other are each formed a stage ahead.
  logic [1:0][7:0] shift_q, shift_p, shift_q_late, shift_p_late;
  logic [4:0]      shift_rho;
  logic [1:0][5:0] shift_sum;

  always_ff @(posedge clk) begin
    shift_rho <= shift_c[0];
    for (int l = 0; l < 2; l++) begin
      shift_sum[l] <= 6'(shift_c[0]) + 6'(shift_c[2-l]);
      shift_q[l]   <= 8'(2 * shift_rho) + msb_bin[1-l];
      shift_p[l]   <= 8'(shift_sum[l]) + msb_bin[1-l];
    end
  end

  combiner_delay #(.WIDTH(16), .STAGES(SHIFT - 2 - MANT)) shift_q_delay (.clk, .d(shift_q), .q(shift_q_late));
  combiner_delay #(.WIDTH(16), .STAGES(SHIFT + 2 - MANT)) shift_p_delay (.clk, .d(shift_p), .q(shift_p_late));

  // SINR stream, layer l in phase l, at DEN = SHIFT + 4
  logic signed [7:0]  sq;
  logic signed [37:0] q_stream;
  logic signed [44:0] q_fine;
  logic signed [4:0]  q_high;
  logic signed [61:0] q_wide;
  logic [36:0]        beta_stream, beta_late;
  logic signed [62:0] sinr_diff;
  logic [36:0]        sinr_low;
  logic               sinr_negative, sinr_high_a, sinr_high_b;
  logic [36:0]        sinr;

  always_ff @(posedge clk) begin
    q_stream    <= 38'($signed(phase[SHIFT-2] ? q_bin[1] : q_bin[0]));
    sq          <= phase[SHIFT-2] ? shift_q_late[1] : shift_q_late[0];
    q_fine      <= shift_fine(q_stream, sq[2:0]);
    q_high      <= 5'(sq >>> 3);
    q_wide      <= shift_coarse(q_fine, q_high);
    beta_stream <= phase[INNER] ? beta[1] : beta[0];
    sinr_diff   <= 63'(((64'($signed({1'b0, beta_late})) <<< 1) - 64'(q_wide)) >>> 1);

    sinr_negative <= sinr_diff[62];
    sinr_high_a   <= |sinr_diff[49:37];
    sinr_high_b   <= |sinr_diff[61:50];
    sinr_low      <= sinr_diff[36:0];

    if (sinr_negative) sinr <= '0;
    else if (sinr_high_a || sinr_high_b) sinr <= '1;
    else sinr <= sinr_low;
  end

  combiner_delay #(.WIDTH(37), .STAGES(SHIFT - INNER)) beta_delay (.clk, .d(beta_stream), .q(beta_late));

  // numerators, streams at DEN + 3
  logic [1:0][37:0] numerator, p_stream;
  logic signed [37:0] p_first_d;

  always_ff @(posedge clk) p_first_d <= p_first;
  assign p_stream = {p_second, p_first_d};

  // z of both layers waits in one block RAM
  logic [1:0][37:0] z_wait;

  combiner_delay #(.WIDTH(76), .STAGES(SHIFT + 5 - INNER), .BLOCK(1'b1)) z_delay_both (.clk, .d(z), .q(z_wait));

  for (genvar l = 0; l < 2; l++) begin : g_num
    logic signed [44:0] fine;
    logic signed [4:0]  high;
    logic signed [61:0] wide;
    logic signed [37:0] z_now, low, numerator_l;
    logic signed [62:0] diff;
    logic signed [7:0]  sp;
    logic               sign, fits_a, fits_b;

    assign sp    = shift_p_late[l];
    assign z_now = z_wait[l];

    always_ff @(posedge clk) begin
      fine <= shift_fine(p_stream[l], sp[2:0]);
      high <= 5'(sp >>> 3);
      wide <= shift_coarse(fine, high);
      diff <= 63'(((64'(z_now) <<< 1) - 64'(wide)) >>> 1);

      sign   <= diff[62];
      fits_a <= &(~(diff[49:37] ^ {13{diff[62]}}));
      fits_b <= &(~(diff[61:50] ^ {12{diff[62]}}));
      low    <= diff[37:0];

      if (fits_a && fits_b) numerator_l <= low;
      else numerator_l <= sign ? -38'sd137438953472 : 38'sd137438953471;
    end

    assign numerator[l] = numerator_l;
  end

  // DIVISION AND CODE
  logic [1:0][37:0] num_late;
  logic [7:0]       code_early;

  combiner_delay #(.WIDTH(76), .STAGES(1)) num_delay (.clk, .d(numerator), .q(num_late));

  combiner_divide #(.LAYERS(2)) divide (.clk, .phase(phase[DEN]), .den(sinr), .num(num_late), .quotient(symbol));
  combiner_sinr sinr_coder (.clk, .sinr, .code(code_early));
  combiner_delay #(.WIDTH(8), .STAGES(SLICE - DEN - 10)) code_delay (.clk, .d(code_early), .q(code));

endmodule
