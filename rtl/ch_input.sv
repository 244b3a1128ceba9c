// ============================================================================
// ch_input.sv : channel port flops, hold copies and reset
// ============================================================================

module ch_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] afe_sample0,
  input  logic [7:0] afe_sample1,
  input  logic       fmt_hold,
  output logic [7:0] sample0,
  output logic [7:0] sample1,
  output logic       reset_n,
  output logic       rst,
  output logic       hold,
  output logic       active,
  output logic [7:0] run
);

  logic [7:0] hold_copy;

  // Reset synchroniser
  sync_2ff u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  assign rst = ~reset_n;

  // Port flops
  always_ff @(posedge clk) begin
    sample0 <= afe_sample0;
    sample1 <= afe_sample1;
    hold <= fmt_hold;
  end

  // Eight equal hold flops, each driving its own share of the hold clock
  // gates, so that every gate enable arrives within the next cycle.
  always_ff @(posedge clk) begin
    hold_copy <= {8{fmt_hold}};
  end

  // Gate enables and active edge
  assign run = ~hold_copy | {8{rst}};
  assign active = ~hold & ~rst;

endmodule
