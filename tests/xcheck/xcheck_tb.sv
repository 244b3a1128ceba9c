// ============================================================================
// xcheck_tb.sv : unknown outputs after reset from power-up
// ============================================================================

`timescale 1ns/10ps

module xcheck_tb;

  localparam real         CH_PERIOD  = 1.176;
  localparam real         FAB_PERIOD = 2.5;
  localparam int          ACTIVE     = 400;
  localparam logic [31:0] ID_VALUE   = 32'h54444D52;

  logic        clk_ch    = 0;
  logic        clk_fab   = 0;
  logic        rst_ch_n  = 0;
  logic        rst_fab_n = 0;
  logic        fmt_hold  = 1;
  logic        ahb_hsel  = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;

  wire  [6:0]  afe_phase0;
  wire  [6:0]  afe_phase1;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         sd_valid;
  wire         sd_bit0;
  wire         sd_bit1;
  wire  [9:0]  sd_sample0;
  wire  [9:0]  sd_sample1;
  wire  [15:0] scan_out;

  always #(CH_PERIOD / 2.0) clk_ch = ~clk_ch;

  initial begin
    #0.3;
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  tdmr dut (
    .afe_sample0   (8'd0),
    .afe_sample1   (8'd0),
    .afe_phase0    (afe_phase0),
    .afe_phase1    (afe_phase1),
    .fmt_hold      (fmt_hold),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .sd_valid      (sd_valid),
    .sd_bit0       (sd_bit0),
    .sd_bit1       (sd_bit1),
    .sd_sample0    (sd_sample0),
    .sd_sample1    (sd_sample1),
    .clk_ch        (clk_ch),
    .clk_fab       (clk_fab),
    .rst_ch_n      (rst_ch_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int OUTPUTS = 9;

  string names [OUTPUTS] = '{"afe_phase0", "afe_phase1", "sd_valid", "ahb_hreadyout", "ahb_hresp",
                             "sd_bit0", "sd_bit1", "sd_sample0", "sd_sample1"};
  int    unknown [OUTPUTS];
  int    samples [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    value_errors = 0;
  bit    checking = 0;
  bit    beats_seen = 0;

  task automatic observe(input int index, input logic [9:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] value, input logic [31:0] wanted);
    if (value !== wanted) begin
      if (value_errors < 10)
        $display("XCHECK %s is %h at %0.3f ns, %h expected", what, value, $realtime, wanted);
      value_errors++;
    end
  endtask

  // Outputs are read on the falling edge of their own clock.
  always @(negedge clk_ch) begin
    if (checking) begin
      observe(0, 10'(afe_phase0));
      observe(1, 10'(afe_phase1));
      observe(2, 10'(sd_valid));
      observe(5, 10'(sd_bit0));
      observe(6, 10'(sd_bit1));
      observe(7, sd_sample0);
      observe(8, sd_sample1);

      // No zone set is applied, so the phase codes stay at mid-scale and
      // the decision outputs keep their reset value until the first beat.
      expect_value("afe_phase0", 32'(afe_phase0), 32'd64);
      expect_value("afe_phase1", 32'(afe_phase1), 32'd64);
      if (sd_valid === 1'b1)
        beats_seen = 1;
      if (!beats_seen)
        expect_value("sd_ outputs", 32'({sd_bit0, sd_bit1, sd_sample0, sd_sample1}), 32'd0);
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      observe(3, 10'(ahb_hreadyout));
      observe(4, 10'(ahb_hresp));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic read_id();
    @(negedge clk_fab);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(negedge clk_fab);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    expect_value("ahb_hreadyout in the read", 32'(ahb_hreadyout), 32'd1);
    @(negedge clk_fab);
    expect_value("ahb_hrdata of ID", ahb_hrdata, ID_VALUE);
  endtask

  initial begin
    int failures;

    foreach (unknown[index]) begin
      unknown[index] = 0;
      samples[index] = 0;
    end

    // Both resets from time zero at their minimum lengths
    fork
      begin
        repeat (4)
          @(negedge clk_fab);
        rst_fab_n = 1;
      end
      begin
        repeat (8)
          @(negedge clk_ch);
        rst_ch_n = 1;
      end
    join
    checking = 1;

    // Held, then active with zero samples past the first beats
    repeat (16)
      @(negedge clk_ch);
    expect_value("ahb_hreadyout when idle", 32'(ahb_hreadyout), 32'd1);
    expect_value("ahb_hresp when idle", 32'(ahb_hresp), 32'd0);
    fmt_hold = 0;
    fork
      repeat (ACTIVE)
        @(negedge clk_ch);
      read_id();
    join
    if (!beats_seen)
      expect_value("sd_valid within the active window", 32'(sd_valid), 32'd1);
    checking = 0;

    failures = value_errors > 0;
    foreach (names[index]) begin
      failures += unknown[index] > 0;
      if (unknown[index] > 0)
        $display("XCHECK output %-13s unknown in %0d of %0d samples, first at %0.3f ns", names[index],
                 unknown[index], samples[index], first_unknown[index]);
      else
        $display("XCHECK output %-13s known in all %0d samples", names[index], samples[index]);
    end
    $display("XCHECK value errors %0d", value_errors);
    if (failures == 0)
      $display("XCHECK PASS");
    else begin
      $display("XCHECK FAIL");
      $error("xcheck_tb: unknown outputs or wrong values after reset");
    end
    $finish;
  end

endmodule
