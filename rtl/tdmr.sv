// ============================================================================
// tdmr.sv : two-reader timing recovery and 2D detector
// ============================================================================

module tdmr #(
  parameter int SELF_TAPS = 12
) (
  input  logic [7:0]  afe_sample0,
  input  logic [7:0]  afe_sample1,
  output logic [6:0]  afe_phase0,
  output logic [6:0]  afe_phase1,
  input  logic        fmt_hold,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        sd_valid,
  output logic        sd_bit0,
  output logic        sd_bit1,
  output logic [9:0]  sd_sample0,
  output logic [9:0]  sd_sample1,
  input  logic        clk_ch,
  input  logic        clk_fab,
  input  logic        rst_ch_n,
  input  logic        rst_fab_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Channel control
  logic [7:0]   sample0;
  logic [7:0]   sample1;
  logic         channel_reset_n;
  logic         channel_rst;
  logic         hold;
  logic         active;
  logic [7:0]   run;
  logic         apply;
  logic         channel_acknowledge;

  // Core outputs
  logic [9:0]   y0;
  logic [9:0]   y1;
  logic [31:0]  dec;
  logic         beat;

  // Survivor memories
  logic [1:0]   survivor_write;
  logic [6:0]   survivor_write_address;
  logic [63:0]  survivor_write_data;
  logic         survivor_read;
  logic [6:0]   survivor_read_address;
  logic [63:0]  survivor_even;
  logic [63:0]  survivor_odd;

  // Delay memories
  logic         delay_write;
  logic [5:0]   delay_write_address;
  logic [59:0]  delay_write_data0;
  logic [59:0]  delay_write_data1;
  logic         delay_read;
  logic [5:0]   delay_read_address;
  logic [59:0]  delay_read_data0;
  logic [59:0]  delay_read_data1;

  // Fabric side
  logic         fabric_rst;
  logic         busy;
  logic         request;
  logic         acknowledge;
  logic         channel_reset;
  logic         copying;
  logic [4:0]   zone;
  logic         command;
  logic         memory_read;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [63:0]  memory_write_data;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [63:0]  ram_read_data;
  logic [511:0] staging;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Channel
  // ==========================================================================

  ch_input u_input (
    .clk         (clk_ch),
    .rst_n       (rst_ch_n),
    .afe_sample0 (afe_sample0),
    .afe_sample1 (afe_sample1),
    .fmt_hold    (fmt_hold),
    .sample0     (sample0),
    .sample1     (sample1),
    .reset_n     (channel_reset_n),
    .rst         (channel_rst),
    .hold        (hold),
    .active      (active),
    .run         (run)
  );

  ch_zone_apply u_zone_apply (
    .clk         (clk_ch),
    .rst         (channel_rst),
    .hold        (hold),
    .request     (request),
    .apply       (apply),
    .acknowledge (channel_acknowledge)
  );

  ch_datapath #(
    .SELF_TAPS (SELF_TAPS)
  ) u_datapath (
    .clk     (clk_ch),
    .rst     (channel_rst),
    .scan_en (scan_en),
    .run     (run),
    .sample0 (sample0),
    .sample1 (sample1),
    .apply   (apply),
    .staging (staging),
    .y0      (y0),
    .y1      (y1),
    .dec     (dec),
    .phase0  (afe_phase0),
    .phase1  (afe_phase1)
  );

  ch_traceback u_traceback (
    .clk                    (clk_ch),
    .rst                    (channel_rst),
    .scan_en                (scan_en),
    .run                    (run[4:3]),
    .active                 (active),
    .dec                    (dec),
    .survivor_write         (survivor_write),
    .survivor_write_address (survivor_write_address),
    .survivor_write_data    (survivor_write_data),
    .survivor_read          (survivor_read),
    .survivor_read_address  (survivor_read_address),
    .survivor_even          (survivor_even),
    .survivor_odd           (survivor_odd),
    .beat                   (beat),
    .sd_valid               (sd_valid),
    .sd_bit0                (sd_bit0),
    .sd_bit1                (sd_bit1)
  );

  surv_ram u_survivor_memory (
    .clk            (clk_ch),
    .scan_en        (scan_en),
    .active         (active),
    .write_enable   (survivor_write),
    .write_address  (survivor_write_address),
    .write_data     (survivor_write_data),
    .read_enable    (survivor_read),
    .read_address   (survivor_read_address),
    .read_data_even (survivor_even),
    .read_data_odd  (survivor_odd)
  );

  ch_sample_delay u_sample_delay (
    .clk           (clk_ch),
    .rst           (channel_rst),
    .scan_en       (scan_en),
    .run           (run[5]),
    .active        (active),
    .y0            (y0),
    .y1            (y1),
    .beat          (beat),
    .write_enable  (delay_write),
    .write_address (delay_write_address),
    .write_data0   (delay_write_data0),
    .write_data1   (delay_write_data1),
    .read_enable   (delay_read),
    .read_address  (delay_read_address),
    .read_data0    (delay_read_data0),
    .read_data1    (delay_read_data1),
    .sd_sample0    (sd_sample0),
    .sd_sample1    (sd_sample1)
  );

  delay_ram u_delay_memory (
    .clk           (clk_ch),
    .scan_en       (scan_en),
    .active        (active),
    .write_enable  (delay_write),
    .write_address (delay_write_address),
    .write_data0   (delay_write_data0),
    .write_data1   (delay_write_data1),
    .read_enable   (delay_read),
    .read_address  (delay_read_address),
    .read_data0    (delay_read_data0),
    .read_data1    (delay_read_data1)
  );

  // ==========================================================================
  // Fabric
  // ==========================================================================

  fab_ahb u_ahb (
    .clk               (clk_fab),
    .rst_n             (rst_fab_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .rst               (fabric_rst),
    .busy              (busy),
    .request           (request),
    .acknowledge       (acknowledge),
    .channel_reset     (channel_reset),
    .copying           (copying),
    .zone              (zone),
    .command           (command),
    .memory_read       (memory_read),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (ram_read_data)
  );

  fab_zone u_zone (
    .clk                 (clk_fab),
    .rst                 (fabric_rst),
    .scan_en             (scan_en),
    .command             (command),
    .command_zone        (ahb_hwdata[4:0]),
    .channel_reset_n     (channel_reset_n),
    .channel_acknowledge (channel_acknowledge),
    .busy                (busy),
    .request             (request),
    .acknowledge         (acknowledge),
    .channel_reset       (channel_reset),
    .copying             (copying),
    .zone                (zone),
    .memory_read         (memory_read),
    .memory_write        (memory_write),
    .memory_address      (memory_address),
    .ram_enable          (ram_enable),
    .ram_write           (ram_write),
    .ram_address         (ram_address),
    .ram_read_data       (ram_read_data),
    .staging             (staging)
  );

  zone_ram u_zone_memory (
    .clk          (clk_fab),
    .scan_en      (scan_en),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (memory_write_data),
    .read_data    (ram_read_data)
  );

endmodule
