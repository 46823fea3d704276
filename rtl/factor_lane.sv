// Cholesky factor of one normalized 4x4 matrix every five cycles.
module factor_lane (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic [3:0][35:0]    diag,          // 2^-32 grid, valid in the start cycle
  input  logic [5:0][35:0]    off_re,        // (1,0) (2,0) (2,1) (3,0) (3,1) (3,2)
  input  logic [5:0][35:0]    off_im,
  input  logic [31:0]         floor_grid,
  output logic                done,          // start + LATENCY, results hold for four cycles
  output logic [3:0][17:0]    inv_pivot,
  output logic [5:0][16:0]    l_re,
  output logic [5:0][16:0]    l_im,
  output logic                below_floor
);

  // SCHEDULE
  // Column k asks for its pivot at T[k], scales the column at L[k] and
  // updates the rest at S[k]. The four pivot requests share one table, so
  // T[k] must differ modulo 5. The column-2 steps share a multiplier and use
  // it in cycles 0, 1 (column step) and 2, 3 (update) modulo 5 from L2.
  localparam int RSQRT_LAT = 14;
  localparam int LSTEP_LAT = 15;
  localparam int SSTEP_LAT = 12;
  localparam int T0 = 0;
  localparam int L0 = T0 + RSQRT_LAT;
  localparam int S0 = L0 + LSTEP_LAT;
  localparam int T1 = S0 + SSTEP_LAT;
  localparam int L1 = T1 + RSQRT_LAT;
  localparam int S1 = L1 + LSTEP_LAT;
  localparam int T2 = S1 + SSTEP_LAT;
  localparam int L2 = T2 + RSQRT_LAT;
  localparam int S2 = L2 + LSTEP_LAT;
  localparam int T3 = S2 + SSTEP_LAT;
  localparam int L3 = T3 + RSQRT_LAT;
  // Exported for the engine, start to done.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = L3 + 1;
  /* verilator lint_on UNUSEDPARAM */

  function automatic int depth(input int wait_cycles);
    int items;
    items = wait_cycles / 5 + 2;
    return (items <= 16) ? 16 : 32;
  endfunction

  // cyc[n] is high in cycle start + n
  logic [L3:1] at;
  logic [L3:0] cyc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) at <= '0;
    else     at <= cyc[L3-1:0];
  end

  assign cyc = {at, start};

  // PIVOT TABLE
  logic signed [35:0] rs_pivot;
  logic [16:0]        rs_g;
  logic [2:0]         rs_e;
  logic [17:0]        rs_inv;
  logic               rs_low;

  logic [2:0][35:0] s0_diag;
  logic [2:0][35:0] s0_re, s0_im;
  logic [1:0][35:0] s1_diag;
  logic [0:0][35:0] s1_re, s1_im;
  logic [0:0][35:0] s2_diag;
  // A one-term update has no pair terms.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [0:0][35:0] s2_re, s2_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // The request select is registered a cycle ahead, so that the pivot
  // multiplexer starts from a flip-flop of this lane.
  logic [1:0] pivot_sel;

  (* keep *)
  always_ff @(posedge clk) begin
    pivot_sel <= cyc[T1 - 1] ? 2'd1 : cyc[T2 - 1] ? 2'd2 : cyc[T3 - 1] ? 2'd3 : 2'd0;
  end

  always_comb begin
    case (pivot_sel)
      2'd1:    rs_pivot = $signed(s0_diag[0]);
      2'd2:    rs_pivot = $signed(s1_diag[0]);
      2'd3:    rs_pivot = $signed(s2_diag[0]);
      default: rs_pivot = $signed(diag[0]);
    endcase
  end

  factor_rsqrt rsqrt (
    .clk,
    .pivot      (rs_pivot),
    .floor_grid,
    .g          (rs_g),
    .e          (rs_e),
    .inv_pivot  (rs_inv),
    .low        (rs_low)
  );

  // COLUMN 0
  logic [5:0][35:0] a0_data;
  logic [8:0][35:0] b0_data;

  factor_delay #(.WIDTH(216), .DEPTH(depth(L0 - T0))) queue_a0 (
    .clk, .rst,
    .push (cyc[T0]), .push_data ({off_im[3], off_re[3], off_im[1], off_re[1], off_im[0], off_re[0]}),
    .pop  (cyc[L0 - 1]), .pop_data (a0_data)
  );

  factor_delay #(.WIDTH(324), .DEPTH(depth(S0 + 10 - T0))) queue_b0 (
    .clk, .rst,
    .push (cyc[T0]),
    .push_data ({off_im[5], off_im[4], off_im[2], off_re[5], off_re[4], off_re[2],
                 diag[3], diag[2], diag[1]}),
    .pop  (cyc[S0 + 10]), .pop_data (b0_data)
  );

  logic [1:0]       l0_sel;
  logic [1:0][17:0] l0_a, l0_b;
  logic [1:0][35:0] l0_product;
  logic [5:0][16:0] l0_term;

  factor_lstep #(.VALUES(6), .MULTS(2)) lstep0 (
    .clk, .rst,
    .start (cyc[L0]), .g (rs_g), .e (rs_e), .column (a0_data),
    .mul_sel (l0_sel), .mul_a (l0_a), .mul_b (l0_b), .product (l0_product),
    .l_term (l0_term)
  );

  for (genvar m = 0; m < 2; m++) begin : g_l0_mult
    factor_mult #(.CLIENTS(1)) mult (
      .clk, .sel (l0_sel[m]), .a (l0_a[m]), .b (l0_b[m]), .product (l0_product[m])
    );
  end

  logic [2:0]       s0_sel;
  logic [2:0][17:0] s0_a, s0_b;
  logic [2:0][35:0] s0_product;

  factor_sstep #(.TERMS(3)) sstep0 (
    .clk, .rst,
    .start (cyc[S0]),
    .l_re ({l0_term[4], l0_term[2], l0_term[0]}),
    .l_im ({l0_term[5], l0_term[3], l0_term[1]}),
    .n_diag (b0_data[2:0]), .n_re (b0_data[5:3]), .n_im (b0_data[8:6]),
    .mul_sel (s0_sel), .mul_a (s0_a), .mul_b (s0_b), .product (s0_product),
    .new_diag (s0_diag), .new_re (s0_re), .new_im (s0_im)
  );

  for (genvar m = 0; m < 3; m++) begin : g_s0_mult
    factor_mult #(.CLIENTS(1)) mult (
      .clk, .sel (s0_sel[m]), .a (s0_a[m]), .b (s0_b[m]), .product (s0_product[m])
    );
  end

  // COLUMN 1
  logic [3:0][35:0] a1_data;
  logic [3:0][35:0] b1_data;

  factor_delay #(.WIDTH(144), .DEPTH(depth(L1 - T1))) queue_a1 (
    .clk, .rst,
    .push (cyc[T1]), .push_data ({s0_im[1], s0_re[1], s0_im[0], s0_re[0]}),
    .pop  (cyc[L1 - 1]), .pop_data (a1_data)
  );

  factor_delay #(.WIDTH(144), .DEPTH(depth(S1 + 10 - T1))) queue_b1 (
    .clk, .rst,
    .push (cyc[T1]), .push_data ({s0_im[2], s0_re[2], s0_diag[2], s0_diag[1]}),
    .pop  (cyc[S1 + 10]), .pop_data (b1_data)
  );

  logic [0:0]       l1_sel;
  logic [0:0][17:0] l1_a, l1_b;
  logic [0:0][35:0] l1_product;
  logic [3:0][16:0] l1_term;

  factor_lstep #(.VALUES(4), .MULTS(1)) lstep1 (
    .clk, .rst,
    .start (cyc[L1]), .g (rs_g), .e (rs_e), .column (a1_data),
    .mul_sel (l1_sel), .mul_a (l1_a), .mul_b (l1_b), .product (l1_product),
    .l_term (l1_term)
  );

  factor_mult #(.CLIENTS(1)) l1_mult (
    .clk, .sel (l1_sel), .a (l1_a), .b (l1_b), .product (l1_product[0])
  );

  logic [1:0]       s1_sel;
  logic [1:0][17:0] s1_a, s1_b;
  logic [1:0][35:0] s1_product;

  factor_sstep #(.TERMS(2)) sstep1 (
    .clk, .rst,
    .start (cyc[S1]),
    .l_re ({l1_term[2], l1_term[0]}),
    .l_im ({l1_term[3], l1_term[1]}),
    .n_diag (b1_data[1:0]), .n_re (b1_data[2]), .n_im (b1_data[3]),
    .mul_sel (s1_sel), .mul_a (s1_a), .mul_b (s1_b), .product (s1_product),
    .new_diag (s1_diag), .new_re (s1_re), .new_im (s1_im)
  );

  for (genvar m = 0; m < 2; m++) begin : g_s1_mult
    factor_mult #(.CLIENTS(1)) mult (
      .clk, .sel (s1_sel[m]), .a (s1_a[m]), .b (s1_b[m]), .product (s1_product[m])
    );
  end

  // COLUMN 2
  logic [1:0][35:0] a2_data;
  logic [0:0][35:0] b2_data;

  factor_delay #(.WIDTH(72), .DEPTH(depth(L2 - T2))) queue_a2 (
    .clk, .rst,
    .push (cyc[T2]), .push_data ({s1_im[0], s1_re[0]}),
    .pop  (cyc[L2 - 1]), .pop_data (a2_data)
  );

  factor_queue #(.WIDTH(36), .DEPTH(depth(S2 + 10 - T2))) queue_b2 (
    .clk, .rst,
    .push  (cyc[T2]), .push_data (s1_diag[1]),
    .fetch (cyc[S2 + 9]), .pop_data (b2_data)
  );

  logic [0:0]       l2_sel, s2_sel;
  logic [0:0][17:0] l2_a, l2_b, s2_a, s2_b;
  logic [35:0]      c2_product;
  logic [1:0][16:0] l2_term;

  factor_lstep #(.VALUES(2), .MULTS(1)) lstep2 (
    .clk, .rst,
    .start (cyc[L2]), .g (rs_g), .e (rs_e), .column (a2_data),
    .mul_sel (l2_sel), .mul_a (l2_a), .mul_b (l2_b), .product (c2_product),
    .l_term (l2_term)
  );

  factor_sstep #(.TERMS(1)) sstep2 (
    .clk, .rst,
    .start (cyc[S2]),
    .l_re (l2_term[0]), .l_im (l2_term[1]),
    .n_diag (b2_data), .n_re ('0), .n_im ('0),
    .mul_sel (s2_sel), .mul_a (s2_a), .mul_b (s2_b), .product (c2_product),
    .new_diag (s2_diag), .new_re (s2_re), .new_im (s2_im)
  );

  factor_mult #(.CLIENTS(2)) c2_mult (
    .clk, .sel ({s2_sel, l2_sel}), .a ({s2_a, l2_a}), .b ({s2_b, l2_b}), .product (c2_product)
  );

  // RESULT QUEUES
  logic [2:0][18:0] pivot_data;
  logic [5:0][16:0] r0_data;
  logic [3:0][16:0] r1_data;
  logic [1:0][16:0] r2_data;

  factor_queue #(.WIDTH(19), .DEPTH(depth(L3 - 1 - L0))) queue_p0 (
    .clk, .rst,
    .push  (cyc[L0]), .push_data ({rs_low, rs_inv}),
    .fetch (cyc[L3 - 2]), .pop_data (pivot_data[0])
  );

  factor_queue #(.WIDTH(19), .DEPTH(depth(L3 - 1 - L1))) queue_p1 (
    .clk, .rst,
    .push  (cyc[L1]), .push_data ({rs_low, rs_inv}),
    .fetch (cyc[L3 - 2]), .pop_data (pivot_data[1])
  );

  factor_delay #(.WIDTH(19), .DEPTH(depth(L3 - 1 - L2))) queue_p2 (
    .clk, .rst,
    .push (cyc[L2]), .push_data ({rs_low, rs_inv}),
    .pop  (cyc[L3 - 1]), .pop_data (pivot_data[2])
  );

  factor_queue #(.WIDTH(102), .DEPTH(depth(L3 - 1 - S0))) queue_r0 (
    .clk, .rst,
    .push  (cyc[S0]), .push_data (l0_term),
    .fetch (cyc[L3 - 2]), .pop_data (r0_data)
  );

  factor_delay #(.WIDTH(68), .DEPTH(depth(L3 - 1 - S1))) queue_r1 (
    .clk, .rst,
    .push (cyc[S1]), .push_data (l1_term),
    .pop  (cyc[L3 - 1]), .pop_data (r1_data)
  );

  factor_queue #(.WIDTH(34), .DEPTH(depth(L3 - 1 - S2))) queue_r2 (
    .clk, .rst,
    .push  (cyc[S2]), .push_data (l2_term),
    .fetch (cyc[L3 - 2]), .pop_data (r2_data)
  );

  // OUTPUT
  // Only the last pivot is registered. The other results come straight from
  // the queues, which hold them from cycle L3 until the next bin's pop.
  logic [17:0] last_inv;
  logic        last_low;

  always_ff @(posedge clk) begin
    if (cyc[L3]) begin
      last_inv <= rs_inv;
      last_low <= rs_low;
    end
  end

  assign inv_pivot   = {last_inv, pivot_data[2][17:0], pivot_data[1][17:0], pivot_data[0][17:0]};
  assign below_floor = last_low | pivot_data[2][18] | pivot_data[1][18] | pivot_data[0][18];
  assign l_re = {r2_data[0], r1_data[2], r0_data[4], r1_data[0], r0_data[2], r0_data[0]};
  assign l_im = {r2_data[1], r1_data[3], r0_data[5], r1_data[1], r0_data[3], r0_data[1]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) done <= 1'b0;
    else     done <= cyc[L3];
  end

endmodule
