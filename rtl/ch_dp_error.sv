// ============================================================================
// ch_dp_error.sv : clipped squared error of one reader
// ============================================================================

module ch_dp_error (
  input  logic [9:0]  sample,
  input  logic [9:0]  expected,
  output logic [10:0] square
);

  logic signed [10:0] difference;
  logic signed [5:0]  error;

  assign difference = $signed({sample[9], sample}) - $signed({expected[9], expected});

  // Clip to -32 .. 31
  always_comb begin
    if (difference > 11'sd31) begin
      error = 6'sd31;
    end else if (difference < -11'sd32) begin
      error = -6'sd32;
    end else begin
      error = difference[5:0];
    end
  end

  assign square = 11'(error * error);

endmodule
