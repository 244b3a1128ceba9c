// ============================================================================
// ch_traceback.sv : survivor traceback and reorder buffer
// ============================================================================

module ch_traceback (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  run,
  input  logic        active,
  input  logic [31:0] dec,
  output logic [1:0]  survivor_write,
  output logic [6:0]  survivor_write_address,
  output logic [63:0] survivor_write_data,
  output logic        survivor_read,
  output logic [6:0]  survivor_read_address,
  input  logic [63:0] survivor_even,
  input  logic [63:0] survivor_odd,
  output logic        beat,
  output logic        sd_valid,
  output logic        sd_bit0,
  output logic        sd_bit1
);

  // The core shows dec of step k after active edge k+6, so active edge 0
  // sees step -7, which is 505 modulo 512.
  localparam logic [8:0] FIRST_STEP = 9'd505;

  logic        control_clk;
  logic        reorder_clk;

  logic [8:0]  step;
  logic [31:0] dec_even;

  logic        block_end;
  logic        start;
  logic        history;
  logic        tracing;
  logic        decoding;
  logic [6:0]  read_address;
  logic        consume;
  logic        consume_decode;
  logic [5:0]  consume_group;

  logic [3:0]  state3;
  logic [1:0]  choice3;
  logic [1:0]  choice2;
  logic [1:0]  choice1;
  logic [1:0]  choice0;
  logic [3:0]  next_state;
  logic [7:0]  decoded;
  logic        reorder_write;
  logic [5:0]  reorder_group;

  logic [7:0]  reorder [64];
  logic [7:0]  output_step;
  logic [1:0]  output_bits;

  // Choice of the state {early[1], late[1], early[0], late[0]}. The four
  // candidates are picked by the early bits while the late bits settle.
  function automatic logic [1:0] choose(input logic [31:0] decisions, input logic [1:0] early,
                                        input logic [1:0] late);
    logic [1:0] candidate [4];
    for (int value = 0; value < 4; value++) begin
      candidate[value] = decisions[{early[1], 1'(value >> 1), early[0], 1'(value), 1'b0} +: 2];
    end
    return candidate[late];
  endfunction

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (run[0]),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_reorder_gate (
    .clk         (clk),
    .enable      (run[1]),
    .test_enable (scan_en),
    .gated_clk   (reorder_clk)
  );

  // ==========================================================================
  // Survivor write
  // ==========================================================================

  always_ff @(posedge control_clk) begin
    if (rst) begin
      step <= FIRST_STEP;
    end
    else begin
      step <= step + 9'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    dec_even <= dec;
  end

  // A word is written with its odd step, to memory (step >> 1) mod 2
  assign survivor_write[0] = active & step[0] & ~step[1];
  assign survivor_write[1] = active & step[0] & step[1];
  assign survivor_write_address = step[8:2];
  assign survivor_write_data = {dec, dec_even};

  // ==========================================================================
  // Traceback control
  // ==========================================================================

  // Block 0 has no block before it to decode, so the first traceback
  // follows block 1. The end seen at step 511 right after reset belongs to
  // the negative steps and is skipped the same way.
  assign block_end = step[6:0] == 7'h7F;
  assign start = block_end & history;

  assign survivor_read = active & tracing;
  assign survivor_read_address = read_address;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      history <= 1'b0;
      tracing <= 1'b0;
      consume <= 1'b0;
      reorder_write <= 1'b0;
    end
    else begin
      if (block_end && step[8:7] == 2'd0) begin
        history <= 1'b1;
      end

      // Merge 32 words, then decode 32
      if (start) begin
        tracing <= 1'b1;
      end
      else if (tracing && read_address[4:0] == 5'd0) begin
        tracing <= ~decoding;
      end

      consume <= tracing;
      reorder_write <= consume & consume_decode;
    end
  end

  always_ff @(posedge control_clk) begin
    if (start) begin
      read_address <= step[8:2];
      decoding <= 1'b0;
    end
    else if (tracing) begin
      read_address <= read_address - 7'd1;
      if (read_address[4:0] == 5'd0) begin
        decoding <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    consume_decode <= decoding;
    consume_group <= read_address[5:0];
    reorder_group <= consume_group;
  end

  // ==========================================================================
  // Four steps a cycle
  // ==========================================================================

  // state3 is the state at step 4a+3. A traceback step from state s moves to
  // {s[2], j[1], s[0], j[0]} with j = dec[s], so after two steps the state
  // is made of the two choices alone.
  assign choice3 = survivor_odd[32 + {state3, 1'b0} +: 2];
  assign choice2 = choose(survivor_odd[31:0], {state3[2], state3[0]}, choice3);
  assign choice1 = choose(survivor_even[63:32], choice3, choice2);
  assign choice0 = choose(survivor_even[31:0], choice2, choice1);
  assign next_state = {choice1[1], choice0[1], choice1[0], choice0[0]};

  always_ff @(posedge control_clk) begin
    if (start) begin
      state3 <= 4'd0;
    end
    else if (consume) begin
      state3 <= next_state;
    end
  end

  // Bits {b0, b1} of steps 4a+3 down to 4a
  always_ff @(posedge control_clk) begin
    decoded <= {state3[3], state3[1], state3[2], state3[0], choice3, choice2};
  end

  // ==========================================================================
  // Reorder buffer and output
  // ==========================================================================

  always_ff @(posedge reorder_clk) begin
    if (reorder_write) begin
      reorder[reorder_group] <= decoded;
    end
  end

  assign output_bits = reorder[output_step[7:2]][{output_step[1:0], 1'b0} +: 2];

  // Beats start when block 0 is complete in the buffer, then one leaves on
  // every active edge
  always_ff @(posedge reorder_clk) begin
    if (rst) begin
      beat <= 1'b0;
      output_step <= 8'd0;
      sd_bit0 <= 1'b0;
      sd_bit1 <= 1'b0;
    end
    else begin
      if (reorder_write && reorder_group[4:0] == 5'd0) begin
        beat <= 1'b1;
      end
      if (beat) begin
        output_step <= output_step + 8'd1;
        sd_bit0 <= output_bits[1];
        sd_bit1 <= output_bits[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    sd_valid <= active & beat;
  end

endmodule
