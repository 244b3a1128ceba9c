// ============================================================================
// channel_checker.sv : phase code and output beat checker
// ============================================================================

`timescale 1ns/1ps

module channel_checker (
  input logic       clk,
  input logic       rst_n,
  input logic       hold,
  input logic [6:0] phase0,
  input logic [6:0] phase1,
  input logic       sd_valid,
  input logic       sd_bit0,
  input logic       sd_bit1,
  input logic [9:0] sd_sample0,
  input logic [9:0] sd_sample1
);

  import tdmr_tb_pkg::*;

  // case comparison switch
  bit compare = 0;

  // With cleared coefficients every beat is zero and the phase codes stay
  // at 64.
  bit expect_zero = 0;

  // --------------------------------------------------------------------------
  // Edge classification
  // --------------------------------------------------------------------------

  longint edge_count    = 0;
  bit     reset_d1      = 0;
  bit     reset_d2      = 0;
  bit     hold_port     = 1;
  bit     edge_reset    = 0;
  bit     edge_active   = 0;
  bit     ever_reset    = 0;

  // The internal reset acts on an edge when the port was low two edges
  // before, and an edge is active when the hold taken at the edge before it
  // was low.
  always @(posedge clk) begin
    edge_count++;
    edge_reset  = reset_d2;
    edge_active = !reset_d2 && !hold_port;
    reset_d2 = reset_d1;
    reset_d1 = !rst_n;
    hold_port = hold;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  int     step_index      = 0;
  int     beat_index      = 0;
  bit     beats_started   = 0;
  int     latency         = -1;
  logic [6:0]  last_phase0 = PHASE_MID;
  logic [6:0]  last_phase1 = PHASE_MID;
  logic [21:0] last_sd     = 0;

  int     phase_checks    = 0;
  int     beat_checks     = 0;
  int     held_checks     = 0;
  int     reset_checks    = 0;
  int     beats_total     = 0;
  int     active_total    = 0;
  longint phase_change_edge = -1;
  bit     watch_phase     = 0;
  int     zero_checks     = 0;

  always @(negedge clk) begin
    logic [21:0] sd_now;
    logic [15:0] phase_now;
    logic [15:0] phase_expected;
    logic [23:0] beat_expected;

    sd_now    = {sd_bit0, sd_bit1, sd_sample0, sd_sample1};
    phase_now = {1'b0, phase0, 1'b0, phase1};

    if (edge_reset) begin
      ever_reset = 1;
      step_index = 0;
      beat_index = 0;
      beats_started = 0;
      latency = -1;
      if (phase0 !== PHASE_MID || phase1 !== PHASE_MID)
        fail($sformatf("phase codes %0d %0d in channel reset, 64 expected", phase0, phase1));
      if (sd_valid !== 1'b0)
        fail("sd_valid high in channel reset");
      if (sd_now !== '0)
        fail($sformatf("sd_ outputs 0x%06h in channel reset, zero expected", sd_now));
      last_phase0 = PHASE_MID;
      last_phase1 = PHASE_MID;
      last_sd = 0;
      reset_checks++;
    end else if (ever_reset) begin
      if (edge_active) begin
        active_total++;
        if (compare) begin
          if (step_index >= sample_count)
            fail($sformatf("active edge %0d is beyond the case's %0d samples", step_index, sample_count));
          else begin
            phase_expected = phase_line[step_index][15:0];
            if (phase_now !== phase_expected)
              fail($sformatf("case %s step %0d: phase codes %0d %0d, model %0d %0d",
                             case_name, step_index, phase0, phase1,
                             phase_expected[14:8], phase_expected[6:0]));
            phase_checks++;
          end
        end
        if (sd_valid === 1'b1) begin
          beats_total++;
          if (!beats_started) begin
            beats_started = 1;
            latency = step_index - beat_index;
          end else if (step_index - beat_index != latency)
            fail($sformatf("beat %0d left at active edge %0d, latency moved from %0d",
                           beat_index, step_index, latency));
          // beats past the case's list are still counted but not compared
          if (compare && beat_index < beat_count) begin
            beat_expected = beat_line[beat_index][23:0];
            if (sd_now !== beat_expected[21:0])
              fail($sformatf("case %s beat %0d: bits %0d %0d samples %0d %0d, model bits %0d %0d samples %0d %0d",
                             case_name, beat_index, sd_bit0, sd_bit1,
                             $signed(sd_sample0), $signed(sd_sample1),
                             beat_expected[21], beat_expected[20],
                             $signed(beat_expected[19:10]), $signed(beat_expected[9:0])));
            beat_checks++;
          end
          beat_index++;
        end else begin
          if (sd_valid !== 1'b0)
            fail("sd_valid unknown after an active edge");
          if (beats_started)
            fail($sformatf("no beat at active edge %0d after beat %0d: the stream has a gap",
                           step_index, beat_index - 1));
        end
        if (expect_zero) begin
          if (phase0 !== PHASE_MID || phase1 !== PHASE_MID)
            fail($sformatf("phase codes %0d %0d with cleared coefficients, 64 expected", phase0, phase1));
          if (sd_valid === 1'b1 && sd_now !== '0)
            fail($sformatf("beat 0x%06h with cleared coefficients, zero expected", sd_now));
          if (sd_valid === 1'b1)
            zero_checks++;
        end
        if (watch_phase && phase_change_edge < 0 &&
            (phase0 !== last_phase0 || phase1 !== last_phase1))
          phase_change_edge = edge_count;
        step_index++;
      end else begin
        if (phase0 !== last_phase0 || phase1 !== last_phase1)
          fail($sformatf("phase codes moved from %0d %0d to %0d %0d on a held edge",
                         last_phase0, last_phase1, phase0, phase1));
        if (sd_valid !== 1'b0)
          fail("sd_valid high on a held edge");
        held_checks++;
      end
      if (sd_valid !== 1'b1 && sd_now !== last_sd)
        fail($sformatf("sd_ outputs changed from 0x%06h to 0x%06h with sd_valid low", last_sd, sd_now));
      last_phase0 = phase0;
      last_phase1 = phase1;
      last_sd = sd_now;
    end
  end

endmodule
