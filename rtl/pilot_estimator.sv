// Pilot channel estimator and the two-bank channel estimate store.
module pilot_estimator
  import cambric_pkg::*;
#(
  parameter int LAYERS = 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          freeze,               // sampled reset, blocks estimate-store writes
  input  logic          in_valid,             // pair strobe
  /* verilator lint_off UNUSEDSIGNAL */
  input  pass_info_t    in_info,              // only the grid pair, bank and pilot fields
  /* verilator lint_on UNUSEDSIGNAL */
  input  antvec_t [1:0] in_y,                 // 3 cycles after in_valid
  output antvec_t [1:0][LAYERS-1:0] rd_h      // bank in_info.est_bank, 3 cycles after in_valid
);

  // PASS PIPELINE
  // Cycle 1 reads the combining bank and cycle 2 reads y0 from the other bank through the
  // same RAM port, so each estimate RAM has one read and one write port.
  logic [6:1] valid_d;
  logic [6:1] pilot_d;
  logic [6:1] second_d;
  logic [9:0] combine_addr, pilot_addr, pilot_addr_d;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_d  <= '0;
      pilot_d  <= '0;
      second_d <= '0;
    end else begin
      valid_d  <= {valid_d[5:1], in_valid};
      pilot_d  <= {pilot_d[5:1], in_valid && in_info.pilot};
      second_d <= {second_d[5:1], in_valid && in_info.pilot && in_info.pilot_index};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      combine_addr <= {in_info.est_bank, in_info.grid_pair};
      pilot_addr   <= {!in_info.est_bank, in_info.grid_pair};
    end
    if (valid_d[5]) pilot_addr_d <= pilot_addr;
  end

  // PILOT SEQUENCE
  // Bits b[i] = b[i-14] ^ b[i-15] from fifteen ones; the window holds b[4p] to b[4p+14]
  // for pair p, and bins 2p and 2p+1 take c = 2 b[4p] + b[4p+1] and 2 b[4p+2] + b[4p+3].
  logic [14:0] window, window_used;
  logic [1:0][1:0] seq_d1, seq_d2, seq_d3, seq_d4, seq_d5;

  function automatic logic [14:0] advance(input logic [14:0] w);
    logic [14:0] next;
    next[10:0] = w[14:4];
    for (int j = 0; j < 4; j++) next[11 + j] = w[j + 1] ^ w[j];
    return next;
  endfunction

  assign window_used = in_info.first ? 15'h7FFF : window;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      window    <= advance(window_used);
      seq_d1[0] <= {window_used[0], window_used[1]};
      seq_d1[1] <= {window_used[2], window_used[3]};
    end
    seq_d2 <= seq_d1;
    seq_d3 <= seq_d2;
    seq_d4 <= seq_d3;
    seq_d5 <= seq_d4;
  end

  // ESTIMATE ARITHMETIC
  // h = sat16((r + 1) >> 1) for r = s * j^-c. With t = r's source term, inverted when the
  // rotation negates it, this is (t >>> 1) plus a carry of s[0] or 1, and the one value
  // that overflows, 32768, becomes 32767 by dropping the carry.
  typedef struct packed {
    logic signed [16:0] re;
    logic signed [16:0] im;
  } cplx17_sum_t;

  typedef struct packed {
    logic [15:0] upper;
    logic        carry;
  } half_t;

  function automatic half_t half_of(input logic signed [16:0] s, input logic negate);
    half_t h;
    h.upper = negate ? ~s[16:1] : s[16:1];
    h.carry = (negate || s[0]) && h.upper != 16'h7FFF;
    return h;
  endfunction

  function automatic logic [1:0][16:0] rotate(input cplx17_sum_t s, input logic [1:0] c);
    half_t re, im;
    case (c)
      2'd0:    begin re = half_of(s.re, 1'b0); im = half_of(s.im, 1'b0); end
      2'd1:    begin re = half_of(s.im, 1'b0); im = half_of(s.re, 1'b1); end
      2'd2:    begin re = half_of(s.re, 1'b1); im = half_of(s.im, 1'b1); end
      default: begin re = half_of(s.im, 1'b1); im = half_of(s.re, 1'b0); end
    endcase
    return {re, im};
  endfunction

  antvec_t [1:0] y0, y1_q, y_hold, y_hold2;
  cplx17_sum_t [1:0][3:0][LAYERS-1:0] sum_q;          // [bin][antenna][layer]
  logic [1:0][3:0][LAYERS-1:0][1:0][16:0] half_q;     // [bin][antenna][layer][re, im]
  antvec_t [1:0][LAYERS-1:0] write_data;             // estimate-store word, not reset

  always_ff @(posedge clk) begin
    if (valid_d[3]) y1_q <= in_y;
    y_hold  <= y1_q;
    y_hold2 <= y_hold;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bin
    for (genvar a = 0; a < 4; a++) begin : g_antenna
      always_ff @(posedge clk) begin
        sum_q[b][a][0].re <= 17'(y0[b][a].re) + 17'(y1_q[b][a].re);
        sum_q[b][a][0].im <= 17'(y0[b][a].im) + 17'(y1_q[b][a].im);
        if (LAYERS > 1) begin
          sum_q[b][a][LAYERS-1].re <= 17'(y0[b][a].re) - 17'(y1_q[b][a].re);
          sum_q[b][a][LAYERS-1].im <= 17'(y0[b][a].im) - 17'(y1_q[b][a].im);
        end
      end

      for (genvar l = 0; l < LAYERS; l++) begin : g_layer
        always_ff @(posedge clk) begin
          half_q[b][a][l] <= rotate(sum_q[b][a][l], seq_d5[b]);
          if (second_d[6]) begin
            write_data[b][l][a].re <= half_q[b][a][l][1][16:1] + 16'(half_q[b][a][l][1][0]);
            write_data[b][l][a].im <= half_q[b][a][l][0][16:1] + 16'(half_q[b][a][l][0][0]);
          end else begin
            write_data[b][l][a] <= (l == 0) ? y_hold2[b][a] : '0;
          end
        end
      end
    end
  end

  // ESTIMATE STORE
  // Layer 1 holds y0 between the two pilot passes, then h1; both go to the bank that the
  // pass is not combining with. The write registers are not reset.
  localparam int WORD_BITS = $bits(antvec_t) * 2;

  logic                      write_en;
  logic [9:0]                write_addr;
  logic [9:0]                read_addr;

  assign read_addr = valid_d[2] ? pilot_addr : combine_addr;

  always_ff @(posedge clk) begin
    write_en   <= valid_d[6] && pilot_d[6];
    write_addr <= pilot_addr_d;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic [WORD_BITS-1:0] ram_qq;
    logic [WORD_BITS-1:0] word_in;

    for (genvar b = 0; b < 2; b++) begin : g_bin
      assign word_in[b*$bits(antvec_t) +: $bits(antvec_t)] = write_data[b][l];
    end

    // The EBR output register is shared by both reads: it holds h in the third cycle after the
    // strobe and y0 in the fourth. The pass never reads the address it writes, and the contents
    // power up to zero like the model's.
    block_ram #(.WIDTH(WORD_BITS), .DEPTH(1024)) ram (
      .clk, .write(write_en && !freeze), .write_addr(write_addr), .write_data(word_in),
      .read(1'b1), .read_addr(read_addr), .read_data(ram_qq)
    );

    for (genvar b = 0; b < 2; b++) begin : g_read
      assign rd_h[b][l] = ram_qq[b*$bits(antvec_t) +: $bits(antvec_t)];
      if (l == 0) begin : g_first
        assign y0[b] = ram_qq[b*$bits(antvec_t) +: $bits(antvec_t)];
      end
    end
  end

endmodule
