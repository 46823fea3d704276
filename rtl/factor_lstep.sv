// Column step of the factorization: scale column terms by 1/sqrt(pivot).
module factor_lstep #(
  parameter int VALUES = 6,                    // real column terms
  parameter int MULTS  = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           start,
  input  logic [16:0]                    g,        // valid in the start cycle
  input  logic [2:0]                     e,
  input  logic [VALUES-1:0][35:0]        column,   // valid for four cycles from start
  output logic [MULTS-1:0]               mul_sel,
  output logic [MULTS-1:0][17:0]         mul_a,
  output logic [MULTS-1:0][17:0]         mul_b,
  input  logic [MULTS-1:0][35:0]         product,
  output logic [VALUES-1:0][16:0]        l_term    // valid from start + 14 for two cycles
);

  localparam int PER_MULT = VALUES / MULTS;

  // STROBES
  logic [12:0] at;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) at <= '0;
    else     at <= {at[11:0], start};
  end

  // HOLD
  logic [16:0] g_hold;
  logic [2:0]  e_hold;

  always_ff @(posedge clk) begin
    if (start) begin
      g_hold <= g;
      e_hold <= e;
    end
  end

  // SCALE AND ROUND THE OPERAND
  // Rounding and saturation take separate stages to meet 163 MHz.
  // x = sat18((N * 2^e + 2^14) >> 15), N on the 2^-32 grid, x on 2^-17.
  // Each multiplier keeps its own phase register, so the column select
  // comes straight from a flip-flop.
  logic [3:0]            phase_on;
  logic [MULTS-1:0][1:0] phase;

  assign phase_on = 4'(at[3:0]);

  for (genvar m = 0; m < MULTS; m++) begin : g_phase
    (* keep *)
    always_ff @(posedge clk) phase[m] <= at[0] ? 2'd1 : at[1] ? 2'd2 : at[2] ? 2'd3 : 2'd0;
  end

  logic               on_1, on_2, on_3, on_4;
  logic signed [35:0] pick_1 [MULTS];
  logic signed [42:0] scaled_2 [MULTS];
  logic signed [27:0] rounded_3 [MULTS];
  logic [16:0]        g_1, g_2, g_3;
  logic [2:0]         e_1;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTS; m++) begin
      pick_1[m]    <= $signed(column[m * PER_MULT + ((int'(phase[m]) < PER_MULT) ? int'(phase[m]) : 0)]);
      scaled_2[m]  <= 43'(pick_1[m]) <<< e_1;
      rounded_3[m] <= 28'((scaled_2[m] + 43'sd16384) >>> 15);
    end
    g_1 <= g_hold;
    e_1 <= e_hold;
    g_2 <= g_1;
    g_3 <= g_2;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) {on_1, on_2, on_3, on_4} <= '0;
    else     {on_1, on_2, on_3, on_4} <= {|(phase_on & 4'((1 << PER_MULT) - 1)), on_1, on_2, on_3};
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTS; m++) begin
      if (rounded_3[m] > 28'sd131071)       mul_a[m] <= 18'h1FFFF;
      else if (rounded_3[m] < -28'sd131072) mul_a[m] <= 18'h20000;
      else                                  mul_a[m] <= rounded_3[m][17:0];
      mul_b[m] <= {1'b0, g_3};
    end
  end

  assign mul_sel = {MULTS{on_4}};

  // ROUND THE PRODUCT
  // L = sat17((x * g + 2^16) >> 17) on the 2^-16 grid.
  logic signed [18:0] l_wide [MULTS];
  logic signed [16:0] l_round [MULTS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTS; m++) begin
      l_wide[m] <= 19'(($signed(product[m]) + 36'sd65536) >>> 17);
      if (l_wide[m] > 19'sd65535)       l_round[m] <= 17'h0FFFF;
      else if (l_wide[m] < -19'sd65536) l_round[m] <= 17'h10000;
      else                              l_round[m] <= l_wide[m][16:0];
    end
  end

  // Phase p is saturated in cycle start + 10 + p.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PER_MULT; p++) begin
      if (at[9 + p]) begin
        for (int m = 0; m < MULTS; m++) l_term[m * PER_MULT + p] <= l_round[m];
      end
    end
  end

endmodule
