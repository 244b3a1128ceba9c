// ============================================================================
// fakeram_256x64.sv : single-port memory model, 256 x 64
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // The output after an edge without a read is not defined. The model
  // inverts it, so that a design that reads it there fails its tests.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
