// Output slot RAM: four symbols per layer from the datapath, read on the link timeline.
module output_slots
  import cambric_pkg::*;
#(
  parameter int LAYERS = 1
) (
  // DATAPATH SIDE
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        out_valid,
  /* verilator lint_off UNUSEDSIGNAL */           // only the fields the slot tag needs
  input  pass_info_t  out_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  out_word_t [1:0][LAYERS-1:0] out_word,

  // LINK SIDE
  input  logic        link_clk,
  input  logic [11:0] rd_addr,                     // {slot, bin}
  output out_word_t [LAYERS-1:0] rd_word,          // 2 link cycles after rd_addr
  output logic [3:0][7:0] tag_symbol,              // synchronized slot tags
  output logic [3:0][7:0] tag_frame,
  output logic [3:0][1:0] tag_epoch,
  output logic [3:0]  tag_valid,
  output logic [3:0]  tag_pilot,
  output logic [3:0]  tag_band,
  output logic [3:0][8:0] tag_pairs,               // pairs written, binary
  output logic        band                         // band of the latest pass
);

  localparam int TAG_BITS   = 2 + 8 + 8 + 3;
  localparam int COUNT_BITS = 9;
  localparam int TAG_DELAY  = 8;                   // dp cycles from clearing the count to the new tag
  localparam int COUNT_HOLD = 12;                  // dp cycles from clearing the count to its first step

  function automatic logic [COUNT_BITS-1:0] to_gray(input logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] from_gray(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] value;
    value[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // WRITE STREAM
  // The stream is cleared by a sampled copy of the reset rather than by the reset itself, and
  // the same copy blocks the kept tags and counts. A reset reaching the slot, count and tag
  // registers with skew could otherwise write a partly cleared count or tag into a slot.
  // Passes take the slots in turn, also across a reset, and the link finds a symbol's slot by
  // its tag. A slot chosen by the symbol number would be taken again one symbol later by the
  // first symbol after a restart, while its symbol still waits for its release.
  /* verilator lint_off PROCASSINIT */
  logic                  guard          = 1'b1;
  logic                  active         = 1'b0;    // a pass is being written into slot
  logic [1:0]            slot           = '0;
  logic [3:0]            age            = '1;      // dp cycles since the pass's first pair, saturating
  logic [COUNT_BITS-1:0] written        = '0;
  logic [COUNT_BITS-1:0] published      = '0;
  logic [TAG_BITS-2-1:0] pending        = '0;      // {frame, symbol, valid, pilot, band}
  logic                  second_pending = 1'b0;
  out_word_t [LAYERS-1:0] second_word   = '0;
  logic [10:0]           second_addr    = '0;      // {slot, pair}
  logic [8:0]            second_pair    = '0;

  logic                  ram_we         = 1'b0;
  logic [11:0]           ram_waddr      = '0;
  out_word_t [LAYERS-1:0] ram_wdata     = '0;
  /* verilator lint_on PROCASSINIT */
  logic [8:0]            out_pair;                 // pass pair p of the record
  logic [1:0]            pass_slot;

  assign out_pair  = pass_pair(out_info.grid_pair, out_info.band);
  assign pass_slot = out_info.first ? slot + 2'd1 : slot;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge dp_clk) guard <= dp_rst;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge dp_clk) begin
    if (guard) begin
      active         <= 1'b0;
      age            <= '1;
      written        <= '0;
      published      <= '0;
      pending        <= '0;
      second_pending <= 1'b0;
      ram_we         <= 1'b0;
    end else begin
      ram_we         <= 1'b0;
      second_pending <= 1'b0;

      if (age != '1) age <= age + 4'd1;

      // first word of a pair now, second word next cycle
      if (out_valid) begin
        ram_we         <= 1'b1;
        ram_waddr      <= {pass_slot, out_pair, 1'b0};
        ram_wdata      <= out_word[0];
        second_pending <= 1'b1;
        second_addr    <= {pass_slot, out_pair};
        second_pair    <= out_pair;
        second_word    <= out_word[1];
        if (out_info.first) begin
          active    <= 1'b1;
          slot      <= pass_slot;
          age       <= '0;
          written   <= '0;
          published <= '0;
          pending   <= {out_info.frame, out_info.symbol, out_info.out_valid, out_info.pilot, out_info.band};
        end
      end else if (second_pending) begin
        ram_we    <= 1'b1;
        ram_waddr <= {second_addr, 1'b1};
        ram_wdata <= second_word;
        if (active && second_addr[10:9] == slot) written <= second_pair + 9'd1;
      end

      if (active && age >= 4'(COUNT_HOLD) && published != written) published <= published + 9'd1;
    end
  end

  // SLOT TAGS AND COUNTS
  // Slot state lives across a datapath reset, so that the link never sees a tag or count jump
  // that it could take for a new symbol.
  /* verilator lint_off PROCASSINIT */
  logic [3:0][TAG_BITS-1:0]   tag_dp   = '0;
  logic [3:0][COUNT_BITS-1:0] count_dp = '0;
  logic                       band_dp  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off UNUSEDSIGNAL */         // only its epoch field is needed
  logic [TAG_BITS-1:0] tag_current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]          epoch_next;

  assign tag_current = tag_dp[slot];
  assign epoch_next  = tag_current[TAG_BITS-1:TAG_BITS-2] + 2'd1;

  always_ff @(posedge dp_clk) begin
    if (!guard) begin
      if (out_valid && out_info.first) begin
        count_dp[pass_slot] <= '0;
        band_dp <= out_info.band;
      end else if (active) begin
        count_dp[slot] <= to_gray(published);
      end
      if (active && age == 4'(TAG_DELAY)) begin
        tag_dp[slot] <= {epoch_next, pending};
      end
    end
  end

  // RAM, ONE PER LAYER
  logic [11:0] rd_addr_q;

  always_ff @(posedge link_clk) rd_addr_q <= rd_addr;

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    out_word_t memory [4096];

    always_ff @(posedge dp_clk) begin
      if (ram_we && !guard) memory[ram_waddr] <= ram_wdata[l];
    end

    always_ff @(posedge link_clk) rd_word[l] <= memory[rd_addr_q];
  end

  // LINK SIDE SYNCHRONIZERS
  logic [3:0][TAG_BITS-1:0]   tag_link;
  logic [3:0][COUNT_BITS-1:0] count_link;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar b = 0; b < TAG_BITS; b++) begin : g_tag
      sync_bit u_sync (.clk(link_clk), .d(tag_dp[s][b]), .q(tag_link[s][b]));
    end
    for (genvar b = 0; b < COUNT_BITS; b++) begin : g_count
      sync_bit u_sync (.clk(link_clk), .d(count_dp[s][b]), .q(count_link[s][b]));
    end

    assign tag_epoch[s]  = tag_link[s][20:19];
    assign tag_frame[s]  = tag_link[s][18:11];
    assign tag_symbol[s] = tag_link[s][10:3];
    assign tag_valid[s]  = tag_link[s][2];
    assign tag_pilot[s]  = tag_link[s][1];
    assign tag_band[s]   = tag_link[s][0];
    assign tag_pairs[s]  = from_gray(count_link[s]);
  end

  sync_bit u_band (.clk(link_clk), .d(band_dp), .q(band));

endmodule
