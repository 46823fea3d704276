// Snapshot stream in the datapath domain: source select, packing, trigger and post-trigger stop.
module snapshot_writer
  import cambric_pkg::*;
#(
  parameter int LAYERS = 1
) (
  input  logic                        clk,              // datapath
  input  logic                        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  timeline_t                   tl_in,            // tick, sample and running
  /* verilator lint_on UNUSEDSIGNAL */
  input  adc_sample_t [3:0]           sample_in,        // on tl.tick
  input  logic                        out_valid_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pass_info_t                  out_info_in,      // first pair and header fields
  /* verilator lint_on UNUSEDSIGNAL */
  input  out_word_t [1:0][LAYERS-1:0] out_word_in,
  input  logic                        level_trigger_in, // history buffer trigger pulse

  // FROM THE SDRAM DOMAIN
  input  logic                        enable,           // level, asynchronous
  input  logic                        host_trigger,     // toggle, asynchronous
  input  logic [1:0]                  source,           // held from enable rising to falling
  input  logic [1:0]                  antenna,
  input  logic                        level_enable,
  input  logic [13:0]                 post_pages,

  // FIFO
  output logic                        fifo_write,
  output logic [31:0]                 fifo_data,
  input  logic                        fifo_full,

  // TO THE SDRAM DOMAIN
  output logic                        active,
  output logic                        finished,
  output logic                        triggered,
  output logic                        level_cause,      // the trigger came from the history buffer
  output logic                        overflow,
  output logic [22:0]                 trigger_address,  // held from the trigger on
  output logic                        trigger_valid     // a trigger since the last reset
);

  localparam logic [1:0] SOURCE_LAYER1 = 2'd0;
  localparam logic [1:0] SOURCE_LAYER2 = 2'd1;
  localparam logic [7:0] HEADER_MARK   = 8'h5A;
  localparam int         SETTLE        = 8;             // cycles from the last word to finished

  typedef enum logic [2:0] {W_IDLE, W_ARM, W_WAIT_START, W_RUN, W_STOPPING, W_FINISHED} wstate_t;

  // INPUT REGISTERS
  // The writer sits by the SDRAM pins, away from the datapath, so every datapath input passes
  // two registers, one that the placer can put near the datapath and one near the writer, and
  // the whole stream runs two cycles later. With the trigger delayed alike, the words and marks
  // are those of the unregistered inputs. The start events are decoded between the two.
  // The queue words and the raw packing take copies of the valid, the first flag and the raw
  // start, stored inverted because synthesis merges registers that share their input.
  /* verilator lint_off UNUSEDSIGNAL */
  timeline_t                   tl;
  pass_info_t                  out_info;
  /* verilator lint_on UNUSEDSIGNAL */
  adc_sample_t [3:0]           sample;
  logic                        out_valid;
  out_word_t [1:0][LAYERS-1:0] out_word;
  logic                        level_trigger;
  logic                        layer_event, raw_event;   // start events, decoded on arrival
  logic                        out_valid_n;              // queue words' copy
  logic                        first_n;                  // queue words' copy of out_info.first
  logic                        raw_event_n;              // raw packing's copy

  /* verilator lint_off UNUSEDSIGNAL */
  timeline_t                   tl_p;
  pass_info_t                  out_info_p;
  /* verilator lint_on UNUSEDSIGNAL */
  adc_sample_t [3:0]           sample_p;
  logic                        out_valid_p;
  out_word_t [1:0][LAYERS-1:0] out_word_p;
  logic                        level_trigger_p;
  logic                        raw_event_p;

  assign raw_event_p = tl_p.tick && tl_p.running && tl_p.sample == '0;

  always_ff @(posedge clk) begin
    tl_p            <= tl_in;
    sample_p        <= sample_in;
    out_valid_p     <= out_valid_in;
    out_info_p      <= out_info_in;
    out_word_p      <= out_word_in;
    level_trigger_p <= level_trigger_in;

    tl            <= tl_p;
    sample        <= sample_p;
    out_valid     <= out_valid_p;
    out_valid_n   <= !out_valid_p;
    first_n       <= !out_info_p.first;
    out_info      <= out_info_p;
    out_word      <= out_word_p;
    level_trigger <= level_trigger_p;
    layer_event   <= out_valid_p && out_info_p.first;
    raw_event     <= raw_event_p;
    raw_event_n   <= !raw_event_p;
  end

  // CROSSINGS IN
  logic enable_seen, toggle_seen;

  sync_bit u_enable  (.clk, .d(enable),       .q(enable_seen));
  sync_bit u_trigger (.clk, .d(host_trigger), .q(toggle_seen));

  // Last-seen value follows the synchronizer through a reset, so a reset never makes an edge
  /* verilator lint_off PROCASSINIT */
  logic toggle_last = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic host_edge;

  always_ff @(posedge clk) toggle_last <= toggle_seen;
  assign host_edge = toggle_seen != toggle_last;

  // SETTINGS
  // Taken straight from the SDRAM side in the cycle that enable is first seen, with no logic in
  // front, because they are held there only from the edge that raises enable. The source is
  // decoded into registers in the next cycle (W_ARM), so the stream's selects and the start
  // test have no decode in front of them.
  logic [1:0]  source_seen, raw_antenna;
  logic [13:0] post_seen;
  logic        use_level;
  logic        raw_mode, layer_select;
  logic        raw_source;

  assign raw_source = !(source_seen == SOURCE_LAYER1 || source_seen == SOURCE_LAYER2);

  // WORD SOURCES
  // Layer stream: header, then bins 2p and 2p+1 of each pair. Pairs come 5 cycles apart, so
  // the three-word queue is always empty when a pair arrives.
  // The queue words sit by the datapath inputs, the queue flags and the state by the FIFO. Each
  // group decides its loads from its own registers, the state flags below being updated with the
  // state, so that no decision is made between the two ends and sent back to both.
  wstate_t     state;
  logic        layer_waiting, layer_running;      // W_WAIT_START or W_RUN with a layer source
  logic        raw_waiting, raw_running;          // the same with a raw source
  logic        layer_waiting_n, layer_running_n;  // queue words' copies
  logic        raw_waiting_n;                     // raw packing's copy
  logic        start_now, layer_load, queue_load, raw_take, raw_start;
  out_word_t   layer_word0, layer_word1;
  logic [31:0] header;

  logic [2:0]       queue_valid;
  logic [2:0][31:0] queue_word;
  logic             queue_mark;

  assign start_now  = (layer_waiting && layer_event) || (raw_waiting && raw_event);
  assign layer_load = out_valid && (layer_running || (layer_waiting && layer_event));
  assign queue_load = !out_valid_n && (!layer_running_n || (!layer_waiting_n && !first_n));

  if (LAYERS > 1) begin : g_two
    assign layer_word0 = out_word[0][layer_select];
    assign layer_word1 = out_word[1][layer_select];
  end else begin : g_one
    assign layer_word0 = out_word[0][0];
    assign layer_word1 = out_word[1][0];
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_select;
    assign unused_select = layer_select;
    /* verilator lint_on UNUSEDSIGNAL */
  end

  assign header = {out_info.frame, out_info.symbol, HEADER_MARK,
                   out_info.out_valid, out_info.pilot, out_info.band, 1'(layer_select), 4'd0};

  // Raw stream: sample n of a group of four in bits 24n+23..24n of three words
  logic [1:0]  raw_phase;
  logic [15:0] raw_carry;
  logic        raw_group_mark;
  logic        raw_valid;
  logic [31:0] raw_word;
  logic        raw_mark;
  logic [23:0] raw_sample;

  assign raw_sample = sample[raw_antenna];
  assign raw_start  = !raw_waiting_n && !raw_event_n;
  assign raw_take   = raw_running || raw_start;

  // Queue flags, by the state. Under a load, layer_event is the pass's first flag.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_valid <= '0;
      queue_mark  <= 1'b0;
    end else if (layer_load) begin
      queue_valid <= {layer_event, 2'b11};
      queue_mark  <= layer_event;
    end else begin
      queue_valid <= {1'b0, queue_valid[2:1]};
      queue_mark  <= 1'b0;
    end
  end

  // Queue words, by the inputs
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_word <= '0;
    end else if (queue_load && out_info.first) begin
      queue_word <= {layer_word1, layer_word0, header};
    end else if (queue_load) begin
      queue_word <= {32'd0, layer_word1, layer_word0};
    end else begin
      queue_word <= {32'd0, queue_word[2:1]};
    end
  end

  // Raw packing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      raw_phase      <= '0;
      raw_carry      <= '0;
      raw_group_mark <= 1'b0;
      raw_valid      <= 1'b0;
      raw_word       <= '0;
      raw_mark       <= 1'b0;
    end else begin
      raw_valid <= 1'b0;
      raw_mark  <= 1'b0;

      if (!raw_take) begin
        raw_phase <= '0;
      end else if (tl.tick) begin
        raw_phase <= raw_start ? 2'd1 : raw_phase + 1'b1;
        case (raw_start ? 2'd0 : raw_phase)
          2'd0: begin
            raw_group_mark <= !raw_event_n;
            raw_word[23:0] <= raw_sample;
          end
          2'd1: begin
            raw_valid <= 1'b1;
            raw_mark  <= raw_group_mark;
            raw_word  <= {raw_sample[7:0], raw_word[23:0]};
            raw_carry <= raw_sample[23:8];
          end
          2'd2: begin
            raw_valid <= 1'b1;
            raw_word  <= {raw_sample[15:0], raw_carry};
            raw_carry <= {8'd0, raw_sample[23:16]};
          end
          default: begin
            raw_valid <= 1'b1;
            raw_word  <= {raw_sample, raw_carry[7:0]};
          end
        endcase
      end
    end
  end

  // STREAM, TRIGGER AND STOP
  // The stop test uses flags kept one word ahead, so that a word's write, count and stop decision
  // take only a few LUT levels.
  logic        word_valid, word_mark;
  logic [31:0] word;
  logic        pending, pending_level;
  logic [22:0] count;                               // words written since the start
  logic [22:0] remaining;                           // words still owed after the trigger word
  logic [22:0] post_first;                          // remaining after the trigger word
  logic        post_zero, remaining_low, page_end;  // post == 0, remaining <= 1, count ends a page
  logic [3:0]  settle;
  logic        trigger_now, write_now, stop_now;

  assign word_valid = raw_mode ? raw_valid : queue_valid[0];
  assign word_mark  = raw_mode ? raw_mark  : queue_mark;
  assign word       = raw_mode ? raw_word  : queue_word[0];

  assign trigger_now = word_mark && pending && !triggered;
  assign write_now   = state == W_RUN && word_valid && !fifo_full;
  assign stop_now    = page_end && (trigger_now ? post_zero : triggered && remaining_low);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= W_IDLE;
      layer_waiting   <= 1'b0;
      layer_running   <= 1'b0;
      raw_waiting     <= 1'b0;
      raw_running     <= 1'b0;
      layer_waiting_n <= 1'b1;
      layer_running_n <= 1'b1;
      raw_waiting_n   <= 1'b1;
      source_seen     <= '0;
      raw_mode        <= 1'b0;
      layer_select    <= 1'b0;
      raw_antenna     <= '0;
      post_seen       <= '0;
      use_level       <= 1'b0;
      post_zero       <= 1'b0;
      post_first      <= '0;
      pending         <= 1'b0;
      pending_level   <= 1'b0;
      triggered       <= 1'b0;
      level_cause     <= 1'b0;
      overflow        <= 1'b0;
      count           <= '0;
      remaining       <= '0;
      remaining_low   <= 1'b0;
      page_end        <= 1'b0;
      trigger_address <= '0;
      trigger_valid   <= 1'b0;
      settle          <= '0;
      fifo_write      <= 1'b0;
      fifo_data       <= '0;
    end else begin
      fifo_write <= 1'b0;
      fifo_data  <= word;

      if (state != W_IDLE && !enable_seen) begin
        state           <= W_IDLE;
        layer_waiting   <= 1'b0;
        layer_running   <= 1'b0;
        raw_waiting     <= 1'b0;
        raw_running     <= 1'b0;
        layer_waiting_n <= 1'b1;
        layer_running_n <= 1'b1;
        raw_waiting_n   <= 1'b1;
      end else begin
        case (state)
          W_IDLE: if (enable_seen) begin
            source_seen   <= source;
            raw_antenna   <= antenna;
            use_level     <= level_enable;
            post_seen     <= post_pages;
            pending       <= 1'b0;
            pending_level <= 1'b0;
            triggered     <= 1'b0;
            level_cause   <= 1'b0;
            overflow      <= 1'b0;
            count         <= '0;
            remaining     <= '0;
            remaining_low <= 1'b0;
            page_end      <= 1'b0;
            state         <= W_ARM;
          end

          W_ARM: begin
            raw_mode        <= raw_source;
            layer_select    <= LAYERS > 1 && source_seen == SOURCE_LAYER2;
            layer_waiting   <= !raw_source;
            layer_waiting_n <= raw_source;
            raw_waiting     <= raw_source;
            raw_waiting_n   <= !raw_source;
            state           <= W_WAIT_START;
          end

          // The stop counts are first needed in W_RUN, a cycle after this state at the earliest
          W_WAIT_START: begin
            post_zero  <= post_seen == '0;
            post_first <= (post_seen == '0) ? '0 : {post_seen, 9'd0} - 1'b1;
            if (start_now) begin
              layer_waiting   <= 1'b0;
              layer_waiting_n <= 1'b1;
              raw_waiting     <= 1'b0;
              raw_waiting_n   <= 1'b1;
              layer_running   <= layer_waiting;
              layer_running_n <= !layer_waiting;
              raw_running     <= raw_waiting;
              state           <= W_RUN;
            end
          end

          W_RUN: begin
            if (word_valid && fifo_full) overflow <= 1'b1;
            if (write_now) begin
              fifo_write <= 1'b1;
              count      <= count + 1'b1;
              page_end   <= count[8:0] == 9'h1FE;
              if (trigger_now) begin
                triggered       <= 1'b1;
                level_cause     <= pending_level;
                trigger_address <= count;
                trigger_valid   <= 1'b1;
                remaining       <= post_first;
                remaining_low   <= post_zero;
              end else if (triggered && !(remaining_low && !remaining[0])) begin
                remaining     <= remaining - 1'b1;
                remaining_low <= remaining <= 23'd2;
              end
              if (stop_now) begin
                settle          <= 4'(SETTLE);
                layer_running   <= 1'b0;
                layer_running_n <= 1'b1;
                raw_running     <= 1'b0;
                state           <= W_STOPPING;
              end
            end
          end

          W_STOPPING: begin
            settle <= settle - 1'b1;
            if (settle == 4'd1) state <= W_FINISHED;
          end

          default: ;
        endcase

        // Trigger events wait for the next symbol start in the stream
        if ((state == W_ARM || state == W_WAIT_START || state == W_RUN) && !pending && !triggered) begin
          if (host_edge) begin
            pending <= 1'b1;
          end else if (use_level && level_trigger) begin
            pending       <= 1'b1;
            pending_level <= 1'b1;
          end
        end
      end
    end
  end

  // STATUS TO THE SDRAM DOMAIN
  // Registered one cycle behind the state, so that its synchronizers never sample a decode glitch
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active   <= 1'b0;
      finished <= 1'b0;
    end else begin
      active   <= state != W_IDLE;
      finished <= state == W_FINISHED;
    end
  end

endmodule
