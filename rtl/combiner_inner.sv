// Inner products of the whitened vectors, one row at a time as the rows leave the pipelines.
module combiner_inner
  import combiner_pkg::*;
#(
  parameter int LAYERS = 1
) (
  input  logic                          clk,
  input  logic                          token_phase, // stage 0
  input  logic [LAYERS:0][3:0][17:0]    v,          // row streams at row_out(i), vector 0 is y
  output logic [LAYERS-1:0][36:0]       beta,       // both cycles of inner_out
  output logic [LAYERS-1:0][37:0]       z,          // streams at inner_out - 1
  output logic [37:0]                   rho         // stream at inner_out - 1, two layers
);

  localparam int LAST = inner_out(LAYERS);
  localparam int Z_AT = (LAYERS == 1) ? 4 : KARA_FIRST + 3;      // row terms of z after the element streams

  logic [LAST:1] phase_chain;
  logic [LAST:0] phase;

  always_ff @(posedge clk) phase_chain <= {phase_chain[LAST-1:1], token_phase};
  assign phase = {phase_chain, token_phase};

  // ROW TERMS
  // conj(a + jb) (c + jd) = (ac + bd) + j(ad - bc) as a stream on two multipliers, the first
  // taking a against c, d and the second b, -b against d, c, four stages after the streams.
  // The squares Re^2, Im^2 come out of one multiplier three stages after the streams.
  // At two layers z_1 and z_2 share v and take the three-product unit, eight stages after.
  logic [3:0][LAYERS-1:0][37:0] z_term;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][37:0]             rho_term;   // two layers only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][LAYERS-1:0][35:0] square;

  function automatic logic [54:0] pack_conj(input logic signed [17:0] re, input logic signed [17:0] im);
    logic signed [18:0] dif;
    dif = 19'(re) - 19'(im);
    return {re, -im, dif[18:1], dif[0]};
  endfunction

  function automatic logic [54:0] pack_plain(input logic signed [17:0] re, input logic signed [17:0] im);
    logic signed [18:0] total;
    total = 19'(re) + 19'(im);
    return {re, 18'((19'(im) - 19'(re)) >>> 1), total[18:1], total[0]};
  endfunction

  function automatic logic [18:0] pick(input logic take, input logic [17:0] x);
    return take ? 19'($signed(x)) : 19'd0;
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_row
    localparam int R = row_out(i);
    logic [LAYERS:0][17:0] u_d, u_dd, u_neg;


    for (genvar vec = 0; vec <= LAYERS; vec++) begin : g_vec
      always_ff @(posedge clk) begin
        u_d[vec]   <= v[vec][i];
        u_dd[vec]  <= u_d[vec];
        u_neg[vec] <= -v[vec][i];
      end
    end

    for (genvar l = 0; l < LAYERS; l++) begin : g_square
      logic signed [35:0] p_square;
      combiner_mult square_mult (.clk, .a(u_d[1+l]), .b(u_d[1+l]), .p(p_square));
      assign square[i][l] = p_square;
    end

    // conj(u_first) u_second by four products
    localparam int FIRST  = 1;
    localparam int SECOND = (LAYERS == 1) ? 0 : 2;
    logic signed [35:0] p_first, p_second;
    logic signed [37:0] term;

    logic phase_first, phase_second;

    // each multiplier keeps its own copy of the phase
    (* keep *) always_ff @(posedge clk) phase_first <= phase[R];
    (* keep *) always_ff @(posedge clk) phase_second <= phase[R];

    combiner_mult first_mult (.clk, .a(phase_first ? u_dd[FIRST] : u_d[FIRST]), .b(u_d[SECOND]), .p(p_first));
    combiner_mult second_mult (.clk, .a(phase_second ? u_neg[FIRST] : v[FIRST][i]),
                               .b(phase_second ? u_dd[SECOND] : v[SECOND][i]), .p(p_second));
    always_ff @(posedge clk) term <= 38'(p_first) + 38'(p_second);

    if (LAYERS == 1) begin : g_one
      assign z_term[i][0] = term;
      assign rho_term[i]  = '0;
    end else begin : g_two
      assign rho_term[i] = term;

      // elements at R + 2: conj(u_l) as re, -im, (re - im) >> 1 and its parity,
      // v as re, (im - re) >> 1, (re + im) >> 1 and their common parity
      logic [1:0][54:0]   conj_el;
      logic [54:0]        plain_el;
      logic signed [17:0] c_re, c_dif, c_sum;
      logic               c_low;
      logic signed [17:0] a_re [2], a_neg [2], a_half [2];
      logic               a_low [2];

      always_ff @(posedge clk)
        if (!phase[R+1]) begin
          conj_el[0] <= pack_conj(u_d[1], v[1][i]);
          conj_el[1] <= pack_conj(u_d[2], v[2][i]);
          plain_el   <= pack_plain(u_d[0], v[0][i]);
        end

      assign {c_re, c_dif, c_sum, c_low} = plain_el;
      assign {a_re[0], a_neg[0], a_half[0], a_low[0]} = conj_el[0];
      assign {a_re[1], a_neg[1], a_half[1], a_low[1]} = conj_el[1];

      // k1 = c (a - b), k2 = a (d - c), k3 = -b (c + d), every sum split into half and parity
      logic [5:0][17:0] a_in, b_in;
      logic [5:0][18:0] corr;
      logic signed [37:0] first, second, first_late;

      always_comb begin
        a_in = {a_re[1], a_neg[1], c_re, a_neg[0], a_re[0], c_re};
        b_in = {c_dif, c_sum, a_half[1], c_sum, c_dif, a_half[0]};
        corr = {pick(c_low, a_re[1]), pick(c_low, a_neg[1]), pick(a_low[1], c_re),
                pick(c_low, a_neg[0]), pick(c_low, a_re[0]), pick(a_low[0], c_re)};
      end

      combiner_kara #(.DOUBLE(6'b111111)) kara (
        .clk, .phase_early(phase[R+1]), .a(a_in), .b(b_in), .corr, .first, .second);

      always_ff @(posedge clk) first_late <= first;
      assign z_term[i][0] = first_late;
      assign z_term[i][1] = second;
    end
  end

  // RUNNING SUMS
  // Row sums travel to the next row's terms, z at row_out + Z_AT + 1, beta at row_out + 4.
  for (genvar l = 0; l < LAYERS; l++) begin : g_sums
    logic signed [37:0] z_sum [4];
    logic [36:0]        beta_sum [4];

    always_ff @(posedge clk) begin
      z_sum[0]    <= z_term[0][l];
      beta_sum[0] <= 37'(square[0][l]);
    end

    for (genvar i = 1; i < 4; i++) begin : g_add
      logic signed [37:0] z_late;
      logic [36:0]        beta_late;
      combiner_delay #(.WIDTH(38), .STAGES(row_out(i) - row_out(i-1) - 1)) z_delay (
        .clk, .d(z_sum[i-1]), .q(z_late));
      combiner_delay #(.WIDTH(37), .STAGES(row_out(i) - row_out(i-1) - 1)) beta_delay (
        .clk, .d(beta_sum[i-1]), .q(beta_late));
      always_ff @(posedge clk) begin
        z_sum[i]    <= z_late + $signed(z_term[i][l]);
        beta_sum[i] <= beta_late + 37'(square[i][l]);
      end
    end

    logic [37:0] z_out;
    combiner_delay #(.WIDTH(38), .STAGES(LAST - 2 - row_out(3) - Z_AT)) z_out_delay (
      .clk, .d(z_sum[3]), .q(z_out));
    assign z[l] = z_out;

    // both parts of the squares added at LAST
    logic [36:0] beta_stream, beta_d, beta_total;
    combiner_delay #(.WIDTH(37), .STAGES(LAST - 6 - row_out(3))) beta_out_delay (
      .clk, .d(beta_sum[3]), .q(beta_stream));
    always_ff @(posedge clk) begin
      beta_d <= beta_stream;
      if (!phase[LAST-1]) beta_total <= beta_d + beta_stream;
    end
    assign beta[l] = beta_total;
  end

  if (LAYERS == 1) begin : g_no_rho
    assign rho = '0;
  end else begin : g_rho
    logic signed [37:0] rho_sum [4];
    always_ff @(posedge clk) rho_sum[0] <= rho_term[0];
    for (genvar i = 1; i < 4; i++) begin : g_add
      logic signed [37:0] rho_late;
      combiner_delay #(.WIDTH(38), .STAGES(row_out(i) - row_out(i-1) - 1)) rho_delay (
        .clk, .d(rho_sum[i-1]), .q(rho_late));
      always_ff @(posedge clk) rho_sum[i] <= rho_late + $signed(rho_term[i]);
    end
    combiner_delay #(.WIDTH(38), .STAGES(LAST - 1 - row_out(3) - 5)) rho_out_delay (
      .clk, .d(rho_sum[3]), .q(rho));
  end

endmodule
