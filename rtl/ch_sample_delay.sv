// ============================================================================
// ch_sample_delay.sv : equalized sample delay to the decisions
// ============================================================================

module ch_sample_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic        active,
  input  logic [9:0]  y0,
  input  logic [9:0]  y1,
  input  logic        beat,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [59:0] write_data0,
  output logic [59:0] write_data1,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [59:0] read_data0,
  input  logic [59:0] read_data1,
  output logic [9:0]  sd_sample0,
  output logic [9:0]  sd_sample1
);

  // Word w is written at active edge 6w+5 and holds the samples of steps
  // 6w-4 to 6w+1. The beat of step m is loaded at edge m+329, so word w is
  // read at edge 6w+324, when the write address is 54 words ahead of it,
  // or 10 behind modulo 64.
  localparam logic [5:0] READ_OFFSET = 6'd10;

  logic        delay_clk;
  logic [2:0]  phase;
  logic [49:0] pack0;
  logic [49:0] pack1;
  logic [49:0] unpack0;
  logic [49:0] unpack1;
  logic        unload;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  // ==========================================================================
  // Word timing
  // ==========================================================================

  always_ff @(posedge delay_clk) begin
    if (rst) begin
      phase <= 3'd0;
      write_address <= 6'd0;
    end
    else begin
      if (phase == 3'd5) begin
        phase <= 3'd0;
        write_address <= write_address + 6'd1;
      end
      else begin
        phase <= phase + 3'd1;
      end
    end
  end

  assign write_enable = active & (phase == 3'd5);
  assign read_enable = active & (phase == 3'd0);
  assign read_address = write_address + READ_OFFSET;
  assign unload = phase == 3'd1;

  // ==========================================================================
  // Pack six samples a word
  // ==========================================================================

  // Oldest sample in the low bits, the sixth comes straight from y
  always_ff @(posedge delay_clk) begin
    pack0 <= {y0, pack0[49:10]};
    pack1 <= {y1, pack1[49:10]};
  end

  assign write_data0 = {y0, pack0};
  assign write_data1 = {y1, pack1};

  // ==========================================================================
  // Unpack and output
  // ==========================================================================

  always_ff @(posedge delay_clk) begin
    if (unload) begin
      unpack0 <= read_data0[59:10];
      unpack1 <= read_data1[59:10];
    end
    else begin
      unpack0 <= {10'd0, unpack0[49:10]};
      unpack1 <= {10'd0, unpack1[49:10]};
    end
  end

  always_ff @(posedge delay_clk) begin
    if (rst) begin
      sd_sample0 <= 10'd0;
      sd_sample1 <= 10'd0;
    end
    else if (beat) begin
      sd_sample0 <= unload ? read_data0[9:0] : unpack0[9:0];
      sd_sample1 <= unload ? read_data1[9:0] : unpack1[9:0];
    end
  end

endmodule
