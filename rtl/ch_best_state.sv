// ============================================================================
// ch_best_state.sv : two-level best path metric search, one-hot
// ============================================================================

module ch_best_state (
  input  logic [15:0][11:0] path_metric,
  output logic [15:0]       best
);

  logic [3:0][3:0]  group_winner;
  logic [3:0][11:0] group_metric;
  logic [3:0]       final_winner;

  // All pairs within each group of four states
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [11:0] winner_metric;

    ch_dp_select4 u_select (
      .metric (path_metric[4*group +: 4]),
      .winner (group_winner[group])
    );

    always_comb begin
      winner_metric = '0;
      for (int i = 0; i < 4; i++) begin
        winner_metric = winner_metric | (path_metric[4*group+i] & {12{group_winner[group][i]}});
      end
    end

    assign group_metric[group] = winner_metric;
  end

  // All pairs of the group winners
  ch_dp_select4 u_final (
    .metric (group_metric),
    .winner (final_winner)
  );

  for (genvar state = 0; state < 16; state++) begin : g_best
    assign best[state] = final_winner[state/4] & group_winner[state/4][state%4];
  end

endmodule
