// ============================================================================
// fab_ahb.sv : AHB-Lite slave, registers and zone memory port
// ============================================================================

module fab_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        rst,
  input  logic        busy,
  input  logic        request,
  input  logic        acknowledge,
  input  logic        channel_reset,
  input  logic        copying,
  input  logic [4:0]  zone,
  output logic        command,
  output logic        memory_read,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data
);

  localparam logic [31:0] IDENTITY = 32'h54444D52;

  typedef enum logic [2:0] {
    RESPONSE_IDLE,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_SECOND,
    RESPONSE_COPY_WAIT,
    RESPONSE_READ_ISSUE,
    RESPONSE_READ_CAPTURE,
    RESPONSE_WRITE_LOW,
    RESPONSE_WRITE_HIGH
  } response_t;

  logic        reset_n;
  logic        error_first;
  response_t   state;
  response_t   next_state;
  response_t   memory_state;
  logic        transfer;
  logic        take;
  logic        zone_window;
  logic        register_hit;
  logic        command_write;
  logic        refused;
  logic        register_read;
  logic [31:0] register_data;
  logic        access_write;
  logic        access_upper;
  logic [31:0] holding;

  // Reset synchroniser
  sync_2ff u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  assign rst = ~reset_n;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign zone_window = ahb_haddr[11];
  assign register_hit = ~zone_window & (ahb_haddr[10:4] == 7'd0) & (ahb_haddr[1:0] == 2'd0)
                      & (ahb_haddr[3:2] != 2'd3);
  assign command_write = register_hit & ahb_hwrite & (ahb_haddr[3:2] == 2'd2);

  // Every transfer during the fabric reset is refused, synchroniser cycles
  // included, because the slave cannot stall an address phase.
  assign refused = rst | (ahb_hsize != 3'd2) | ~(zone_window | register_hit)
                 | (command_write & (busy | channel_reset));

  // ==========================================================================
  // Response
  // ==========================================================================

  // The response flops are not cleared by the reset, so that they answer
  // ERROR while it lasts. In reset only ERROR or idle follow, from the
  // transfer and the error_first flop alone, so the response is known after
  // two reset cycles from any power-up state.
  always_comb begin
    case ({access_write, access_upper})
      2'b11:   memory_state = RESPONSE_WRITE_HIGH;
      2'b10:   memory_state = RESPONSE_WRITE_LOW;
      default: memory_state = RESPONSE_READ_ISSUE;
    endcase
  end

  always_comb begin
    take = 1'b0;
    if (rst) begin
      take = transfer;
      if (transfer) begin
        next_state = RESPONSE_ERROR_FIRST;
      end
      else if (error_first) begin
        next_state = RESPONSE_ERROR_SECOND;
      end
      else begin
        next_state = RESPONSE_IDLE;
      end
    end
    else begin
      case (state)
        RESPONSE_ERROR_FIRST: begin
          next_state = RESPONSE_ERROR_SECOND;
        end
        RESPONSE_COPY_WAIT: begin
          next_state = copying ? RESPONSE_COPY_WAIT : memory_state;
        end
        RESPONSE_READ_ISSUE: begin
          next_state = RESPONSE_READ_CAPTURE;
        end
        RESPONSE_READ_CAPTURE: begin
          next_state = RESPONSE_IDLE;
        end
        default: begin
          take = transfer;
          if (!transfer || (!zone_window && !refused)) begin
            next_state = RESPONSE_IDLE;
          end
          else if (refused) begin
            next_state = RESPONSE_ERROR_FIRST;
          end
          else if (copying) begin
            next_state = RESPONSE_COPY_WAIT;
          end
          else if (!ahb_hwrite) begin
            next_state = RESPONSE_READ_ISSUE;
          end
          else if (ahb_haddr[2]) begin
            next_state = RESPONSE_WRITE_HIGH;
          end
          else begin
            next_state = RESPONSE_WRITE_LOW;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state <= next_state;
    error_first <= rst ? transfer : (next_state == RESPONSE_ERROR_FIRST);
    ahb_hreadyout <= (next_state == RESPONSE_IDLE) | (next_state == RESPONSE_ERROR_SECOND)
                   | (next_state == RESPONSE_WRITE_LOW) | (next_state == RESPONSE_WRITE_HIGH);
    ahb_hresp <= (next_state == RESPONSE_ERROR_FIRST) | (next_state == RESPONSE_ERROR_SECOND);
  end

  assign command = take & command_write & ~refused;

  // ==========================================================================
  // Zone memory access
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (take) begin
      memory_address <= ahb_haddr[10:3];
      access_upper <= ahb_haddr[2];
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESPONSE_WRITE_LOW) begin
      holding <= ahb_hwdata;
    end
  end

  // The upper half writes the whole word at the end of its data phase
  assign memory_read = state == RESPONSE_READ_ISSUE;
  assign memory_write = state == RESPONSE_WRITE_HIGH;
  assign memory_write_data = {ahb_hwdata, holding};

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (ahb_haddr[3:2])
      2'd0:    register_data = IDENTITY;
      2'd1:    register_data = {19'd0, zone, 4'd0, channel_reset, acknowledge, request, busy};
      default: register_data = {27'd0, zone};
    endcase
  end

  assign register_read = take & ~zone_window & ~ahb_hwrite & ~refused;

  always_ff @(posedge clk) begin
    if (register_read) begin
      ahb_hrdata <= register_data;
    end
    else if (state == RESPONSE_READ_CAPTURE) begin
      ahb_hrdata <= access_upper ? memory_read_data[63:32] : memory_read_data[31:0];
    end
  end

endmodule
