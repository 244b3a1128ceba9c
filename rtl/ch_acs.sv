// ============================================================================
// ch_acs.sv : sixteen-state add-compare-select
// ============================================================================

module ch_acs (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        run,
  input  logic [63:0][9:0]  branch_metric,
  output logic [15:0][11:0] path_metric,
  output logic [31:0]       decision
);

  logic [3:0] butterfly_clk;

  // One gate per butterfly {s[2], s[0]}
  for (genvar butterfly = 0; butterfly < 4; butterfly++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (run[butterfly]),
      .test_enable (scan_en),
      .gated_clk   (butterfly_clk[butterfly])
    );
  end

  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam logic [3:0] S = state;
    localparam logic [1:0] BUTTERFLY = {S[2], S[0]};

    logic [3:0][11:0] candidate;
    logic [3:0]       winner;
    logic [11:0]      survivor;
    logic [11:0]      metric_register;
    logic [1:0]       decision_register;

    // Candidates from the four predecessors
    for (genvar j = 0; j < 4; j++) begin : g_candidate
      localparam logic [1:0] J = j;
      localparam logic [3:0] PREDECESSOR = {S[2], J[1], S[0], J[0]};
      localparam logic [5:0] BRANCH = {S[3], S[2], J[1], S[1], S[0], J[0]};

      assign candidate[j] = path_metric[PREDECESSOR] + {2'b00, branch_metric[BRANCH]};
    end

    ch_dp_select4 u_select (
      .metric (candidate),
      .winner (winner)
    );

    // One-hot select
    always_comb begin
      survivor = '0;
      for (int j = 0; j < 4; j++) begin
        survivor = survivor | (candidate[j] & {12{winner[j]}});
      end
    end

    always_ff @(posedge butterfly_clk[BUTTERFLY]) begin
      if (rst) begin
        metric_register <= '0;
        decision_register <= '0;
      end else begin
        metric_register <= survivor;
        decision_register <= {winner[2] | winner[3], winner[1] | winner[3]};
      end
    end

    assign path_metric[state] = metric_register;
    assign decision[2*state+1 -: 2] = decision_register;
  end

endmodule
