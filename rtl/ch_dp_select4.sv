// ============================================================================
// ch_dp_select4.sv : smallest of four modulo metrics, one-hot
// ============================================================================

module ch_dp_select4 (
  input  logic [3:0][11:0] metric,
  output logic [3:0]       winner
);

  logic smaller_10;
  logic smaller_20;
  logic smaller_30;
  logic smaller_21;
  logic smaller_31;
  logic smaller_32;

  // Modulo compare, the sign of the 12-bit difference
  function automatic logic smaller(input logic [11:0] first, input logic [11:0] second);
    return 1'((first - second) >> 11);
  endfunction

  // All six pairs at once; smaller_ji means metric j is strictly below metric i
  assign smaller_10 = smaller(metric[1], metric[0]);
  assign smaller_20 = smaller(metric[2], metric[0]);
  assign smaller_30 = smaller(metric[3], metric[0]);
  assign smaller_21 = smaller(metric[2], metric[1]);
  assign smaller_31 = smaller(metric[3], metric[1]);
  assign smaller_32 = smaller(metric[3], metric[2]);

  // One-hot winner, ties to the lower index
  assign winner[0] = ~smaller_10 & ~smaller_20 & ~smaller_30;
  assign winner[1] = smaller_10 & ~smaller_21 & ~smaller_31;
  assign winner[2] = smaller_20 & smaller_21 & ~smaller_32;
  assign winner[3] = smaller_30 & smaller_31 & smaller_32;

endmodule
