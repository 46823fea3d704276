// Capture FIFO read side of one ADC, read by timeline position.
module capture_reader
  import cambric_pkg::*;
(
  input  logic        clk,              // datapath
  input  logic        rst,
  // Only the sample count and the frame flags of the timeline are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  timeline_t   tl,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [4:0]  rd_addr,          // to the write side's FIFO
  input  logic [25:0] rd_data,
  input  logic [4:0]  wr_gray,          // write side status, not yet synchronized
  input  logic        wr_running,
  input  logic [7:0]  wr_error_gray,
  input  logic [7:0]  wr_align_gray,

  output adc_sample_t sample,           // valid on tl.tick, zero until antenna_ok
  output logic        antenna_ok,
  output logic        fault,            // one-cycle pulse when a running antenna is dropped
  output logic [7:0]  pattern_errors,   // write side count, synchronized
  output logic [7:0]  alignments,       // write side count, synchronized
  output logic [7:0]  slips             // mark, fill and position errors seen here
);

  // FILL WINDOW
  // A start needs a fill of 4 to 28 words, and a fill that moved by more than 3 from its value
  // at the start, modulo 32, is an error, which is the same window for the offset. The test is
  // written on the top bits, because the comparators' carry chain was placed 33 tiles from the
  // reader in the upgrade image.
  function automatic logic fill_window(input logic [4:0] value);    // 4 to 28
    return !(value[4:2] == 3'b000 || (value[4:2] == 3'b111 && value[1:0] != 2'b00));
  endfunction

  // SYNCHRONIZERS
  logic [4:0] wr_gray_sync;
  logic [7:0] error_gray_sync, align_gray_sync;
  logic       running_sync;

  for (genvar b = 0; b < 5; b++) begin : g_pointer_sync
    sync_bit u_sync (.clk(clk), .d(wr_gray[b]), .q(wr_gray_sync[b]));
  end

  for (genvar b = 0; b < 8; b++) begin : g_count_sync
    sync_bit u_error (.clk(clk), .d(wr_error_gray[b]), .q(error_gray_sync[b]));
    sync_bit u_align (.clk(clk), .d(wr_align_gray[b]), .q(align_gray_sync[b]));
  end

  sync_bit u_running_sync (.clk(clk), .d(wr_running), .q(running_sync));

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int b = 6; b >= 0; b--) binary[b] = binary[b + 1] ^ gray[b];
    return binary;
  endfunction

  logic [4:0] write_pointer;
  logic [4:0] write_pointer_sync;

  for (genvar b = 0; b < 5; b++) begin : g_pointer_binary
    assign write_pointer_sync[b] = ^wr_gray_sync[4:b];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer  <= '0;
      pattern_errors <= '0;
      alignments     <= '0;
    end else begin
      write_pointer  <= write_pointer_sync;
      pattern_errors <= gray_to_binary(error_gray_sync);
      alignments     <= gray_to_binary(align_gray_sync);
    end
  end

  // READ
  // The address for the next tick is set on this tick, since ticks come every second cycle.
  // The word is checked on its own tick, and the result acts in the cycle after, together
  // with the load of the next word.
  logic        load;
  logic [4:0]  position;                // address of the word whose marks are held
  logic        frame_mark, symbol_mark;
  logic        error, start, run_next;

  typedef enum logic [1:0] {S_WAIT_RUNNING, S_WAIT_FRAME, S_RUN} state_t;
  state_t state;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_addr     <= '0;
      load        <= 1'b0;
      position    <= '0;
      frame_mark  <= 1'b0;
      symbol_mark <= 1'b0;
      sample      <= '0;
    end else begin
      load <= tl.tick;
      if (tl.tick) rd_addr <= tl.sample[4:0] + 5'd1;
      if (load) begin
        frame_mark  <= rd_data[25];
        symbol_mark <= rd_data[24];
        position    <= rd_addr;
        sample      <= run_next ? rd_data[23:0] : '0;
      end
    end
  end

  // CHECKS
  logic [4:0] fill, start_fill, fill_offset;
  logic       position_ok, symbol_ok, frame_ok, fill_bad, fill_strike, start_ok;

  assign fill        = write_pointer - position;
  assign fill_offset = fill - start_fill;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position_ok <= 1'b0;
      symbol_ok   <= 1'b0;
      frame_ok    <= 1'b0;
      fill_bad    <= 1'b0;
      start_ok    <= 1'b0;
    end else if (tl.tick) begin
      position_ok <= (position == tl.sample[4:0]);
      symbol_ok   <= (symbol_mark == (tl.sample == 11'd0));
      frame_ok    <= !frame_mark || tl.frame_start;
      fill_bad    <= fill_window(fill_offset);
      start_ok    <= tl.frame_start && frame_mark && fill_window(fill);
    end
  end

  assign error    = !running_sync || !position_ok || !symbol_ok || !frame_ok || (fill_bad && fill_strike);
  assign start    = running_sync && start_ok && position_ok && symbol_ok;
  assign run_next = (state == S_RUN && !error) || (state == S_WAIT_FRAME && start);

  // RESTART
  // After any error the reader waits for the write side to run, then starts on a frame.
  // A fill error must be seen on two ticks running, because a Gray pointer that jumps at a
  // frame mark can be read once with a wrong value.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= S_WAIT_RUNNING;
      start_fill  <= '0;
      fill_strike <= 1'b0;
      fault       <= 1'b0;
      slips       <= '0;
    end else begin
      fault <= 1'b0;
      if (tl.tick && state == S_WAIT_FRAME) start_fill <= fill;
      if (load) begin
        case (state)
          S_WAIT_RUNNING: begin
            if (running_sync && tl.running) state <= S_WAIT_FRAME;
          end

          S_WAIT_FRAME: begin
            fill_strike <= 1'b0;
            if (!running_sync) state <= S_WAIT_RUNNING;
            else if (start)    state <= S_RUN;
          end

          S_RUN: begin
            fill_strike <= fill_bad;
            if (error) begin
              fault <= 1'b1;
              slips <= slips + 8'd1;
              state <= S_WAIT_RUNNING;
            end
          end

          default: state <= S_WAIT_RUNNING;
        endcase
      end
    end
  end

  assign antenna_ok = (state == S_RUN);

endmodule
