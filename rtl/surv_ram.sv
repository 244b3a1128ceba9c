// ============================================================================
// surv_ram.sv : survivor memory pair with read capture
// ============================================================================

module surv_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        active,
  input  logic [1:0]  write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data_even,
  output logic [63:0] read_data_odd
);

  logic [1:0]  write_pin;
  logic        read_pin;
  logic [63:0] macro_even;
  logic [63:0] macro_odd;
  logic        read_last;
  logic        capture_clk;
  logic [63:0] capture_even;
  logic [63:0] capture_odd;

  // Enables off during shift
  assign write_pin = write_enable & ~{2{scan_en}};
  assign read_pin = read_enable & ~scan_en;

  // Even words
  fakeregfile_128x64 u_surv_ram0 (
    .wclk      (clk),
    .wen_in    (write_pin[0]),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_pin),
    .raddr_in  (read_address),
    .rdata_out (macro_even)
  );

  // Odd words
  fakeregfile_128x64 u_surv_ram1 (
    .wclk      (clk),
    .wen_in    (write_pin[1]),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_pin),
    .raddr_in  (read_address),
    .rdata_out (macro_odd)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // The macro output is only trusted in the cycle after its read edge. When
  // that edge is held, the capture register keeps the word for the next
  // active edge, and read_last selects it.
  always_ff @(posedge clk) begin
    read_last <= read_pin;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_last & ~active),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_even <= macro_even;
    capture_odd <= macro_odd;
  end

  assign read_data_even = read_last ? macro_even : capture_even;
  assign read_data_odd = read_last ? macro_odd : capture_odd;

endmodule
