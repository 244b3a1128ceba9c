// ============================================================================
// zone_ram.sv : zone memory wrapper
// ============================================================================

module zone_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_zone_ram (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write_enable & ~scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
