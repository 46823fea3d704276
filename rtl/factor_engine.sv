// Loads, normalizes and factors the covariance of a bin pair every five cycles.
module factor_engine
  import cambric_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [23:0]        loading,
  input  logic [17:0]        pivot_floor,       // u0.18 of the normalized scale
  input  logic               in_valid,
  input  pass_info_t         in_info,
  input  cov_word_t [1:0]    in_r,
  output logic               out_valid,
  output pass_info_t         out_info,
  output factor_word_t [1:0] out_f,
  output logic [1:0]         out_below_floor
);

  // Exported for the pass chain: input strobe to output strobe.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 151;
  /* verilator lint_on UNUSEDPARAM */

  localparam int LANE_START = 11;

  // STROBES
  logic [LANE_START:1] at;
  logic [LANE_START:0] cyc;              // cyc[n] is high in cycle in_valid + n

  always_ff @(posedge clk or posedge rst) begin
    if (rst) at <= '0;
    else     at <= cyc[LANE_START-1:0];
  end

  assign cyc = {at, in_valid};

  // FLOOR
  logic [31:0] floor_grid;

  always_ff @(posedge clk) begin
    floor_grid <= (pivot_floor < 18'd4) ? 32'h0001_0000 : {pivot_floor, 14'b0};
  end

  // LOAD
  logic signed [1:0][15:0][25:0] raw;  // per bin: diagonal 0-3, then (re, im) of each pair

  for (genvar b = 0; b < 2; b++) begin : g_load
    for (genvar i = 0; i < 4; i++) begin : g_diag
      always_ff @(posedge clk) if (in_valid) raw[b][i] <= 26'(in_r[b].diag[i]) + 26'(loading);
    end
    for (genvar k = 0; k < 6; k++) begin : g_off
      always_ff @(posedge clk) if (in_valid) raw[b][4 + 2*k] <= 26'($signed(in_r[b].off[k].re));
      always_ff @(posedge clk) if (in_valid) raw[b][5 + 2*k] <= 26'($signed(in_r[b].off[k].im));
    end
  end

  // NORMALIZATION SHIFT
  // The largest loaded diagonal term of width w moves to [1/4, 1) by 2^-s,
  // s = w rounded up to even, so the shift field is t = 3 + s/2.
  logic [1:0][1:0][24:0] top_2;
  logic [1:0][24:0]      top_3;
  logic [1:0][4:0]       width_4;
  logic [1:0][3:0]       up_5;                // left shift is 6 + 2 up_5
  logic [1:0][25:0]      over_mask_5;
  logic [1:0][5:0]       shift_5;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      top_2[b][0] <= (raw[b][0] > raw[b][1]) ? raw[b][0][24:0] : raw[b][1][24:0];
      top_2[b][1] <= (raw[b][2] > raw[b][3]) ? raw[b][2][24:0] : raw[b][3][24:0];
      top_3[b]    <= (top_2[b][0] > top_2[b][1]) ? top_2[b][0] : top_2[b][1];
    end
  end

  // Bit n of the overflow mask is set when s <= n, so a term that reaches
  // bit n overflows. It comes straight from the largest term to keep the
  // width and its rounding off this path.
  logic [1:0][25:0] over_mask_4;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      width_4[b] <= '0;
      for (int n = 0; n < 25; n++) if (top_3[b][n]) width_4[b] <= 5'(n + 1);
      for (int n = 0; n < 26; n++) over_mask_4[b][n] <= (top_3[b] >> (n - n % 2)) == '0;
      up_5[b]        <= 4'((5'd26 - width_4[b] - 5'(width_4[b][0])) >> 1);
      over_mask_5[b] <= over_mask_4[b];
      shift_5[b]     <= 6'd3 + 6'((width_4[b] + 5'(width_4[b][0])) >> 1);
    end
  end

  // NORMALIZE
  // Eight shifters take the 32 terms of a pair in four phases, bin 0 first.
  // The terms wait four cycles for their shift in a LUT-RAM queue, read into
  // a register to keep the RAM off the saturation test. They move to the
  // 2^-32 grid, and off-diagonal terms outside [-1, 1) saturate. Diagonal
  // terms never saturate.
  logic [7:0][1:0]  load_phase;
  logic [7:0][25:0] load_terms, queue_out, wait_terms;

  for (genvar s = 0; s < 8; s++) begin : g_load_phase
    (* keep *) always_ff @(posedge clk) load_phase[s] <= in_valid ? 2'd0 : load_phase[s] + 2'd1;
    assign load_terms[s] = raw[load_phase[s][1]][8 * int'(load_phase[s][0]) + s];
  end

  factor_delay #(.WIDTH(208), .DEPTH(16)) queue_terms (
    .clk, .rst,
    .push (|cyc[4:1]), .push_data (load_terms),
    .pop  (|cyc[7:4]), .pop_data (queue_out)
  );

  always_ff @(posedge clk) wait_terms <= queue_out;

  logic [7:0][3:0] pick_up;
  logic [25:0]     pick_mask;

  for (genvar s = 0; s < 8; s++) begin : g_pick_up
    (* keep *) always_ff @(posedge clk) pick_up[s] <= up_5[cyc[7] || cyc[8]];
  end

  always_ff @(posedge clk) pick_mask <= over_mask_5[cyc[7] || cyc[8]];

  logic [7:0][32:0] shifted;
  logic [7:0]       over_high, over_low;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      logic signed [25:0] v;
      v = wait_terms[s];
      shifted[s]   <= (33'(v) << 6) << (2 * pick_up[s]);
      over_high[s] <= !v[25] && |(v & pick_mask);
      over_low[s]  <= v[25] && |(~v & pick_mask);
    end
  end

  logic [1:0][15:0][35:0] normal;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (cyc[7 + p]) begin
        for (int s = 0; s < 8; s++) begin
          normal[p / 2][8 * (p % 2) + s] <=
            over_high[s] ? 36'h0_FFFF_FFFF :
            over_low[s]  ? 36'hF_0000_0000 : 36'($signed(shifted[s]));
        end
      end
    end
  end

  // FACTOR LANES
  // The lanes run in lockstep, so only lane 0's strobe is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]            lane_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][3:0][17:0] lane_inv;
  logic [1:0][5:0][16:0] lane_re, lane_im;
  logic [1:0]            lane_below;

  for (genvar b = 0; b < 2; b++) begin : g_lane
    logic [5:0][35:0] off_re, off_im;

    for (genvar k = 0; k < 6; k++) begin : g_off
      assign off_re[k] = normal[b][4 + 2*k];
      assign off_im[k] = normal[b][5 + 2*k];
    end

    factor_lane lane (
      .clk, .rst,
      .start       (cyc[LANE_START]),
      .diag        (normal[b][3:0]),
      .off_re, .off_im,
      .floor_grid,
      .done        (lane_done[b]),
      .inv_pivot   (lane_inv[b]),
      .l_re        (lane_re[b]),
      .l_im        (lane_im[b]),
      .below_floor (lane_below[b])
    );
  end

  // PASS RECORD AND SHIFT
  pass_info_t      info_out;
  logic [1:0][5:0] shift_out;

  factor_delay #(.WIDTH($bits(pass_info_t)), .DEPTH(32)) queue_info (
    .clk, .rst,
    .push (in_valid), .push_data (in_info),
    .pop  (lane_done[0]), .pop_data (info_out)
  );

  factor_delay #(.WIDTH(12), .DEPTH(32)) queue_shift (
    .clk, .rst,
    .push (cyc[5]), .push_data (shift_5),
    .pop  (lane_done[0]), .pop_data (shift_out)
  );

  // OUTPUT
  // Lane results hold for four cycles from their done strobe, and the pass
  // record and shift queues deliver one cycle after the pop, so the output
  // register loads one cycle after the lanes finish.
  logic lane_done_1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) lane_done_1 <= 1'b0;
    else     lane_done_1 <= lane_done[0];
  end

  // No reset on the factor store's write enable: a reset asserting near an edge must not reach
  // some of the store's EBR before it and others after it.
  /* verilator lint_off PROCASSINIT */
  logic out_valid_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) out_valid_q <= lane_done_1;

  assign out_valid = out_valid_q;

  always_ff @(posedge clk) begin
    if (lane_done_1) begin
      for (int b = 0; b < 2; b++) begin
        out_f[b].inv_pivot <= lane_inv[b];
        out_f[b].shift     <= shift_out[b];
        for (int k = 0; k < 6; k++) begin
          out_f[b].off[k].re <= lane_re[b][k];
          out_f[b].off[k].im <= lane_im[b][k];
        end
      end
      out_below_floor <= lane_below;
      out_info        <= info_out;
    end
  end

endmodule
