// ============================================================================
// channel_driver.sv : AFE sample and formatter hold driver
// ============================================================================

`timescale 1ns/1ps

module channel_driver (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] sample0,
  output logic [7:0] sample1,
  output logic       hold
);

  import tdmr_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Hold patterns
  // --------------------------------------------------------------------------

  hold_pattern_t pattern      = HOLD_NONE;
  int            hold_percent = 0;
  int            long_low     = 200;
  int            long_high    = 1200;

  // Test controls
  bit force_hold = 1;
  int stop_step  = 0;
  int pulse_step = -1;
  bit free_run   = 0;

  // State seen by the tests
  int     next_step       = 0;
  bit     stopped         = 0;
  longint edge_count      = 0;
  longint impulse_edge    = -1;

  bit reset_at_edge = 0;
  bit last_hold     = 0;
  int burst_left    = 0;

  initial begin
    sample0 = 0;
    sample1 = 0;
    hold    = 1;
  end

  // The reset port changes on falling edges only, so its value at a rising
  // edge is the one the first synchroniser flop takes.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    reset_at_edge <= !rst_n;
  end

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------

  // A cycle counts as a case step when its hold is low and the reset port was
  // high at the last rising edge, because that sample reaches the datapath
  // two edges later, when the internal reset is already off.
  always @(negedge clk) begin
    bit want_hold;
    bit counted_reset;
    logic [15:0] value;

    counted_reset = !reset_at_edge;
    if (!counted_reset)
      next_step = 0;

    want_hold = force_hold;
    case (pattern)
      HOLD_RANDOM:    want_hold |= chance(hold_percent);
      HOLD_SINGLE:    want_hold |= !last_hold && chance(hold_percent);
      HOLD_ALTERNATE: want_hold |= !last_hold;
      HOLD_LONG: begin
        if (burst_left == 0 && chance(hold_percent))
          burst_left = random_range(long_low, long_high);
        if (burst_left > 0) begin
          want_hold = 1;
          burst_left--;
        end
      end
      default: ;
    endcase

    stopped = 0;
    if (counted_reset && !free_run) begin
      if (next_step == pulse_step) begin
        want_hold = 1;
        pulse_step = -1;
      end
      if (next_step == stop_step || next_step >= sample_count) begin
        want_hold = 1;
        stopped = 1;
      end
    end

    value = 16'(next_random());
    if (!want_hold && counted_reset && !free_run) begin
      value = sample_line[next_step][15:0];
      if (next_step == impulse_step)
        impulse_edge = edge_count + 1;
      next_step++;
    end

    last_hold = want_hold;
    hold    <= want_hold;
    sample0 <= value[15:8];
    sample1 <= value[7:0];
  end

  // --------------------------------------------------------------------------
  // Tasks
  // --------------------------------------------------------------------------

  task automatic set_pattern(input hold_pattern_t new_pattern, input int percent);
    pattern = new_pattern;
    hold_percent = percent;
    burst_left = 0;
  endtask

  // wait for the stop step
  task automatic wait_stopped(input int limit_cycles);
    int left;
    left = limit_cycles;
    @(posedge clk);
    while (!(stopped && next_step == stop_step) && left > 0) begin
      @(posedge clk);
      left--;
    end
    if (left == 0)
      fail($sformatf("driver never reached step %0d (at step %0d)", stop_step, next_step));
  endtask

endmodule
