// Output slots, link timeline and LVDS serializers for the decoder board.
module output_link
  import cambric_pkg::*;
#(
  parameter int LAYERS = 1
) (
  // DATAPATH SIDE
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        ref_locked,                  // PLL_REF lock, asynchronous
  input  logic        ref_toggle,                  // flop on ref_clk, toggles every ref_clk cycle
  input  logic        out_valid,                   // pair strobe from the datapath
  input  pass_info_t  out_info,
  input  out_word_t [1:0][LAYERS-1:0] out_word,    // [bin in pair][layer]
  output logic        phase_ok,                    // dp domain, CLKDIVF on the strobe phase
  output logic        ref_slot,                    // dp cycle that ends on a reference edge

  // LINK CLOCKS
  input  logic        edge_clk,                    // 184.32 MHz from PLL_REF, into ECLKSYNCB
  output logic        link_clk,                    // 92.16 MHz from CLKDIVF, the link domain clock
  input  logic        link_rst,                    // link domain reset, must include !phase_ok
  input  logic        link_mute,                   // link, link_rst for synchronous use, zero nibbles
  input  logic        serializer_rst,              // link, ODDRX2F reset, only while the nibbles are zero
  input  logic        strobe_link_n,               // dp copy, changed only at a reference edge

  // LINK REGISTER PORT (0x2000-0x2FFF)
  input  logic        rq_valid,
  input  logic        rq_write,
  input  logic [11:0] rq_addr,
  input  logic [31:0] rq_wdata,
  output logic [31:0] rq_rdata,                    // 2 link cycles after rq_valid

  // PINS
  output logic [7:0]  tx_data,                     // to link_data
  output logic        tx_clk,                      // to link_clk pair
  output logic        tx_frame                     // to link_frame pair
);

  // LINK CLOCKS
  logic eclk;
  logic alignwd;

  link_clocking u_clocking (
    .edge_clk_in (edge_clk),
    .alignwd     (alignwd),
    .eclk        (eclk),
    .sclk        (link_clk)
  );

  // PHASE CHECK, reset only by PLL_REF lock so that a datapath reset leaves the link running
  logic phase_rst;

  reset_sync u_phase_rst (
    .clk  (dp_clk),
    .arst (!ref_locked),
    .rst  (phase_rst)
  );

  link_phase u_phase (
    .clk        (dp_clk),
    .rst        (phase_rst),
    .ref_toggle (ref_toggle),
    .link_clk   (link_clk),
    .alignwd    (alignwd),
    .phase_ok   (phase_ok),
    .ref_slot   (ref_slot)
  );

  // SLOTS
  logic [11:0]            rd_addr;
  out_word_t [LAYERS-1:0] rd_word;
  logic [3:0][7:0]        tag_symbol;
  logic [3:0][7:0]        tag_frame;
  logic [3:0][1:0]        tag_epoch;
  logic [3:0]             tag_valid;
  logic [3:0]             tag_pilot;
  logic [3:0]             tag_band;
  logic [3:0][8:0]        tag_pairs;
  logic                   band;

  output_slots #(.LAYERS(LAYERS)) u_slots (
    .dp_clk     (dp_clk),
    .dp_rst     (dp_rst),
    .out_valid  (out_valid),
    .out_info   (out_info),
    .out_word   (out_word),
    .link_clk   (link_clk),
    .rd_addr    (rd_addr),
    .rd_word    (rd_word),
    .tag_symbol (tag_symbol),
    .tag_frame  (tag_frame),
    .tag_epoch  (tag_epoch),
    .tag_valid  (tag_valid),
    .tag_pilot  (tag_pilot),
    .tag_band   (tag_band),
    .tag_pairs  (tag_pairs),
    .band       (band)
  );

  // TRANSMITTER
  logic [7:0][3:0] lane_nibble;
  logic [3:0]      clk_nibble;
  logic [3:0]      frame_nibble;

  link_tx #(.LAYERS(LAYERS)) u_tx (
    .clk           (link_clk),
    .rst           (link_rst),
    .mute          (link_mute),
    .strobe_link_n (strobe_link_n),
    .rq_valid      (rq_valid),
    .rq_write      (rq_write),
    .rq_addr       (rq_addr),
    .rq_wdata      (rq_wdata),
    .rq_rdata      (rq_rdata),
    .rd_addr       (rd_addr),
    .rd_word       (rd_word),
    .tag_symbol    (tag_symbol),
    .tag_frame     (tag_frame),
    .tag_epoch     (tag_epoch),
    .tag_valid     (tag_valid),
    .tag_pilot     (tag_pilot),
    .tag_band      (tag_band),
    .tag_pairs     (tag_pairs),
    .band          (band),
    .lane_nibble   (lane_nibble),
    .clk_nibble    (clk_nibble),
    .frame_nibble  (frame_nibble)
  );

  link_serializer u_serializer (
    .sclk         (link_clk),
    .eclk         (eclk),
    .rst          (serializer_rst),
    .lane_nibble  (lane_nibble),
    .clk_nibble   (clk_nibble),
    .frame_nibble (frame_nibble),
    .tx_data      (tx_data),
    .tx_clk       (tx_clk),
    .tx_frame     (tx_frame)
  );

endmodule
