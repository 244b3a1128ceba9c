// ============================================================================
// ch_deskew.sv : reader deskew store and equalizer sample line
// ============================================================================

module ch_deskew #(
  parameter int SELF_TAPS = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      run,
  input  logic [7:0]                sample,
  input  logic [4:0]                delay,
  output logic [SELF_TAPS-1:0][7:0] line
);

  logic             gated_clk;
  logic [15:0][7:0] history;
  logic [15:0][7:0] window;
  logic [7:0]       selected;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Entry d holds the sample consumed d edges ago; the delay never exceeds 16
  assign window = {history[14:0], sample};
  assign selected = delay[4] ? history[15] : window[delay[3:0]];

  // Entry 0 of the line is the deskew output x[n]
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      history <= '0;
      line <= '0;
    end else begin
      history <= {history[14:0], sample};
      line <= {line[SELF_TAPS-2:0], selected};
    end
  end

endmodule
