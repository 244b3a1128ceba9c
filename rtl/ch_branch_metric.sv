// ============================================================================
// ch_branch_metric.sv : y copies and sixty-four branch metrics
// ============================================================================

module ch_branch_metric (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0]       run,
  input  logic [9:0]       y0,
  input  logic [9:0]       y1,
  input  logic [63:0][9:0] expected0,
  input  logic [63:0][9:0] expected1,
  output logic [63:0][9:0] branch_metric,
  output logic [9:0]       y0_loop,
  output logic [9:0]       y1_loop
);

  logic [3:0]      quadrant_clk;
  logic [3:0][9:0] y0_copy;
  logic [3:0][9:0] y1_copy;

  // One copy of each y per ACS butterfly {br[4], br[1]}
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    logic [9:0] y0_register;
    logic [9:0] y1_register;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (run[quadrant]),
      .test_enable (scan_en),
      .gated_clk   (quadrant_clk[quadrant])
    );

    always_ff @(posedge quadrant_clk[quadrant]) begin
      if (rst) begin
        y0_register <= '0;
        y1_register <= '0;
      end else begin
        y0_register <= y0;
        y1_register <= y1;
      end
    end

    assign y0_copy[quadrant] = y0_register;
    assign y1_copy[quadrant] = y1_register;
  end

  // Copies of butterfly 0 also feed the timing loops
  assign y0_loop = y0_copy[0];
  assign y1_loop = y1_copy[0];

  // Error units and metrics
  for (genvar branch = 0; branch < 64; branch++) begin : g_branch
    localparam logic [5:0] B = branch;
    localparam logic [1:0] QUADRANT = {B[4], B[1]};

    logic [10:0] square0;
    logic [10:0] square1;
    logic [11:0] total;
    logic [9:0]  metric_register;

    ch_dp_error u_error0 (
      .sample   (y0_copy[QUADRANT]),
      .expected (expected0[branch]),
      .square   (square0)
    );

    ch_dp_error u_error1 (
      .sample   (y1_copy[QUADRANT]),
      .expected (expected1[branch]),
      .square   (square1)
    );

    assign total = {1'b0, square0} + {1'b0, square1};

    always_ff @(posedge quadrant_clk[QUADRANT]) begin
      if (rst) begin
        metric_register <= '0;
      end else begin
        metric_register <= 10'(total >> 2);
      end
    end

    assign branch_metric[branch] = metric_register;
  end

endmodule
