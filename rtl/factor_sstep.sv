// Schur update of the factorization: subtract the outer product of one column.
module factor_sstep #(
  parameter  int TERMS     = 3,                // column terms below the pivot, at most 3
  localparam int PAIRS     = TERMS * (TERMS - 1) / 2,
  localparam int PAIRS_ALL = (PAIRS > 0) ? PAIRS : 1,
  localparam int MULTS     = TERMS
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          start,
  input  logic [TERMS-1:0][16:0]        l_re,      // valid in the start cycle
  input  logic [TERMS-1:0][16:0]        l_im,
  input  logic [TERMS-1:0][35:0]        n_diag,    // valid in cycle start + 11
  input  logic [PAIRS_ALL-1:0][35:0]    n_re,
  input  logic [PAIRS_ALL-1:0][35:0]    n_im,
  output logic [MULTS-1:0]              mul_sel,
  output logic [MULTS-1:0][17:0]        mul_a,
  output logic [MULTS-1:0][17:0]        mul_b,
  input  logic [MULTS-1:0][35:0]        product,
  output logic [TERMS-1:0][35:0]        new_diag,  // valid from start + 12 for five cycles
  output logic [PAIRS_ALL-1:0][35:0]    new_re,
  output logic [PAIRS_ALL-1:0][35:0]    new_im
);

  // Pair r is (pair_i(r), pair_j(r)) in the order (1,0), (2,0), (2,1).
  function automatic int pair_i(input int r);
    int n = 0;
    for (int i = 1; i < TERMS; i++)
      for (int j = 0; j < i; j++) begin
        if (n == r) return i;
        n++;
      end
    return 0;
  endfunction

  function automatic int pair_j(input int r);
    int n = 0;
    for (int i = 1; i < TERMS; i++)
      for (int j = 0; j < i; j++) begin
        if (n == r) return j;
        n++;
      end
    return 0;
  endfunction

  // STROBES
  logic [10:0] at;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) at <= '0;
    else     at <= {at[9:0], start};
  end

  // HOLD AND PRE-ADD
  logic signed [17:0] re [TERMS];
  logic signed [17:0] im [TERMS];
  logic signed [17:0] sum [TERMS];
  logic signed [17:0] dif [TERMS];

  always_ff @(posedge clk) begin
    if (start) begin
      for (int t = 0; t < TERMS; t++) begin
        re[t]  <= 18'($signed(l_re[t]));
        im[t]  <= 18'($signed(l_im[t]));
        sum[t] <= 18'($signed(l_re[t])) + 18'($signed(l_im[t]));
        dif[t] <= 18'($signed(l_re[t])) - 18'($signed(l_im[t]));
      end
    end
  end

  // MULTIPLIER FEED
  // Multiplier m takes diagonal term m in phases 0 and 1 (re^2, im^2) and
  // pair m in phases 2 to 4: k1 = re_j (re_i + im_i), k2 = re_i (re_j + im_j)
  // and k3 = im_i (re_j - im_j), so that L_i conj(L_j) = (k1 - k3) + j (k1 - k2).
  // Each multiplier keeps its own phase register so that the operand select
  // comes straight from a flip-flop next to its multiplier.
  logic [MULTS-1:0][2:0] phase;

  for (genvar m = 0; m < MULTS; m++) begin : g_phase
    (* keep *)
    always_ff @(posedge clk) begin
      phase[m] <= at[0] ? 3'd1 : at[1] ? 3'd2 : at[2] ? 3'd3 : at[3] ? 3'd4 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTS; m++) begin
      mul_a[m] <= '0;
      mul_b[m] <= '0;
      case (phase[m])
        3'd0: begin mul_a[m] <= re[m]; mul_b[m] <= re[m]; end
        3'd1: begin mul_a[m] <= im[m]; mul_b[m] <= im[m]; end
        3'd2: if (m < PAIRS) begin mul_a[m] <= re[pair_j(m)]; mul_b[m] <= sum[pair_i(m)]; end
        3'd3: if (m < PAIRS) begin mul_a[m] <= re[pair_i(m)]; mul_b[m] <= sum[pair_j(m)]; end
        3'd4: if (m < PAIRS) begin mul_a[m] <= im[pair_i(m)]; mul_b[m] <= dif[pair_j(m)]; end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mul_sel <= '0;
    end else begin
      for (int m = 0; m < MULTS; m++) begin
        mul_sel[m] <= |at[4:0] && (int'(phase[m]) < ((m < PAIRS) ? 5 : 2));
      end
    end
  end

  // COMBINE
  // Phase p is fed in cycle start + 2 + p and leaves in cycle start + 5 + p,
  // so each term is complete one cycle after its last product.
  logic signed [35:0] held [MULTS];
  logic signed [35:0] outer_diag [TERMS];
  logic signed [35:0] outer_re [PAIRS_ALL];
  logic signed [35:0] outer_im [PAIRS_ALL];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTS; m++) begin
      if (at[4] || at[6]) held[m] <= $signed(product[m]);
      if (at[5])          outer_diag[m] <= held[m] + $signed(product[m]);
    end
    for (int r = 0; r < PAIRS; r++) begin
      if (at[7]) outer_im[r] <= held[r] - $signed(product[r]);
      if (at[8]) outer_re[r] <= held[r] - $signed(product[r]);
    end
  end

  // SUBTRACT
  always_ff @(posedge clk) begin
    if (at[10]) begin
      for (int t = 0; t < TERMS; t++) new_diag[t] <= $signed(n_diag[t]) - outer_diag[t];
      for (int r = 0; r < PAIRS_ALL; r++) begin
        new_re[r] <= (r < PAIRS) ? $signed(n_re[r]) - outer_re[r] : '0;
        new_im[r] <= (r < PAIRS) ? $signed(n_im[r]) - outer_im[r] : '0;
      end
    end
  end

endmodule
