// ============================================================================
// ch_zone_apply.sv : zone request synchroniser and acknowledge
// ============================================================================

module ch_zone_apply (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic request,
  output logic apply,
  output logic acknowledge
);

  logic request_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // First held edge with the request seen
  assign apply = request_sync & ~acknowledge & hold & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end
    else if (apply) begin
      acknowledge <= 1'b1;
    end
    else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
