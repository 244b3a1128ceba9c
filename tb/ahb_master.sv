// ============================================================================
// ahb_master.sv : AHB-Lite master tasks and response monitor
// ============================================================================

`timescale 1ns/1ps

module ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hready,
  input  logic        hresp
);

  import tdmr_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Transfer ring
  // --------------------------------------------------------------------------

  localparam int RING = 1024;

  logic [11:0] ring_addr      [RING];
  logic        ring_write     [RING];
  logic [31:0] ring_wdata     [RING];
  logic [2:0]  ring_size      [RING];
  int          ring_idle      [RING];
  bit          ring_done      [RING];
  logic [31:0] ring_rdata     [RING];
  bit          ring_error     [RING];
  int          ring_waits     [RING];
  longint      ring_addr_edge [RING];

  int     issue_index = 0;
  int     free_index  = 0;
  longint pushed      = 0;

  // The response flops have no reset, so the idle bus is judged only after
  // the first fabric reset has run.
  bit monitor_armed = 0;

  longint edge_count = 0;

  // times of the recent rising edges, by edge number
  localparam int EDGE_RING = 4096;

  realtime edge_time [EDGE_RING];

  always @(posedge clk) begin
    edge_time[int'((edge_count + 1) % EDGE_RING)] = $realtime;
    edge_count <= edge_count + 1;
  end

  function automatic realtime time_of_edge(input longint fabric_edge);
    return edge_time[int'(fabric_edge % EDGE_RING)];
  endfunction

  // --------------------------------------------------------------------------
  // Bus engine
  // --------------------------------------------------------------------------

  // Everything runs on the falling edge: the slave's outputs are read there
  // for the coming rising edge, and new inputs are driven there.
  bit          address_busy = 0;
  bit          data_busy    = 0;
  int          address_tag  = 0;
  int          data_tag     = 0;
  int          idle_left    = 0;
  bit          seen_ready   = 1;
  bit          seen_error   = 0;
  logic [31:0] seen_rdata   = 0;
  bit          error_first  = 0;
  bit          engine_live  = 0;

  initial begin
    hsel   = 0;
    haddr  = 0;
    htrans = 0;
    hwrite = 0;
    hsize  = 3'd2;
    hwdata = 0;
  end

  always @(negedge clk) begin
    bit error_first_now;

    // settle the rising edge just passed
    if (engine_live) begin
      error_first_now = !seen_ready && seen_error;
      if (error_first && !(seen_ready && seen_error))
        fail($sformatf("AHB ERROR response not completed in its second cycle (ready %0b resp %0b)",
                       seen_ready, seen_error));
      if (data_busy) begin
        if (seen_ready) begin
          if (seen_error && !error_first)
            fail($sformatf("AHB ERROR response to 0x%03h without the wait cycle", ring_addr[data_tag]));
          ring_error[data_tag]     = seen_error;
          ring_rdata[data_tag]     = seen_rdata;
          ring_done[data_tag]      = 1;
          data_busy = 0;
        end else
          ring_waits[data_tag]++;
      end else if (monitor_armed && !error_first && (!seen_ready || seen_error))
        fail($sformatf("AHB slave shows ready %0b resp %0b with no transfer in its data phase",
                       seen_ready, seen_error));
      error_first = error_first_now;
      if (address_busy && seen_ready) begin
        data_busy = 1;
        data_tag = address_tag;
        ring_addr_edge[data_tag] = edge_count;
        address_busy = 0;
      end
    end
    engine_live = 1;

    seen_ready = hready === 1'b1;
    seen_error = hresp !== 1'b0;
    seen_rdata = hrdata;

    // next address phase
    if (!address_busy) begin
      if (idle_left > 0)
        idle_left--;
      else if (issue_index != free_index) begin
        if (ring_idle[issue_index] > 0) begin
          idle_left = ring_idle[issue_index] - 1;
          ring_done[issue_index] = 1;
        end else begin
          address_busy = 1;
          address_tag = issue_index;
        end
        issue_index = (issue_index + 1) % RING;
      end
    end

    if (address_busy) begin
      hsel   <= 1'b1;
      htrans <= 2'b10;
      haddr  <= ring_addr[address_tag];
      hwrite <= ring_write[address_tag];
      hsize  <= ring_size[address_tag];
    end else begin
      hsel   <= 1'b0;
      htrans <= 2'b00;
      haddr  <= haddr;
      hwrite <= 1'b0;
      hsize  <= 3'd2;
    end
    if (data_busy && ring_write[data_tag])
      hwdata <= ring_wdata[data_tag];
  end

  // --------------------------------------------------------------------------
  // Tasks
  // --------------------------------------------------------------------------

  task automatic push(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                      input logic [2:0] size, output int tag);
    while ((free_index + 1) % RING == issue_index)
      @(negedge clk);
    tag = free_index;
    ring_addr[tag]      = addr;
    ring_write[tag]     = write;
    ring_wdata[tag]     = wdata;
    ring_size[tag]      = size;
    ring_idle[tag]      = 0;
    ring_done[tag]      = 0;
    ring_rdata[tag]     = 0;
    ring_error[tag]     = 0;
    ring_waits[tag]     = 0;
    ring_addr_edge[tag] = -1;
    free_index = (free_index + 1) % RING;
    pushed++;
  endtask

  task automatic push_idle(input int cycles);
    int tag;
    push(12'h000, 0, 0, 3'd2, tag);
    ring_idle[tag] = cycles;
  endtask

  function automatic int queued();
    return (free_index - issue_index + RING) % RING;
  endfunction

  task automatic wait_done(input int tag);
    int limit;
    limit = 400;
    while (!ring_done[tag] && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (!ring_done[tag])
      fail($sformatf("AHB transfer to 0x%03h never completed", ring_addr[tag]));
  endtask

  task automatic wait_all();
    int limit;
    limit = 4 * RING + 400;
    while ((issue_index != free_index || address_busy || data_busy || idle_left > 0) && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (limit == 0)
      fail("AHB transfers never drained");
  endtask

  task automatic access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error,
                        output int waits);
    int tag;
    push(addr, write, wdata, size, tag);
    wait_done(tag);
    rdata = ring_rdata[tag];
    error = ring_error[tag];
    waits = ring_waits[tag];
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    int waits;
    access(addr, 0, 0, 3'd2, rdata, error, waits);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    int waits;
    access(addr, 1, wdata, 3'd2, rdata, error, waits);
  endtask

endmodule
