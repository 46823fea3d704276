// Internal types, stage plan and functions of the combiner.
package combiner_pkg;

  import cambric_pkg::*;

  // STAGE TOKEN
  // Every bin takes two consecutive cycles at each stage, real part first.
  typedef struct packed {
    logic       valid;
    logic       phase;
    logic [5:0] addr;                   // pair count and bin
  } token_t;

  // FACTOR OPERANDS
  // One bin's factor in the form the multipliers take.
  typedef struct packed {
    logic [5:0]       scale;            // input shift 25 - t limited to [-6, 37], plus 6
    logic [3:0][2:0]  expo;             // e_i - 10
    logic [3:0][17:0] pivot;            // p_i * 2^(17 - e_i), unsigned
    logic [5:0][17:0] re;               // c of each off-diagonal term
    logic [5:0][17:0] dif;              // d - c
    logic [5:0][17:0] sum;              // c + d
  } operands_t;

  // STAGES
  // Stage 0 is the first read of the operand memories, four cycles after in_valid for bin 0.
  localparam int WRITE_DELAY = 4;

  // three-product unit: first sum after the operands, second one cycle later
  localparam int KARA_FIRST = 5;

  // whitening: operands of the products after row j, eight stages after D_j
  function automatic int product_stage(input int j);
    return 12 + j * (KARA_FIRST + 9);
  endfunction

  // whitening: input read of row i, X + half four stages later, in time for the products
  function automatic int head_stage(input int i);
    return (i == 0) ? 0 : (i == 1) ? product_stage(0) + KARA_FIRST - 4 :
           (i == 2) ? product_stage(0) + KARA_FIRST - 3 : product_stage(1) + KARA_FIRST - 3;
  endfunction

  // whitening: D_i of row i, a_i two stages later, v_i six stages later
  function automatic int round_stage(input int i);
    return (i == 0) ? 4 : (i == 3) ? product_stage(2) + KARA_FIRST + 2 : product_stage(i - 1) + KARA_FIRST + 1;
  endfunction

  // element streams of row i
  function automatic int row_out(input int i);
    return round_stage(i) + 6;
  endfunction

  // beta, both cycles, and the inner-product streams one stage earlier
  function automatic int inner_out(input int layers);
    return (layers == 1) ? 59 : 63;
  endfunction

  // combined symbols and SINR codes, as streams
  function automatic int slice_stage(input int layers);
    return (layers == 1) ? 77 : 109;
  endfunction

  // residual streams
  function automatic int residual_stage(input int layers);
    return slice_stage(layers) + ((layers == 1) ? 10 : 11);
  endfunction

  // in_valid to out_valid: the residual of bin 1 in its second cycle, then the output register
  function automatic int latency(input int layers);
    return residual_stage(layers) + WRITE_DELAY + 4;
  endfunction

  // FUNCTIONS
  // leading sign bits below the sign bit of a 16-bit value
  function automatic logic [3:0] sign_run(input logic signed [15:0] x);
    for (int bit_index = 14; bit_index >= 0; bit_index--)
      if (x[bit_index] != x[15]) return 4'(14 - bit_index);
    return 4'd15;
  endfunction

  // leading one of a byte, 0 for 0
  function automatic logic [2:0] msb8(input logic [7:0] x);
    for (int bit_index = 7; bit_index >= 1; bit_index--)
      if (x[bit_index]) return 3'(bit_index);
    return 3'd0;
  endfunction

endpackage
