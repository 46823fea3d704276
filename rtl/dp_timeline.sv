// Datapath timeline, restarted by every frame strobe and free-running between strobes.
module dp_timeline
  import cambric_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       strobe_ref,          // changes only at a reference edge
  input  logic [7:0] frame_len,           // FRAME_LEN register, taken at each frame start
  output timeline_t  tl,
  output logic       slip                 // one cycle: a strobe moved the timeline
);

  localparam int START_DELAY = 2 * CAPTURE_DELAY;

  // STROBE EDGE AND START DELAY
  // The strobe comes from a flop beside its pin, and the counters' logic may sit on the far side
  // of the device. The strobe passes three registers before its edge is taken, and the restart reaches
  // the counters through two registers with nothing between them, so that the placer can spread
  // both hops and no logic shares a cycle with the long routes. The restart is decided three
  // cycles ahead from the start-delay count, and a strobe edge in any of those cycles cancels it,
  // as the edge would reload the count. The start delay is three cycles shorter to match, and the
  // restart stays in cycle S + START_DELAY - 1 for a strobe edge counted in cycle S.
  logic       strobe_d0, strobe_d1, strobe_d2;
  logic       strobe_last;
  logic       waiting;
  logic [5:0] delay;
  logic       edge_now, edge_next, edge_after;
  logic       restart_early, restart_late, restart;

  assign edge_now   = strobe_d2 && !strobe_last;
  assign edge_next  = strobe_d1 && !strobe_d2;
  assign edge_after = strobe_d0 && !strobe_d1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      strobe_d0     <= 1'b1;                     // strobe already high
      strobe_d1     <= 1'b1;
      strobe_d2     <= 1'b1;
      strobe_last   <= 1'b1;
      waiting       <= 1'b0;
      delay         <= '0;
      restart_early <= 1'b0;
      restart_late  <= 1'b0;
      restart       <= 1'b0;
    end else begin
      strobe_d0     <= strobe_ref;
      strobe_d1     <= strobe_d0;
      strobe_d2     <= strobe_d1;
      strobe_last   <= strobe_d2;
      restart_early <= waiting && delay == 6'd3 && !edge_now && !edge_next && !edge_after;
      restart_late  <= restart_early;
      restart       <= restart_late;
      if (edge_now) begin
        waiting <= 1'b1;
        delay   <= 6'(START_DELAY - 5);
      end else if (waiting) begin
        if (delay == 0) waiting <= 1'b0;
        else            delay   <= delay - 6'd1;
      end
    end
  end

  // COUNTERS
  // A strobe that restarts the timeline within the first symbol of a frame moves that frame
  // and keeps its number, so a late strobe does not count a frame twice. A restart in place of
  // the tick after sample 1,151 comes after a whole symbol 0 and starts the next frame.
  // The counters run on their own registers (tl_q) and the output is a second register loaded
  // with the same next value, so that the output's fanout across the device does not pull the
  // counters' own loop apart. The counters' copy is stored inverted, because synthesis merges
  // registers with the same input and drops a keep attribute on them.
  timeline_t  tl_q, tl_q_n, tl_next;
  logic       phase, phase_next;
  logic [7:0] symbols, symbols_next;      // frame length in force
  logic       slip_next;
  logic       last_sample, last_symbol, wrap, advance;

  assign advance     = tl_q.running && phase;
  assign last_sample = tl_q.sample == 11'(SYMBOL_SAMPLES - 1);
  assign last_symbol = tl_q.symbol == symbols - 8'd1;
  assign wrap        = advance && last_sample && last_symbol;

  function automatic logic [7:0] legal_length(input logic [7:0] value);
    return (value < 8'd8) ? 8'd8 : {value[7:2], 2'b00};
  endfunction

  // The store bank flips only after a whole symbol, so a restart that cuts a symbol short writes
  // the new symbol over the cut one and never into the bank that the last whole symbol's pass reads.
  always_comb begin
    tl_next             = tl_q;
    tl_next.tick        = 1'b0;
    tl_next.frame_start = 1'b0;
    tl_next.symbol_end  = 1'b0;
    slip_next           = 1'b0;
    phase_next          = !phase;
    symbols_next        = symbols;
    if (restart || wrap) begin
      tl_next.tick        = 1'b1;
      tl_next.frame_start = 1'b1;
      tl_next.sample      = '0;
      tl_next.symbol      = '0;
      tl_next.frame       = !tl_q.running ? 8'd0 : (restart && !wrap && tl_q.symbol == '0 && !last_sample)
                                                   ? tl_q.frame : tl_q.frame + 8'd1;
      tl_next.running     = 1'b1;
      symbols_next        = legal_length(frame_len);
      phase_next          = 1'b0;
      slip_next           = restart && tl_q.running && !wrap;
      if (last_sample) tl_next.store_bank = !tl_q.store_bank;
    end else if (advance) begin
      tl_next.tick       = 1'b1;
      tl_next.symbol_end = tl_q.sample == 11'(SYMBOL_SAMPLES - 2);
      if (last_sample) begin
        tl_next.sample     = '0;
        tl_next.symbol     = tl_q.symbol + 8'd1;
        tl_next.store_bank = !tl_q.store_bank;
      end else begin
        tl_next.sample = tl_q.sample + 11'd1;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tl_q_n  <= '1;
      phase   <= 1'b0;
      symbols <= 8'd8;
      slip    <= 1'b0;
    end else begin
      tl_q_n  <= ~tl_next;
      phase   <= phase_next;
      symbols <= symbols_next;
      slip    <= slip_next;
    end
  end

  assign tl_q = ~tl_q_n;

  // No reset on the output: its tick drives kept state in the history buffers, which must see it
  // change only at clock edges. tl_next is all zero from the first edge of a reset.
  /* verilator lint_off PROCASSINIT */
  timeline_t tl_out = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) tl_out <= tl_next;

  assign tl = tl_out;

endmodule
