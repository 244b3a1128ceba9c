// ============================================================================
// ch_exchange.sv : register exchange and tentative branch
// ============================================================================

module ch_exchange (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic [31:0] decision,
  input  logic [15:0] best,
  output logic [5:0]  tentative
);

  logic gated_clk;

  // Entries 0 to 2 of each state are kept; entry 3 is only read as it is formed
  logic [15:0][2:0][1:0] exchange;
  logic [15:0][2:1][1:0] shifted;
  logic [15:0][5:0]      branch;
  logic [5:0]            tentative_next;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam logic [3:0] S = state;

    logic [1:0]           choice;
    logic [3:0][2:0][1:0] predecessor_entries;
    logic [2:0][1:0]      survivor;

    assign choice = decision[2*state+1 -: 2];

    for (genvar j = 0; j < 4; j++) begin : g_predecessor
      localparam logic [1:0] J = j;
      localparam logic [3:0] PREDECESSOR = {S[2], J[1], S[0], J[0]};

      assign predecessor_entries[j] = exchange[PREDECESSOR];
    end

    // Entries of the surviving predecessor move up by one
    assign survivor = predecessor_entries[choice];
    assign shifted[state] = survivor[1:0];

    // New entries 1 to 3 as a branch index {b0, b0, b0, b1, b1, b1}
    assign branch[state] = {survivor[0][1], survivor[1][1], survivor[2][1],
                            survivor[0][0], survivor[1][0], survivor[2][0]};
  end

  // Branch of the best state
  always_comb begin
    tentative_next = '0;
    for (int state = 0; state < 16; state++) begin
      tentative_next = tentative_next | (branch[state] & {6{best[state]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      exchange <= '0;
      tentative <= '0;
    end else begin
      for (int state = 0; state < 16; state++) begin
        exchange[state] <= {shifted[state], decision[2*state+1 -: 2]};
      end
      tentative <= tentative_next;
    end
  end

endmodule
