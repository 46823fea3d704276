// Pivot floor, reciprocal square root by table and linear interpolation.
module factor_rsqrt (
  input  logic               clk,
  input  logic signed [35:0] pivot,          // 2^-32 grid
  input  logic [31:0]        floor_grid,     // at least 2^16
  output logic [16:0]        g,              // u1.16, 1/sqrt of the mantissa, 14 cycles after pivot
  output logic [2:0]         e,              // 1/sqrt(pivot) = g * 2^(e-16)
  output logic [17:0]        inv_pivot,      // u18.10
  output logic               low             // pivot replaced by the floor
);

  // TABLE
  // Entry i covers mantissas [i/512, (i+1)/512): base is 1/sqrt at the left
  // end in 2^-20 units, minus half the secant's midpoint error, and slope is
  // the drop across the interval. Integer square roots keep it bit-exact.
  function automatic logic [63:0] isqrt(input logic [63:0] value);
    logic [63:0] rest, root, probe;
    rest  = value;
    root  = '0;
    probe = 64'h4000_0000_0000_0000;
    while (probe > rest) probe = probe >> 2;
    while (probe != 0) begin
      if (rest >= root + probe) begin
        rest = rest - (root + probe);
        root = (root >> 1) + probe;
      end else begin
        root = root >> 1;
      end
      probe = probe >> 2;
    end
    return root;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [34:0] entry(input int i);
    logic [63:0] left, right, mid, base, slope;
    if (i < 128) return '0;
    left  = isqrt((64'd1 << 57) / 64'(i));
    right = isqrt((64'd1 << 57) / 64'(i + 1));
    mid   = isqrt((64'd1 << 58) / 64'(2 * i + 1));
    base  = (3 * left - right + 2 * mid + 64'd32) >> 6;
    slope = (left - right + 64'd8) >> 4;
    return {base[21:0], slope[12:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

`ifdef __ICARUS__
  // Icarus cannot return an array from a constant function, so it fills the
  // ROM at time zero from the same entries.
  logic [34:0] TABLE [512];

  initial for (int i = 0; i < 512; i++) TABLE[i] = entry(i);
`else
  typedef logic [34:0] table_t [512];

  function automatic table_t build_table();
    table_t t;
    for (int i = 0; i < 512; i++) t[i] = entry(i);
    return t;
  endfunction

  localparam table_t TABLE = build_table();
`endif

  // FLOOR
  // The request, the compare and the replacement take one stage each to
  // meet 163 MHz.
  logic signed [35:0] pivot_0;
  logic [31:0]        pivot_0b;
  logic               low_0b, low_1;
  logic [31:0]        pivot_1;

  always_ff @(posedge clk) begin
    pivot_0  <= pivot;
    pivot_0b <= pivot_0[31:0];
    low_0b   <= pivot_0 < $signed({4'b0, floor_grid});
    low_1    <= low_0b;
    pivot_1  <= low_0b ? floor_grid : pivot_0b;
  end

  // NORMALIZE TO [1/4, 1)
  logic [2:0]  e_2, e_3, e_4, e_5, e_6, e_7, e_8, e_9, e_10;
  logic [31:0] pivot_2;
  logic [31:9] mantissa_3;
  logic        low_2, low_3, low_4, low_5, low_6, low_7, low_8, low_9, low_10;

  always_ff @(posedge clk) begin
    e_2 <= 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (pivot_1[31 - 2*k -: 2] != 2'b00) e_2 <= 3'(k);
    end
    pivot_2    <= pivot_1;
    mantissa_3 <= 23'((pivot_2 << (2 * e_2)) >> 9);
    e_3        <= e_2;
  end

  // LOOKUP AND INTERPOLATION
  logic [8:0]  index_4;
  logic [13:0] frac_4, frac_5, frac_6;
  logic [34:0] entry_5, entry_6;
  logic [21:0] base_7, base_8, base_9;
  logic signed [35:0] product_9;

  always_ff @(posedge clk) begin
    index_4   <= mantissa_3[31:23];
    frac_4    <= mantissa_3[22:9];
    entry_5   <= TABLE[index_4];
    frac_5    <= frac_4;
    entry_6   <= entry_5;
    frac_6    <= frac_5;
    base_7    <= entry_6[34:13];
    base_8    <= base_7;
    base_9    <= base_8;
  end

  // The slope product uses the DSP's own registers, in place of the fabric
  // registers around a combinational multiplier, which missed 175 MHz.
  factor_mult #(.CLIENTS(1)) slope_mult (
    .clk, .sel (1'b1), .a (18'(entry_6[12:0])), .b (18'(frac_6)), .product (product_9)
  );

  always_ff @(posedge clk) begin
    {e_4, e_5, e_6, e_7, e_8, e_9, e_10} <= {e_3, e_4, e_5, e_6, e_7, e_8, e_9};
    {low_2, low_3, low_4, low_5, low_6, low_7, low_8, low_9, low_10}
      <= {low_1, low_2, low_3, low_4, low_5, low_6, low_7, low_8, low_9};
  end

  logic signed [37:0] g_wide_10;
  logic [16:0]        g_11;
  logic [2:0]         e_11;
  logic               low_11;

  always_ff @(posedge clk) begin
    g_wide_10 <= ($signed({2'b0, base_9, 14'b0}) - 38'(product_9) + 38'sd131072) >>> 18;
    g_11      <= (g_wide_10 > 38'sd131071) ? 17'h1FFFF : g_wide_10[16:0];
    e_11      <= e_10;
    low_11    <= low_10;
  end

  // INVERSE PIVOT
  // Rounding drops the low six bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] g_scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  assign g_scaled = (24'(g_11) << e_11) + 24'd32;

  always_ff @(posedge clk) begin
    g         <= g_11;
    e         <= e_11;
    low       <= low_11;
    inv_pivot <= g_scaled[23:6];
  end

endmodule
