// ============================================================================
// ch_timing_loop.sv : Mueller-Muller detector and second-order loop
// ============================================================================

module ch_timing_loop (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             run,
  input  logic [9:0]       y_copy,
  input  logic [5:0]       tentative,
  input  logic [63:0][9:0] expected,
  input  logic [7:0]       gain_proportional,
  input  logic [7:0]       gain_integral,
  input  logic [7:0]       gain_cross,
  input  logic [11:0]      neighbour_error,
  output logic [11:0]      timing_error,
  output logic [6:0]       phase
);

  logic gated_clk;

  // y_delay[i] is y taken i+1 edges after its branch-metric copy
  logic [7:0][9:0]    y_delay;
  logic [9:0]         decided;
  logic [19:0]        lagged_product;
  logic signed [19:0] detector_difference;
  logic signed [18:0] proportional_product;
  logic signed [18:0] integral_product;
  logic signed [18:0] neighbour_product;
  logic [14:0]        proportional;
  logic [11:0]        integral;
  logic [19:0]        frequency;
  logic [19:0]        phase_accumulator;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Timing error; the range of z fits 12 bits
  assign detector_difference = 20'($signed(lagged_product) - $signed(y_delay[7]) * $signed(decided));

  // Loop filter products, each within 19 bits
  assign proportional_product = 19'($signed(gain_proportional) * $signed(timing_error));
  assign integral_product = 19'($signed(gain_integral) * $signed(timing_error));
  assign neighbour_product = 19'($signed(gain_cross) * $signed(neighbour_error));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      y_delay <= '0;
      decided <= '0;
      lagged_product <= '0;
      timing_error <= '0;
      proportional <= '0;
      integral <= '0;
      frequency <= '0;
      phase_accumulator <= 20'h80000;
      phase <= 7'd64;
    end else begin
      y_delay <= {y_delay[6:0], y_copy};

      // Decisions of the tentative path and detector product
      decided <= expected[tentative];
      lagged_product <= 20'($signed(y_delay[5]) * $signed(decided));

      timing_error <= 12'(detector_difference >>> 8);

      proportional <= 15'(proportional_product >>> 4);
      integral <= 12'((integral_product >>> 8) + (neighbour_product >>> 8));

      // Phase adds the frequency before this update
      frequency <= frequency + 20'($signed(integral));
      phase_accumulator <= phase_accumulator + frequency + 20'($signed(proportional));

      phase <= phase_accumulator[19:13];
    end
  end

endmodule
