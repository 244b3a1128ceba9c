// ============================================================================
// ch_expected.sv : sixty-four expected values of one reader
// ============================================================================

module ch_expected (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             load,
  input  logic [5:0][7:0]  target,
  output logic [63:0][9:0] expected
);

  logic gated_clk;

  // Staging holds still around the apply, so this logic has a two-period
  // maximum delay instead of a single channel cycle.

  // Pair p weighs G[2p] by branch bit 5-2p and G[2p+1] by branch bit 4-2p
  logic [2:0][8:0]   pair_sum;
  logic [2:0][8:0]   pair_difference;
  logic [7:0][9:0]   partial;
  logic [31:0][10:0] half;

  // Open on apply and on reset
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pair sums
  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    assign pair_sum[pair] = 9'($signed(target[2*pair]) + $signed(target[2*pair+1]));
    assign pair_difference[pair] = 9'($signed(target[2*pair]) - $signed(target[2*pair+1]));
  end

  // First two pairs, branch bit 5 set, index {br[4], br[3], br[2]}
  for (genvar index = 0; index < 8; index++) begin : g_partial
    localparam logic [2:0] I = index;

    logic [8:0] first;

    assign first = I[2] ? pair_sum[0] : pair_difference[0];

    if (I[1:0] == 2'b11) begin : g_plus_sum
      assign partial[index] = 10'($signed(first) + $signed(pair_sum[1]));
    end else if (I[1:0] == 2'b10) begin : g_plus_difference
      assign partial[index] = 10'($signed(first) + $signed(pair_difference[1]));
    end else if (I[1:0] == 2'b01) begin : g_minus_difference
      assign partial[index] = 10'($signed(first) - $signed(pair_difference[1]));
    end else begin : g_minus_sum
      assign partial[index] = 10'($signed(first) - $signed(pair_sum[1]));
    end
  end

  // Third pair, index br[4:0]
  for (genvar index = 0; index < 32; index++) begin : g_half
    localparam logic [4:0] I = index;

    if (I[1:0] == 2'b11) begin : g_plus_sum
      assign half[index] = 11'($signed(partial[I[4:2]]) + $signed(pair_sum[2]));
    end else if (I[1:0] == 2'b10) begin : g_plus_difference
      assign half[index] = 11'($signed(partial[I[4:2]]) + $signed(pair_difference[2]));
    end else if (I[1:0] == 2'b01) begin : g_minus_difference
      assign half[index] = 11'($signed(partial[I[4:2]]) - $signed(pair_difference[2]));
    end else begin : g_minus_sum
      assign half[index] = 11'($signed(partial[I[4:2]]) - $signed(pair_sum[2]));
    end
  end

  // The inverted branch pattern gives minus the sum. Negate before saturating,
  // because a sum of -512 must become 511.
  for (genvar index = 0; index < 32; index++) begin : g_expected
    logic signed [10:0] positive;
    logic signed [10:0] negative;
    logic [9:0]         positive_saturated;
    logic [9:0]         negative_saturated;
    logic [9:0]         positive_register;
    logic [9:0]         negative_register;

    assign positive = $signed(half[index]);
    assign negative = -$signed(half[31-index]);

    always_comb begin
      if (positive > 11'sd511) begin
        positive_saturated = 10'h1ff;
      end else if (positive < -11'sd512) begin
        positive_saturated = 10'h200;
      end else begin
        positive_saturated = positive[9:0];
      end
    end

    always_comb begin
      if (negative > 11'sd511) begin
        negative_saturated = 10'h1ff;
      end else if (negative < -11'sd512) begin
        negative_saturated = 10'h200;
      end else begin
        negative_saturated = negative[9:0];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        positive_register <= '0;
        negative_register <= '0;
      end else begin
        positive_register <= positive_saturated;
        negative_register <= negative_saturated;
      end
    end

    assign expected[32+index] = positive_register;
    assign expected[index] = negative_register;
  end

endmodule
