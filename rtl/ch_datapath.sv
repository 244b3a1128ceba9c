// ============================================================================
// ch_datapath.sv : channel datapath core
// ============================================================================

module ch_datapath #(
  parameter int SELF_TAPS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   run,
  input  logic [7:0]   sample0,
  input  logic [7:0]   sample1,
  input  logic         apply,
  input  logic [511:0] staging,
  output logic [9:0]   y0,
  output logic [9:0]   y1,
  output logic [31:0]  dec,
  output logic [6:0]   phase0,
  output logic [6:0]   phase1
);

  logic load;

  logic [SELF_TAPS-1:0][7:0] self_taps0;
  logic [SELF_TAPS-1:0][7:0] self_taps1;
  logic [3:0][7:0]           cross_taps0;
  logic [3:0][7:0]           cross_taps1;
  logic [7:0]                gain_proportional0;
  logic [7:0]                gain_proportional1;
  logic [7:0]                gain_integral0;
  logic [7:0]                gain_integral1;
  logic [7:0]                gain_cross0;
  logic [7:0]                gain_cross1;
  logic [4:0]                delay0;
  logic [4:0]                delay1;
  logic [63:0][9:0]          expected0;
  logic [63:0][9:0]          expected1;

  logic [SELF_TAPS-1:0][7:0] line0;
  logic [SELF_TAPS-1:0][7:0] line1;
  logic [63:0][9:0]          branch_metric;
  logic [9:0]                y0_copy;
  logic [9:0]                y1_copy;
  logic [15:0][11:0]         path_metric;
  logic [15:0]               best;
  logic [5:0]                tentative;
  logic [11:0]               timing_error0;
  logic [11:0]               timing_error1;

  // Zone registers load on apply and clear on reset
  assign load = apply | rst;

  // ==========================================================================
  // Zone coefficients and expected values
  // ==========================================================================

  ch_coefficients #(
    .SELF_TAPS (SELF_TAPS),
    .READER    (0)
  ) u_coefficients0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .load              (load),
    .staging           (staging),
    .self_taps         (self_taps0),
    .cross_taps        (cross_taps0),
    .gain_proportional (gain_proportional0),
    .gain_integral     (gain_integral0),
    .gain_cross        (gain_cross0),
    .delay             (delay0)
  );

  ch_coefficients #(
    .SELF_TAPS (SELF_TAPS),
    .READER    (1)
  ) u_coefficients1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .load              (load),
    .staging           (staging),
    .self_taps         (self_taps1),
    .cross_taps        (cross_taps1),
    .gain_proportional (gain_proportional1),
    .gain_integral     (gain_integral1),
    .gain_cross        (gain_cross1),
    .delay             (delay1)
  );

  ch_expected u_expected0 (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .load     (load),
    .target   (staging[256 +: 48]),
    .expected (expected0)
  );

  ch_expected u_expected1 (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .load     (load),
    .target   (staging[320 +: 48]),
    .expected (expected1)
  );

  // ==========================================================================
  // Deskew and equalizer
  // ==========================================================================

  ch_deskew #(
    .SELF_TAPS (SELF_TAPS)
  ) u_deskew0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .run     (run[0]),
    .sample  (sample0),
    .delay   (delay0),
    .line    (line0)
  );

  ch_deskew #(
    .SELF_TAPS (SELF_TAPS)
  ) u_deskew1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .run     (run[0]),
    .sample  (sample1),
    .delay   (delay1),
    .line    (line1)
  );

  ch_equalizer #(
    .SELF_TAPS (SELF_TAPS)
  ) u_equalizer0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .run_product (run[1]),
    .run_sum     (run[2]),
    .run_output  (run[2]),
    .self_line   (line0),
    .cross_line  (line1[3:0]),
    .self_taps   (self_taps0),
    .cross_taps  (cross_taps0),
    .y           (y0)
  );

  ch_equalizer #(
    .SELF_TAPS (SELF_TAPS)
  ) u_equalizer1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .run_product (run[1]),
    .run_sum     (run[2]),
    .run_output  (run[2]),
    .self_line   (line1),
    .cross_line  (line0[3:0]),
    .self_taps   (self_taps1),
    .cross_taps  (cross_taps1),
    .y           (y1)
  );

  // ==========================================================================
  // Branch metrics and add-compare-select
  // ==========================================================================

  ch_branch_metric u_branch_metric (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .run           ({run[4], run[4], run[3], run[3]}),
    .y0            (y0),
    .y1            (y1),
    .expected0     (expected0),
    .expected1     (expected1),
    .branch_metric (branch_metric),
    .y0_loop       (y0_copy),
    .y1_loop       (y1_copy)
  );

  ch_acs u_acs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .run           ({run[6], run[6], run[5], run[5]}),
    .branch_metric (branch_metric),
    .path_metric   (path_metric),
    .decision      (dec)
  );

  // ==========================================================================
  // Tentative decisions
  // ==========================================================================

  ch_best_state u_best_state (
    .path_metric (path_metric),
    .best        (best)
  );

  ch_exchange u_exchange (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .run       (run[6]),
    .decision  (dec),
    .best      (best),
    .tentative (tentative)
  );

  // ==========================================================================
  // Timing loops
  // ==========================================================================

  ch_timing_loop u_timing_loop0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .run               (run[7]),
    .y_copy            (y0_copy),
    .tentative         (tentative),
    .expected          (expected0),
    .gain_proportional (gain_proportional0),
    .gain_integral     (gain_integral0),
    .gain_cross        (gain_cross0),
    .neighbour_error   (timing_error1),
    .timing_error      (timing_error0),
    .phase             (phase0)
  );

  ch_timing_loop u_timing_loop1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .run               (run[7]),
    .y_copy            (y1_copy),
    .tentative         (tentative),
    .expected          (expected1),
    .gain_proportional (gain_proportional1),
    .gain_integral     (gain_integral1),
    .gain_cross        (gain_cross1),
    .neighbour_error   (timing_error0),
    .timing_error      (timing_error1),
    .phase             (phase1)
  );

endmodule
