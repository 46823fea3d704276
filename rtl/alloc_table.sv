// Allocation table: bin map and terminal table, two banks each, with host access.
module alloc_table
  import cambric_pkg::*;
#(
  parameter int LAYERS = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        freeze,                     // sampled reset, blocks host writes at the RAM

  // PASS READ PORT, strobed 5 cycles ahead of the pair strobe
  input  logic        lead_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pass_info_t  lead_info,                  // only the pair, band and table bank
  input  logic [31:0] host_wdata,                 // bin map [15:0], terminal [1:0]
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0][LAYERS-1:0][2:0] rd_mod,     // 8 cycles after lead_valid

  // HOST PORT, to the bank not in use
  input  logic        host_bank,
  input  logic        host_valid,
  input  logic        host_write,
  input  logic [11:0] host_addr,
  output logic [31:0] host_rdata                  // 2 cycles after host_valid
);

  localparam int MAP_BITS = 8 * LAYERS;

  // SCHEDULE
  // Cycle 0 and 1 read the bin map for bins 2p and 2p+1; cycles 2 to 5 read the terminal
  // table for each bin and layer. The next pair starts at cycle 5, so no port is used twice.
  logic [7:1] step;
  logic [8:0] pair_q;
  logic [8:0] pair_next;                          // p of the next lead strobe within the pass
  logic [8:0] pair_now;
  logic       bank_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) step <= '0;
    else     step <= {step[6:1], lead_valid};
  end

  // The read of bin 2p takes p from registers, 0 on the first pair and the previous p plus one
  // after it, so the subtraction of pass_pair is not in front of the RAM address.
  assign pair_now = lead_info.first ? 9'd0 : pair_next;

  always_ff @(posedge clk) begin
    if (lead_valid) begin
      pair_q    <= pass_pair(lead_info.grid_pair, lead_info.band);
      pair_next <= pass_pair(lead_info.grid_pair, lead_info.band) + 9'd1;
      bank_q    <= lead_info.table_bank;
    end
  end

  // HOST WRITE REGISTERS
  logic                map_host, term_host;
  logic                map_we, term_we;
  logic [10:0]         map_waddr;
  logic [8:0]          term_waddr;
  logic [MAP_BITS-1:0] map_wdata;
  logic [2:0]          term_wdata;
  logic                term_read_q;

  assign map_host  = host_addr[11:10] == 2'b01;
  assign term_host = host_addr[11:8] == 4'h8;

  always_ff @(posedge clk) begin
    map_we     <= host_valid && host_write && map_host;
    term_we    <= host_valid && host_write && term_host;
    map_waddr  <= {host_bank, host_addr[9:0]};
    term_waddr <= {host_bank, host_addr[7:0]};
    map_wdata  <= host_wdata[MAP_BITS-1:0];
    term_wdata <= 3'(host_wdata[1:0]) + 3'd1;     // stored as its code, modulation + 1
    term_read_q <= term_host;
  end

  // BIN MAP
  // Retained RAM: power-up contents are zero, every bin unallocated. Both ports read through the
  // EBR output register, which takes the place of the second read register of each port. The
  // pass port reads only for a pair's two bins.
  logic [MAP_BITS-1:0] map_host_qq, map_q;
  logic [10:0]         map_host_addr, map_pass_addr;

  assign map_host_addr = map_we ? map_waddr : {host_bank, host_addr[9:0]};
  assign map_pass_addr = step[1] ? {bank_q, pair_q, 1'b1} : {lead_info.table_bank, pair_now, 1'b0};

  block_ram_dual #(.WIDTH(MAP_BITS), .DEPTH(2048)) map_ram (
    .clk,
    .a_write      (map_we && !freeze),
    .a_addr       (map_host_addr),
    .a_write_data (map_wdata),
    .a_read_data  (map_host_qq),
    .b_read       (lead_valid || step[1]),
    .b_addr       (map_pass_addr),
    .b_read_data  (map_q)
  );

  // TERMINAL TABLE
  // The terminal table holds each terminal's code for an allocated bin, the modulation plus 1,
  // so that a code is one LUT level behind the table's read register.
  logic [2:0] term_ram [512];
  logic [2:0] term_host_q, term_q;
  logic [8:0] term_host_addr, term_pass_addr;
  logic [7:0]          map_first;               // layer 2 terminal of bin 2p, unused with one layer
  logic [MAP_BITS-1:0] map_second;
  logic [7:0] terminal;

  initial for (int i = 0; i < 512; i++) term_ram[i] = 3'd1;   // modulation 0

  // Terminal 0 flags of each held map word
  logic [LAYERS-1:0] first_zero, second_zero;

  always_ff @(posedge clk) begin
    if (step[2]) map_first  <= map_q[MAP_BITS-1 -: 8];
    if (step[3]) map_second <= map_q;
    for (int l = 0; l < LAYERS; l++) begin
      if (step[2]) first_zero[l]  <= map_q[8*l +: 8] == 8'd0;
      if (step[3]) second_zero[l] <= map_q[8*l +: 8] == 8'd0;
    end
  end

  always_comb begin
    terminal = map_q[7:0];
    if (LAYERS > 1 && step[3]) terminal = map_first;
    if (step[4])               terminal = map_second[7:0];
    if (LAYERS > 1 && step[5]) terminal = map_second[MAP_BITS-1 -: 8];
  end

  assign term_host_addr = term_we ? term_waddr : {host_bank, host_addr[7:0]};
  // The pass address is registered before the RAM, so the terminal select and the route
  // to the block RAM have a cycle of their own; the RAM reads straight into term_q, so
  // term_q is valid two cycles after the terminal select, as it was with a second output
  // register.
  always_ff @(posedge clk) term_pass_addr <= {bank_q, terminal};

  always_ff @(posedge clk) begin
    if (term_we && !freeze) term_ram[term_host_addr] <= term_wdata;
    term_host_q <= term_ram[term_host_addr];
    term_q      <= term_ram[term_pass_addr];
  end

  // MODULATION CODES
  function automatic logic [2:0] code(input logic term_zero, input logic [2:0] stored);
    return term_zero ? 3'd0 : stored;
  endfunction

  logic [1:0][1:0][2:0] codes;            // [bin][layer]

  always_ff @(posedge clk) begin
    if (step[4]) codes[0][0] <= code(first_zero[0], term_q);
    if (step[5]) codes[0][1] <= code(first_zero[LAYERS-1], term_q);
    if (step[6]) codes[1][0] <= code(second_zero[0], term_q);
    if (step[7]) begin
      for (int l = 0; l < LAYERS; l++) begin
        rd_mod[0][l] <= codes[0][l];
        rd_mod[1][l] <= (l == 0) ? codes[1][0] : code(second_zero[LAYERS-1], term_q);
      end
    end
  end

  // HOST READ
  logic       term_read_qq;
  logic [1:0] term_host_qq;

  always_ff @(posedge clk) begin
    term_read_qq <= term_read_q;
    term_host_qq <= 2'(term_host_q - 3'd1);
  end

  assign host_rdata = term_read_qq ? {30'd0, term_host_qq} : 32'(map_host_qq);

endmodule
