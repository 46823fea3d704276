// Covariance accumulator and store, updated one bin-half per cycle.
module cov_accum
  import cambric_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            freeze,
  input  logic [3:0]      mu,
  input  logic            in_valid,
  input  pass_info_t      in_info,
  input  antvec_t [1:0]   in_e,
  output logic            out_valid,
  output pass_info_t      out_info,
  output cov_word_t [1:0] out_r
);

  // Exported for the pass chain, not used inside.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 9;
  /* verilator lint_on UNUSEDPARAM */

  localparam int SLOTS = 13;        // products per bin-half
  localparam int VALUES = 8;        // real terms per bin-half
  localparam int CHUNK_BITS = 198;

  typedef struct packed {
    logic signed [16:0] re;
    logic signed [16:0] im;
    logic signed [16:0] sum;
    logic signed [16:0] dif;
  } operand_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] chunk;                // {bin, half}
    logic [8:0] pair;
    logic [3:0] mu;
    logic       write;
    pass_info_t info;
  } control_t;

  // INPUT HOLD
  operand_t [1:0][3:0] operand;
  pass_info_t          info_hold;
  logic [3:0]          mu_hold;

  for (genvar b = 0; b < 2; b++) begin : g_bin
    for (genvar i = 0; i < 4; i++) begin : g_antenna
      always_ff @(posedge clk) begin
        if (in_valid) begin
          operand[b][i].re  <= 17'(in_e[b][i].re);
          operand[b][i].im  <= 17'(in_e[b][i].im);
          operand[b][i].sum <= 17'(in_e[b][i].re) + 17'(in_e[b][i].im);
          operand[b][i].dif <= 17'(in_e[b][i].re) - 17'(in_e[b][i].im);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      info_hold <= in_info;
      mu_hold   <= mu;
    end
  end

  // CHUNK SEQUENCER
  logic [3:0] chunk_on;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) chunk_on <= '0;
    else     chunk_on <= {chunk_on[2:0], in_valid};
  end

  control_t ctl0;

  always_comb begin
    ctl0.valid = |chunk_on;
    ctl0.chunk = chunk_on[3] ? 2'd3 : chunk_on[2] ? 2'd2 : chunk_on[1] ? 2'd1 : 2'd0;
    ctl0.pair  = info_hold.grid_pair;
    ctl0.mu    = mu_hold;
    ctl0.write = info_hold.cov_write;
    ctl0.info  = info_hold;
  end

  // OPERAND SELECT
  // Half 0 covers diagonal terms 0, 1 and pairs (1,0) (2,0) (2,1); half 1
  // covers 2, 3 and (3,0) (3,1) (3,2). Each pair uses three products.
  // The chunk is counted in a register of its own rather than decoded from
  // the sequencer, so that the select starts from a flip-flop.
  logic [1:0] chunk;

  always_ff @(posedge clk) chunk <= in_valid ? 2'd0 : chunk + 2'd1;

  logic signed [17:0] op_a [SLOTS];
  logic signed [17:0] op_b [SLOTS];

  always_comb begin
    operand_t [3:0] e;
    int d0, d1;
    int pi [3];
    int pj [3];
    e = operand[chunk[1]];
    if (chunk[0]) begin
      d0 = 2; d1 = 3;
      pi = '{3, 3, 3}; pj = '{0, 1, 2};
    end else begin
      d0 = 0; d1 = 1;
      pi = '{1, 2, 2}; pj = '{0, 0, 1};
    end
    op_a[0] = 18'(e[d0].re); op_b[0] = 18'(e[d0].re);
    op_a[1] = 18'(e[d0].im); op_b[1] = 18'(e[d0].im);
    op_a[2] = 18'(e[d1].re); op_b[2] = 18'(e[d1].re);
    op_a[3] = 18'(e[d1].im); op_b[3] = 18'(e[d1].im);
    for (int q = 0; q < 3; q++) begin
      op_a[4 + 3*q] = 18'(e[pj[q]].re); op_b[4 + 3*q] = 18'(e[pi[q]].sum);
      op_a[5 + 3*q] = 18'(e[pi[q]].re); op_b[5 + 3*q] = 18'(e[pj[q]].sum);
      op_a[6 + 3*q] = 18'(e[pi[q]].im); op_b[6 + 3*q] = 18'(e[pj[q]].dif);
    end
  end

  // PRODUCTS
  logic signed [35:0] product_q [SLOTS];
  control_t ctl1, ctl2, ctl3, ctl4, ctl5, ctl6;
  // The record travels whole, and the last stage needs only part of it.
  /* verilator lint_off UNUSEDSIGNAL */
  control_t ctl7;
  /* verilator lint_on UNUSEDSIGNAL */

  // Each multiplier has operand registers of its own for the placer to put beside it, because
  // the select from the shared operand hold to the spread multipliers limited the full device.
  // The products come a cycle later, and the update below takes the cycle back.
  logic signed [17:0] op_a_q [SLOTS];
  logic signed [17:0] op_b_q [SLOTS];

  always_ff @(posedge clk) begin
    op_a_q <= op_a;
    op_b_q <= op_b;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_mult
    factor_mult #(.CLIENTS(1)) mult (
      .clk, .sel (1'b1), .a (op_a_q[s]), .b (op_b_q[s]), .product (product_q[s])
    );
  end

  // Only the valid bits are reset. The pair, chunk and write flag that decide a store write
  // must never be partly cleared by a reset that reaches them with skew.
  logic [7:1] ctl_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ctl_valid <= '0;
    else     ctl_valid <= {ctl_valid[6:1], ctl0.valid};
  end

  always_ff @(posedge clk) begin
    ctl1 <= ctl0; ctl2 <= ctl1; ctl3 <= ctl2; ctl4 <= ctl3;
    ctl5 <= ctl4; ctl6 <= ctl5; ctl7 <= ctl6;
  end

  // OUTER PRODUCT TERMS
  logic signed [35:0] outer_term [VALUES];

  always_ff @(posedge clk) begin
    outer_term[0] <= product_q[0] + product_q[1];
    outer_term[1] <= product_q[2] + product_q[3];
    for (int q = 0; q < 3; q++) begin
      outer_term[2 + 2*q] <= product_q[4 + 3*q] - product_q[6 + 3*q];
      outer_term[3 + 2*q] <= product_q[4 + 3*q] - product_q[5 + 3*q];
    end
  end

  // COVARIANCE STORE
  // Word {pair, chunk} holds one bin-half, so the update runs one chunk per cycle on a single read
  // and a single write port. The contents power up to zero like the EBR, and survive every reset.
  logic [10:0]           read_addr;
  logic [CHUNK_BITS-1:0] read_q;
  logic [10:0]           write_addr;
  logic [CHUNK_BITS-1:0] write_data;
  logic                  write_en;

  // A read that meets a write on its address is skipped and keeps the
  // previous data. Reads and writes of one pass never meet on an address.
  // The compare is made a cycle early from the addresses about to be
  // registered, because the read enable reaches every block RAM of the store.
  logic read_skip;

  always_ff @(posedge clk) begin
    read_addr <= {ctl1.pair, ctl1.chunk};
    read_skip <= ctl_valid[7] && ctl7.write && {ctl7.pair, ctl7.chunk} == {ctl1.pair, ctl1.chunk};
  end

  // read_q is the EBR output register
  block_ram #(.WIDTH(CHUNK_BITS), .DEPTH(2048)) store (
    .clk, .write(write_en && !freeze), .write_addr(write_addr), .write_data(write_data),
    .read(!read_skip), .read_addr(read_addr), .read_data(read_q)
  );

  // UNPACK STORED CHUNK
  logic signed [25:0] stored [VALUES];

  always_comb begin
    stored[0] = 26'(read_q[23:0]);
    stored[1] = 26'(read_q[47:24]);
    for (int q = 0; q < 3; q++) begin
      stored[2 + 2*q] = 26'($signed(read_q[48 + 50*q + 25 +: 25]));
      stored[3 + 2*q] = 26'($signed(read_q[48 + 50*q +: 25]));
    end
  end

  // OUTPUT WORDS
  always_ff @(posedge clk) begin
    if (ctl_valid[4]) begin
      if (ctl4.chunk[0]) begin
        out_r[ctl4.chunk[1]].diag[3:2] <= read_q[47:0];
        out_r[ctl4.chunk[1]].off[5:3]  <= read_q[197:48];
      end else begin
        out_r[ctl4.chunk[1]].diag[1:0] <= read_q[47:0];
        out_r[ctl4.chunk[1]].off[2:0]  <= read_q[197:48];
      end
    end
    if (ctl_valid[4] && ctl4.chunk == 2'd3) out_info <= ctl4.info;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= ctl_valid[4] && ctl4.chunk == 2'd3;
  end

  // UPDATE
  // step = (e e^H - 64 R + 2^(mu+5)) >> (mu + 6), then R + step saturated. The rounding term
  // and -64 R are added while the products are still in the multipliers.
  logic signed [35:0] half_step;
  logic signed [35:0] offset [VALUES];
  logic signed [35:0] diff [VALUES];
  logic signed [29:0] step [VALUES];
  logic signed [25:0] stored_5 [VALUES];
  logic signed [25:0] stored_6 [VALUES];
  logic signed [25:0] stored_7 [VALUES];
  logic [VALUES-1:0][3:0] step_mu;

  // Each value has its own copy of the weight for its shifter.
  for (genvar v = 0; v < VALUES; v++) begin : g_step_mu
    (* keep *)
    always_ff @(posedge clk) step_mu[v] <= ctl5.mu;
  end

  always_ff @(posedge clk) begin
    half_step <= 36'sd1 <<< (5'(ctl3.mu) + 5'd5);
    for (int v = 0; v < VALUES; v++) begin
      offset[v]   <= half_step - (36'(stored[v]) <<< 6);
      stored_5[v] <= stored[v];
      diff[v]     <= outer_term[v] + offset[v];
      stored_6[v] <= stored_5[v];
      step[v]     <= 30'((diff[v] >>> 6) >>> step_mu[v]);
      stored_7[v] <= stored_6[v];
    end
  end

  // The sum and its limit flags are registered and the saturation is applied
  // between that register and the store, because limit compares behind the
  // adder missed 175 MHz and a bit test in the same stage was folded into
  // every output bit by synthesis.
  logic signed [30:0] sum [VALUES];
  logic [24:0]        sum_8 [VALUES];
  logic [VALUES-1:0]  above_8, below_8;

  always_comb begin
    for (int v = 0; v < VALUES; v++) sum[v] = 31'(stored_7[v]) + 31'(step[v]);
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VALUES; v++) begin
      sum_8[v]   <= sum[v][24:0];
      above_8[v] <= !sum[v][30] && |sum[v][29:24];
      below_8[v] <= (v < 2) ? sum[v][30] : sum[v][30] && !(&sum[v][29:24]);
    end
    write_addr <= {ctl7.pair, ctl7.chunk};
    write_en   <= ctl_valid[7] && ctl7.write;
  end

  // SATURATE
  logic [23:0] diag_new [2];
  logic [24:0] off_new [6];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      if (below_8[v])      diag_new[v] = '0;
      else if (above_8[v]) diag_new[v] = 24'hFF_FFFF;
      else                 diag_new[v] = sum_8[v][23:0];
    end
    for (int v = 0; v < 6; v++) begin
      if (below_8[2 + v])      off_new[v] = 25'h100_0000;
      else if (above_8[2 + v]) off_new[v] = 25'h0FF_FFFF;
      else                     off_new[v] = sum_8[2 + v];
    end
  end

  assign write_data = {off_new[4], off_new[5], off_new[2], off_new[3], off_new[0], off_new[1],
                       diag_new[1], diag_new[0]};

endmodule
