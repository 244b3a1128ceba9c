// ============================================================================
// ch_coefficients.sv : zone coefficient registers of one reader
// ============================================================================

module ch_coefficients #(
  parameter int SELF_TAPS = 8,
  parameter int READER    = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      load,
  input  logic [511:0]              staging,
  output logic [SELF_TAPS-1:0][7:0] self_taps,
  output logic [3:0][7:0]           cross_taps,
  output logic [7:0]                gain_proportional,
  output logic [7:0]                gain_integral,
  output logic [7:0]                gain_cross,
  output logic [4:0]                delay
);

  // Byte positions in the staged zone set
  localparam int SELF_BYTE  = 12 * READER;
  localparam int CROSS_BYTE = 24 + 4 * READER;
  localparam int LOOP_BYTE  = 48 + 4 * READER;

  logic       gated_clk;
  logic [4:0] delay_field;
  logic [4:0] delay_limited;

  // Open on apply and on reset
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Delays above 16 act as 16
  assign delay_field = staging[8*(LOOP_BYTE+3) +: 5];
  assign delay_limited = (delay_field > 5'd16) ? 5'd16 : delay_field;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      self_taps <= '0;
      cross_taps <= '0;
      gain_proportional <= '0;
      gain_integral <= '0;
      gain_cross <= '0;
      delay <= '0;
    end else begin
      for (int i = 0; i < SELF_TAPS; i++) begin
        self_taps[i] <= staging[8*(SELF_BYTE+i) +: 8];
      end
      for (int i = 0; i < 4; i++) begin
        cross_taps[i] <= staging[8*(CROSS_BYTE+i) +: 8];
      end
      gain_proportional <= staging[8*LOOP_BYTE +: 8];
      gain_integral <= staging[8*(LOOP_BYTE+1) +: 8];
      gain_cross <= staging[8*(LOOP_BYTE+2) +: 8];
      delay <= delay_limited;
    end
  end

endmodule
