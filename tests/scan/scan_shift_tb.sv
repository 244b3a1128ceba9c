// ============================================================================
// scan_shift_tb.sv : shift test of the stitched scan chains
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS  = 16;
  localparam int  REPEATS = 8;
  localparam int  BITS    = 6 + 4 * REPEATS;
  localparam real PERIOD  = 10.0;

  logic              clk_ch  = 0;
  logic              clk_fab = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length  [CHAINS];
  int invert  [CHAINS];
  int arrival [CHAINS];
  int matched [CHAINS];

  tdmr dut (
    .afe_sample0   (8'd0),
    .afe_sample1   (8'd0),
    .afe_phase0    (),
    .afe_phase1    (),
    .fmt_hold      (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .sd_valid      (),
    .sd_bit0       (),
    .sd_bit1       (),
    .sd_sample0    (),
    .sd_sample1    (),
    .clk_ch        (clk_ch),
    .clk_fab       (clk_fab),
    .rst_ch_n      (1'b1),
    .rst_fab_n     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Marker, chain number, then 0011 repeated
  function automatic logic pattern(input int chain, input int index);
    if (index == 0)
      return 1'b1;
    if (index <= 4)
      return chain[4 - index];
    if (index == 5)
      return 1'b0;
    if (index < BITS)
      return ((index - 6) % 4) >= 2;
    return 1'b0;
  endfunction

  initial begin
    int longest;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL");
        $error("scan_shift_tb: no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      arrival[chain] = -1;
      matched[chain] = 0;
    end

    // Inputs change with the clock low, and outputs are read late in the
    // high phase.
    for (int edge_number = 1; edge_number <= longest + BITS; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, edge_number - 1);
      #(PERIOD / 2.0);
      clk_ch = 1;
      clk_fab = 1;
      #(PERIOD / 2.0 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_number - length[chain];
        if (arrival[chain] < 0 && !$isunknown(scan_out[chain]))
          arrival[chain] = edge_number;
        if (index >= 0 && index < BITS && scan_out[chain] === (pattern(chain, index) ^ invert[chain][0]))
          matched[chain]++;
      end
      #0.1;
      clk_ch = 0;
      clk_fab = 0;
    end

    // The cells start unknown, so known data must first leave a chain
    // exactly at its length.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = arrival[chain] == length[chain] && matched[chain] == BITS;
      failures += !good;
      $display("SCAN chain %0d arrival %0d matched %0d of %0d %s", chain, arrival[chain], matched[chain], BITS,
               good ? "PASS" : "FAIL");
    end
    if (failures == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL");
      $error("scan_shift_tb: %0d chains missed the pattern", failures);
    end
    $finish;
  end

endmodule
