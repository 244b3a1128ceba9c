// ============================================================================
// fab_zone.sv : zone copy engine, staging and request
// ============================================================================

module fab_zone (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         command,
  input  logic [4:0]   command_zone,
  input  logic         channel_reset_n,
  input  logic         channel_acknowledge,
  output logic         busy,
  output logic         request,
  output logic         acknowledge,
  output logic         channel_reset,
  output logic         copying,
  output logic [4:0]   zone,
  input  logic         memory_read,
  input  logic         memory_write,
  input  logic [7:0]   memory_address,
  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  input  logic [63:0]  ram_read_data,
  output logic [511:0] staging
);

  logic       channel_ready;
  logic [3:0] copy_count;
  logic       copy_read;
  logic       copy_loaded;
  logic [2:0] copy_word;

  // ==========================================================================
  // Crossings from the channel
  // ==========================================================================

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (channel_acknowledge),
    .q   (acknowledge)
  );

  sync_2ff u_channel_reset_sync (
    .clk (clk),
    .d   (channel_reset_n),
    .q   (channel_ready)
  );

  assign channel_reset = ~channel_ready;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Count 15 is the command's data phase, counts 0 to 7 read the words,
  // counts 1 to 8 load them, and the request rises one cycle after the last
  // load so that the staging register has settled a full fabric cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      copying <= 1'b0;
      request <= 1'b0;
      zone <= 5'd0;
    end
    else begin
      if (command) begin
        busy <= 1'b1;
        copying <= 1'b1;
      end
      else if (copying && copy_count == 4'd9) begin
        copying <= 1'b0;
        request <= 1'b1;
      end
      else if (request && acknowledge) begin
        request <= 1'b0;
      end
      else if (busy && !copying && !request && !acknowledge) begin
        busy <= 1'b0;
      end

      if (copying && copy_count == 4'd15) begin
        zone <= command_zone;
      end
    end
  end

  // ==========================================================================
  // Copy engine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (command) begin
      copy_count <= 4'd15;
    end
    else if (copying) begin
      copy_count <= copy_count + 4'd1;
    end
  end

  assign copy_read = copying & ~copy_count[3];

  always_ff @(posedge clk) begin
    copy_loaded <= copy_read;
    copy_word <= copy_count[2:0];
  end

  // Zone memory port. AHB accesses wait while the copy runs.
  assign ram_enable = copy_read | memory_read | memory_write;
  assign ram_write = memory_write;
  assign ram_address = copying ? {zone, copy_count[2:0]} : memory_address;

  // ==========================================================================
  // Staging
  // ==========================================================================

  for (genvar word = 0; word < 8; word++) begin : g_staging
    logic        load_clk;
    logic [63:0] staged;

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (copying & copy_loaded & (copy_word == 3'(word))),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      staged <= ram_read_data;
    end

    assign staging[64*word +: 64] = staged;
  end

endmodule
