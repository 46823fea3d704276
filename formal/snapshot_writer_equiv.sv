// Miter of the snapshot writer and its predecessor with a single queue load decision.
module snapshot_writer_equiv
  import cambric_pkg::*;
#(
  parameter int LAYERS = 1
) (
  input logic                        clk,
  input logic                        rst,
  input timeline_t                   tl_in,
  input adc_sample_t [3:0]           sample_in,
  input logic                        out_valid_in,
  input pass_info_t                  out_info_in,
  input out_word_t [1:0][LAYERS-1:0] out_word_in,
  input logic                        level_trigger_in,
  input logic                        enable,
  input logic                        host_trigger,
  input logic [1:0]                  source,
  input logic [1:0]                  antenna,
  input logic                        level_enable,
  input logic [13:0]                 post_pages,
  input logic                        fifo_full
);

  // UNITS
  logic        fifo_write, fifo_write_ref;
  logic [31:0] fifo_data, fifo_data_ref;
  logic        active, active_ref;
  logic        finished, finished_ref;
  logic        triggered, triggered_ref;
  logic        level_cause, level_cause_ref;
  logic        overflow, overflow_ref;
  logic [22:0] trigger_address, trigger_address_ref;
  logic        trigger_valid, trigger_valid_ref;

  snapshot_writer #(.LAYERS(LAYERS)) u_writer (
    .clk, .rst, .tl_in, .sample_in, .out_valid_in, .out_info_in, .out_word_in, .level_trigger_in,
    .enable, .host_trigger, .source, .antenna, .level_enable, .post_pages,
    .fifo_write, .fifo_data, .fifo_full,
    .active, .finished, .triggered, .level_cause, .overflow, .trigger_address, .trigger_valid
  );

  snapshot_writer_ref #(.LAYERS(LAYERS)) u_reference (
    .clk, .rst, .tl_in, .sample_in, .out_valid_in, .out_info_in, .out_word_in, .level_trigger_in,
    .enable, .host_trigger, .source, .antenna, .level_enable, .post_pages,
    .fifo_write (fifo_write_ref), .fifo_data (fifo_data_ref), .fifo_full,
    .active (active_ref), .finished (finished_ref), .triggered (triggered_ref),
    .level_cause (level_cause_ref), .overflow (overflow_ref),
    .trigger_address (trigger_address_ref), .trigger_valid (trigger_valid_ref)
  );

  // START
  // A reset in the first step only. The input registers have no reset, so they power up apart in
  // the two units, and the internal checks wait until both stages have been loaded.
  /* verilator lint_off PROCASSINIT */
  logic       first_step = 1'b1;
  logic [1:0] loaded     = 2'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
    if (loaded != 2'd2) loaded <= loaded + 2'd1;
  end

  always_comb begin
    if (first_step) assume (rst);
  end

  // PORTS
  always_comb begin
    assert (fifo_write == fifo_write_ref);
    assert (fifo_data == fifo_data_ref);
    assert (active == active_ref);
    assert (finished == finished_ref);
    assert (triggered == triggered_ref);
    assert (level_cause == level_cause_ref);
    assert (overflow == overflow_ref);
    assert (trigger_address == trigger_address_ref);
    assert (trigger_valid == trigger_valid_ref);
  end

  // COMMON REGISTERS
  // These, the copies and the state flags below strengthen the induction, which does not go
  // through on the ports alone.
`define SAME(name) assert (u_writer.name == u_reference.name);

  localparam logic [2:0] WAIT_START = 3'd2;         // encodings of the writer's state type
  localparam logic [2:0] RUN        = 3'd3;

  logic waiting, running;

  assign waiting = 3'(u_reference.state) == WAIT_START;
  assign running = 3'(u_reference.state) == RUN;

  always_comb begin
    `SAME(u_enable.stages)
    `SAME(u_trigger.stages)
    `SAME(toggle_last)

    if (loaded == 2'd2) begin
      `SAME(tl_p)
      `SAME(sample_p)
      `SAME(out_valid_p)
      `SAME(out_info_p)
      `SAME(out_word_p)
      `SAME(level_trigger_p)
      `SAME(tl)
      `SAME(sample)
      `SAME(out_valid)
      `SAME(out_info)
      `SAME(out_word)
      `SAME(level_trigger)
      `SAME(layer_event)
      `SAME(raw_event)
      assert (u_writer.out_valid_n == !u_reference.out_valid);
      assert (u_writer.raw_event_n == !u_reference.raw_event);
    end

    assert (3'(u_writer.state) == 3'(u_reference.state));
    `SAME(source_seen)
    `SAME(raw_mode)
    `SAME(layer_select)
    `SAME(raw_antenna)
    `SAME(post_seen)
    `SAME(use_level)
    `SAME(post_zero)
    `SAME(post_first)
    `SAME(pending)
    `SAME(pending_level)
    `SAME(count)
    `SAME(remaining)
    `SAME(remaining_low)
    `SAME(page_end)
    `SAME(settle)

    `SAME(queue_valid)
    `SAME(queue_word)
    `SAME(queue_mark)
    `SAME(raw_phase)
    `SAME(raw_carry)
    `SAME(raw_group_mark)
    `SAME(raw_valid)
    `SAME(raw_word)
    `SAME(raw_mark)

    assert (u_writer.layer_waiting == (waiting && !u_reference.raw_mode));
    assert (u_writer.layer_running == (running && !u_reference.raw_mode));
    assert (u_writer.raw_waiting == (waiting && u_reference.raw_mode));
    assert (u_writer.raw_running == (running && u_reference.raw_mode));
    assert (u_writer.layer_waiting_n == !u_writer.layer_waiting);
    assert (u_writer.layer_running_n == !u_writer.layer_running);
    assert (u_writer.raw_waiting_n == !u_writer.raw_waiting);
  end

`undef SAME

endmodule
