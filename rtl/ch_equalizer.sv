// ============================================================================
// ch_equalizer.sv : one reader's self and cross FIR
// ============================================================================

module ch_equalizer #(
  parameter int SELF_TAPS = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      run_product,
  input  logic                      run_sum,
  input  logic                      run_output,
  input  logic [SELF_TAPS-1:0][7:0] self_line,
  input  logic [3:0][7:0]           cross_line,
  input  logic [SELF_TAPS-1:0][7:0] self_taps,
  input  logic [3:0][7:0]           cross_taps,
  output logic [9:0]                y
);

  localparam int TERMS = SELF_TAPS + 4;

  // Exact range of the tap sum, from products of at most 2^14
  localparam int SUM_WIDTH = $clog2(TERMS * 16384 + 1) + 1;

  // Bits below 5 cannot reach the rounded result, so they are not kept
  localparam int KEPT_WIDTH = SUM_WIDTH - 5;
  localparam int ROUNDED_WIDTH = KEPT_WIDTH - 1;

  logic product_clk;
  logic sum_clk;
  logic output_clk;

  logic [TERMS-1:0][15:0]          product;
  logic [TERMS-1:0][15:0]          product_next;
  logic signed [SUM_WIDTH-1:0]     total;
  logic signed [KEPT_WIDTH-1:0]    kept;
  logic signed [ROUNDED_WIDTH-1:0] rounded;
  logic [9:0]                      y_next;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (run_product),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (run_sum),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (run_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Products
  always_comb begin
    for (int i = 0; i < SELF_TAPS; i++) begin
      product_next[i] = 16'($signed(self_taps[i]) * $signed(self_line[i]));
    end
    for (int i = 0; i < 4; i++) begin
      product_next[SELF_TAPS+i] = 16'($signed(cross_taps[i]) * $signed(cross_line[i]));
    end
  end

  always_ff @(posedge product_clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

  // Tap sum
  always_comb begin
    total = '0;
    for (int i = 0; i < TERMS; i++) begin
      total = total + SUM_WIDTH'($signed(product[i]));
    end
  end

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      kept <= '0;
    end else begin
      kept <= total[SUM_WIDTH-1:5];
    end
  end

  // Round half up and saturate
  assign rounded = ROUNDED_WIDTH'((kept + KEPT_WIDTH'(1)) >>> 1);

  always_comb begin
    if (rounded > ROUNDED_WIDTH'(511)) begin
      y_next = 10'h1ff;
    end else if (rounded < -ROUNDED_WIDTH'(512)) begin
      y_next = 10'h200;
    end else begin
      y_next = rounded[9:0];
    end
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      y <= '0;
    end else begin
      y <= y_next;
    end
  end

endmodule
