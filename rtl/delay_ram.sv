// ============================================================================
// delay_ram.sv : sample delay memories with read capture
// ============================================================================

module delay_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        active,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [59:0] write_data0,
  input  logic [59:0] write_data1,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [59:0] read_data0,
  output logic [59:0] read_data1
);

  logic        write_pin;
  logic        read_pin;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro0;
  logic [63:0] macro1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_last;
  logic        capture_clk;
  logic [59:0] capture0;
  logic [59:0] capture1;

  // Enables off during shift
  assign write_pin = write_enable & ~scan_en;
  assign read_pin = read_enable & ~scan_en;

  // Reader 0
  fakeregfile_64x64 u_delay_ram0 (
    .wclk      (clk),
    .wen_in    (write_pin),
    .waddr_in  (write_address),
    .wdata_in  ({4'd0, write_data0}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_pin),
    .raddr_in  (read_address),
    .rdata_out (macro0)
  );

  // Reader 1
  fakeregfile_64x64 u_delay_ram1 (
    .wclk      (clk),
    .wen_in    (write_pin),
    .waddr_in  (write_address),
    .wdata_in  ({4'd0, write_data1}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_pin),
    .raddr_in  (read_address),
    .rdata_out (macro1)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // Same scheme as the survivor memories. Bits 63 to 60 carry no sample and
  // are not captured.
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
    capture0 <= macro0[59:0];
    capture1 <= macro1[59:0];
  end

  assign read_data0 = read_last ? macro0[59:0] : capture0;
  assign read_data1 = read_last ? macro1[59:0] : capture1;

endmodule
