// Forward substitution of y and every h in lockstep, one element per row and part.
module combiner_whiten
  import cambric_pkg::*, combiner_pkg::*;
#(
  parameter int VECTORS = 2
) (
  input  logic                             clk,
  input  logic                             token_valid,     // stage 0
  input  logic                             token_phase,
  input  logic [5:0]                       token_addr,
  input  logic                             write,
  input  logic [3:0]                       write_pair,
  input  operands_t [1:0]                  write_operands,  // bin 1 in the top half
  input  antvec_t [1:0][VECTORS-1:0]       write_x,         // vector 0 is y, 1 + l is h of layer l
  output logic [VECTORS-1:0][3:0][17:0]    v                // element streams at row_out(i)
);

  localparam int LAST = row_out(3);

  logic [LAST:1]      valid_chain, phase_chain;
  logic [LAST:1][5:0] addr_chain;
  logic [LAST:0]      valid, phase;
  logic [LAST:0][5:0] addr;

  always_ff @(posedge clk) begin
    valid_chain <= {valid_chain[LAST-1:1], token_valid};
    phase_chain <= {phase_chain[LAST-1:1], token_phase};
    addr_chain  <= {addr_chain[LAST-1:1], token_addr};
  end

  assign valid = {valid_chain, token_valid};
  assign phase = {phase_chain, token_phase};
  assign addr  = {addr_chain, token_addr};

  // PER-BIN FIELDS
  logic [1:0][5:0]       scale_in;
  logic [1:0][3:0][2:0]  expo_in;
  logic [1:0][3:0][17:0] pivot_in;
  logic [1:0][5:0][17:0] re_in, dif_in, sum_in;

  for (genvar b = 0; b < 2; b++) begin : g_fields
    assign {scale_in[b], expo_in[b], pivot_in[b], re_in[b], dif_in[b], sum_in[b]} = write_operands[b];
  end

  // BLOCK RAM WRITES
  // Every memory but row head 0 is a block RAM with one write port, so bin 0 is written in the
  // cycle after the banks and bin 1 in the next, at {pair, bin}, from a register. Each memory
  // takes its own copy of the bin select, because one copy would drive every data bit.
  logic       write_1, block_write;
  logic [3:0] pair_1;
  logic [4:0] block_addr;

  always_ff @(posedge clk) begin
    write_1     <= write;
    pair_1      <= write_pair;
    block_write <= write | write_1;
    block_addr  <= {write ? write_pair : pair_1, write_1};
  end

  // INPUT SCALING
  // X = sat38(x << u) with u held as scale - 6, and the rounding half of the row added.
  localparam int HEAD_WIDTH = 9 + 32 * VECTORS;

  logic [3:0][2:0]             expo_early;  // e_i - 10 one stage ahead of round_stage(i)
  logic [3:0][VECTORS-1:0][38:0] head;      // X + half at head_stage(i) + 4

  for (genvar i = 0; i < 4; i++) begin : g_head
    localparam int H = head_stage(i);
    logic [HEAD_WIDTH-1:0]      head_word;
    logic [1:0][HEAD_WIDTH-1:0] head_write;
    logic [5:0]                 scale_1, excess_2;
    logic [2:0]                 coarse_2;
    logic                       large_2;
    logic [2:0]                 expo_1, expo_2, expo_3;

    for (genvar b = 0; b < 2; b++) begin : g_write
      assign head_write[b][HEAD_WIDTH-1 -: 9] = {expo_in[b][i], scale_in[b]};
      for (genvar vec = 0; vec < VECTORS; vec++) begin : g_vec
        assign head_write[b][32*vec +: 32] = write_x[b][vec][i];
      end
    end

    // Row head 0 is read in the cycle after its write, too early for a block RAM.
    if (H == 0) begin : g_first
      combiner_bank_ram #(.WIDTH(HEAD_WIDTH), .PAIRS(16)) ram (
        .clk, .write, .write_pair, .write_data(head_write),
        .read_addr(addr[H][4:0]), .read_data(head_word));
    end else begin : g_later
      logic                  bin;
      logic [HEAD_WIDTH-1:0] block_data;

      (* keep *) always_ff @(posedge clk) bin <= write;
      always_ff @(posedge clk) block_data <= head_write[bin];

      block_ram #(.WIDTH(HEAD_WIDTH), .DEPTH(32)) ram (
        .clk, .write(block_write), .write_addr(block_addr), .write_data(block_data),
        .read(valid[H-2]), .read_addr(addr[H-2][4:0]), .read_data(head_word));
    end

    always_ff @(posedge clk) begin
      {expo_1, scale_1} <= head_word[HEAD_WIDTH-1 -: 9];
      coarse_2 <= scale_1[5:3];
      // the shift beyond 28 that the sign run of x must cover
      excess_2 <= scale_1 - 6'd28;
      large_2  <= scale_1 > 6'd28;
      expo_2  <= expo_1;
      expo_3  <= expo_2;
    end

    if (i == 0) begin : g_expo_now
      assign expo_early[i] = expo_3;
    end else begin : g_expo_late
      logic [2:0] expo_4, expo_late;
      always_ff @(posedge clk) expo_4 <= expo_3;
      combiner_delay #(.WIDTH(3), .STAGES(round_stage(i) - H - 5)) expo_delay (
        .clk, .d(expo_4), .q(expo_late));
      assign expo_early[i] = expo_late;
    end

    for (genvar vec = 0; vec < VECTORS; vec++) begin : g_vec
      logic signed [15:0] part_1;
      logic signed [22:0] fine_2;
      logic [3:0]         run_2;
      logic signed [37:0] shifted_3;
      logic               over_3, sign_3;
      logic signed [43:0] wide;
      logic signed [38:0] sum_4;
      logic signed [15:0] x_re, x_im;

      assign {x_re, x_im} = head_word[32*vec +: 32];
      assign wide = 44'(fine_2) <<< (8 * coarse_2);

      always_ff @(posedge clk) begin
        part_1    <= phase[H] ? x_im : x_re;
        fine_2    <= 23'(part_1) <<< scale_1[2:0];
        run_2     <= sign_run(part_1);
        shifted_3 <= 38'(wide >>> 6);
        over_3    <= large_2 && excess_2 > 6'(run_2);
        sign_3    <= fine_2[22];
        sum_4     <= (over_3 ? (sign_3 ? -39'sd137438953472 : 39'sd137438953471) : 39'(shifted_3))
                     + (39'sd256 <<< ~expo_3);
      end

      assign head[i][vec] = sum_4;
    end
  end

  // FACTOR TERMS AND PIVOTS
  // Products after rows 0, 1 and 2 take the terms (1,0) (2,0), (2,1) (3,1) and (3,0) (3,2).
  function automatic int term_p(input int j);
    return (j == 0) ? 0 : (j == 1) ? 2 : 3;
  endfunction

  function automatic int term_q(input int j);
    return (j == 0) ? 1 : (j == 1) ? 4 : 5;
  endfunction

  logic [2:0][1:0][17:0] term_re, term_dif, term_sum;   // [product][P or Q]
  logic [3:0][17:0]      pivot;

  for (genvar j = 0; j < 3; j++) begin : g_terms
    localparam int S = product_stage(j) - 1;
    logic [1:0][107:0] term_write;
    logic [107:0]      block_data, term_word;
    logic              bin;

    for (genvar b = 0; b < 2; b++) begin : g_write
      assign term_write[b] = {sum_in[b][term_q(j)], sum_in[b][term_p(j)], dif_in[b][term_q(j)],
                              dif_in[b][term_p(j)], re_in[b][term_q(j)], re_in[b][term_p(j)]};
    end

    (* keep *) always_ff @(posedge clk) bin <= write;
    always_ff @(posedge clk) block_data <= term_write[bin];

    block_ram #(.WIDTH(108), .DEPTH(32)) ram (
      .clk, .write(block_write), .write_addr(block_addr), .write_data(block_data),
      .read(valid[S-2]), .read_addr(addr[S-2][4:0]), .read_data(term_word));

    always_ff @(posedge clk) {term_sum[j], term_dif[j], term_re[j]} <= term_word;
  end

  for (genvar i = 0; i < 4; i++) begin : g_pivot
    localparam int S = round_stage(i) + 1;
    logic [1:0][17:0] pivot_write;
    logic [17:0]      block_data, pivot_word;
    logic             bin;

    assign pivot_write = {pivot_in[1][i], pivot_in[0][i]};

    (* keep *) always_ff @(posedge clk) bin <= write;
    always_ff @(posedge clk) block_data <= pivot_write[bin];

    block_ram #(.WIDTH(18), .DEPTH(32)) ram (
      .clk, .write(block_write), .write_addr(block_addr), .write_data(block_data),
      .read(valid[S-2]), .read_addr(addr[S-2][4:0]), .read_data(pivot_word));

    always_ff @(posedge clk) pivot[i] <= pivot_word;
  end

  // PIPELINES
  // An element is kept as re, im, (re + im) >> 1 and the parity of re + im.
  function automatic logic [54:0] pack_element(input logic signed [17:0] re, input logic signed [17:0] im);
    logic signed [18:0] total;
    total = 19'(re) + 19'(im);
    return {re, im, total[18:1], total[0]};
  endfunction

  // v_0 of every pipeline waits in one block RAM for the last product stage
  logic [VECTORS-1:0][17:0] v0, v0_late;

  for (genvar vec = 0; vec < VECTORS; vec++) begin : g_v0
    assign v0[vec] = v[vec][0];
  end

  combiner_delay #(.WIDTH(18 * VECTORS), .STAGES(product_stage(2) - 2 - row_out(0)), .BLOCK(1'b1)) v0_delay (
    .clk, .d(v0), .q(v0_late));

  for (genvar vec = 0; vec < VECTORS; vec++) begin : g_vector
    logic [3:0][38:0]   row_in;             // D_i at round_stage(i)
    logic [2:0][37:0]   first, second;
    logic [2:0][54:0]   element;            // v_0, v_1, v_2 at product_stage(j)
    logic [54:0]        late_v0;            // v_0 again at product_stage(2)

    // ROW VALUE AND SCALING
    for (genvar i = 0; i < 4; i++) begin : g_row
      logic signed [38:0] row;
      logic signed [17:0] shifted_1, value_2;
      logic               fits_1, sign_1;
      logic signed [35:0] product;
      logic signed [19:0] rounded_5;
      logic signed [17:0] white_6;
      logic [11:0]        same;
      logic [2:0]         drop;

      // a = sat18(D >> k) with k = 9 + drop and drop = 7 - (e - 10), which fits exactly when
      // D[38:26+drop] repeat the sign. Every pipeline takes its own copy of drop.
      (* keep *) always_ff @(posedge clk) drop <= ~expo_early[i];

      assign row  = row_in[i];
      assign same = ~(row[37:26] ^ {12{row[38]}});

      always_ff @(posedge clk) begin
        shifted_1 <= 18'((row >>> 9) >>> drop);
        fits_1    <= &(same | ~(12'hfff << drop));
        sign_1    <= row[38];
        value_2   <= fits_1 ? shifted_1 : (sign_1 ? -18'sd131072 : 18'sd131071);
      end

      combiner_mult #(.SIGNED_B(1'b0)) scale (.clk, .a(value_2), .b(pivot[i]), .p(product));

      // v = round(a p' / 2^17), symmetric saturation
      always_ff @(posedge clk) begin
        rounded_5 <= 20'(product >>> 17) + 20'(product[16]);
        if (rounded_5 > 20'sd131071) white_6 <= 18'sd131071;
        else if (rounded_5 < -20'sd131071) white_6 <= -18'sd131071;
        else white_6 <= 18'(rounded_5);
      end

      assign v[vec][i] = white_6;
    end

    // ELEMENTS FOR THE PRODUCTS
    // Real part in the first cycle, imaginary in the second: both are at hand in the second.
    logic [17:0]      v_late, v_late_d;
    logic [2:0][17:0] v_d;

    assign v_late = v0_late[vec];

    always_ff @(posedge clk) begin
      for (int j = 0; j < 3; j++) begin
        v_d[j] <= v[vec][j];
        if (!phase[product_stage(j)-1]) element[j] <= pack_element(v_d[j], v[vec][j]);
      end
      v_late_d <= v_late;
      if (!phase[product_stage(2)-1]) late_v0 <= pack_element(v_late_d, v_late);
    end

    // PRODUCTS
    // k1 = c (a + b) is taken as 2 c ((a + b) >> 1) plus c when a + b is odd.
    for (genvar j = 0; j < 3; j++) begin : g_product
      logic [54:0]        p_el, q_el;
      logic signed [17:0] p_re, p_im, p_half, q_re, q_im, q_half;
      logic               p_low, q_low;
      logic [5:0][17:0]   a_in, b_in;
      logic [5:0][18:0]   corr;

      assign p_el = (j == 2) ? late_v0 : element[j];
      assign q_el = element[j];
      assign {p_re, p_im, p_half, p_low} = p_el;
      assign {q_re, q_im, q_half, q_low} = q_el;

      always_comb begin
        a_in = {q_re, q_im, term_re[j][1], p_im, p_re, term_re[j][0]};
        b_in = {term_dif[j][1], term_sum[j][1], q_half, term_sum[j][0], term_dif[j][0], p_half};
        corr = '0;
        if (p_low) corr[0] = 19'($signed(term_re[j][0]));
        if (q_low) corr[3] = 19'($signed(term_re[j][1]));
      end

      logic signed [37:0] first_j, second_j;
      combiner_kara #(.DOUBLE(6'b001001)) kara (
        .clk, .phase_early(phase[product_stage(j)-1]), .a(a_in), .b(b_in), .corr,
        .first(first_j), .second(second_j));
      assign first[j]  = first_j;
      assign second[j] = second_j;
    end

    // ROW SUMS
    logic signed [38:0] row_1, row_2, row_3, sum_2, sum_2_late, sum_3, sum_3_late, sum_3b;

    combiner_delay #(.WIDTH(39), .STAGES(product_stage(1) + KARA_FIRST - head_stage(2) - 5)) sum_2_delay (
      .clk, .d(sum_2), .q(sum_2_late));
    combiner_delay #(.WIDTH(39), .STAGES(product_stage(2) + KARA_FIRST - head_stage(3) - 5)) sum_3_delay (
      .clk, .d(sum_3), .q(sum_3_late));

    always_ff @(posedge clk) begin
      row_1  <= $signed(head[1][vec]) - 39'($signed(first[0]));
      sum_2  <= $signed(head[2][vec]) - 39'($signed(second[0]));
      row_2  <= sum_2_late - 39'($signed(first[1]));
      sum_3  <= $signed(head[3][vec]) - 39'($signed(second[1]));
      sum_3b <= sum_3_late - 39'($signed(first[2]));
      row_3  <= sum_3b - 39'($signed(second[2]));
    end

    assign row_in[0] = head[0][vec];
    assign row_in[1] = row_1;
    assign row_in[2] = row_2;
    assign row_in[3] = row_3;
  end

endmodule
