// ============================================================================
// tdmr_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tdmr_tb;

  import tdmr_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real  ch_period  = 1.176;
  real  fab_period = 2.5;
  logic clk_ch     = 0;
  logic clk_fab    = 0;
  logic rst_ch_n   = 0;
  logic rst_fab_n  = 0;

  // minimum reset lengths of the grade, from the channel period
  int channel_minimum = -1;
  int fabric_minimum  = -1;

  logic [7:0]  afe_sample0;
  logic [7:0]  afe_sample1;
  logic [6:0]  afe_phase0;
  logic [6:0]  afe_phase1;
  logic        fmt_hold;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        sd_valid;
  logic        sd_bit0;
  logic        sd_bit1;
  logic [9:0]  sd_sample0;
  logic [9:0]  sd_sample1;
  logic [15:0] scan_out;

  // channel clock
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", ch_period))
      ch_period = 1.176;
    half = ch_period / 2.0;
    forever begin
      #(half);
      clk_ch = ~clk_ch;
    end
  end

  // The fabric clock starts at a seed-dependent offset, so that each seed
  // sees other phases between the two clocks.
  initial begin
    int  seed;
    real offset;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    offset = 0.05 + real'((seed * 977) % 2400) / 1000.0;
    #(offset);
    forever begin
      #(fab_period / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  tdmr dut (
    .afe_sample0   (afe_sample0),
    .afe_sample1   (afe_sample1),
    .afe_phase0    (afe_phase0),
    .afe_phase1    (afe_phase1),
    .fmt_hold      (fmt_hold),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .sd_valid      (sd_valid),
    .sd_bit0       (sd_bit0),
    .sd_bit1       (sd_bit1),
    .sd_sample0    (sd_sample0),
    .sd_sample1    (sd_sample1),
    .clk_ch        (clk_ch),
    .clk_fab       (clk_fab),
    .rst_ch_n      (rst_ch_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  ahb_master u_ahb (
    .clk    (clk_fab),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hrdata (ahb_hrdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp)
  );

  channel_driver u_driver (
    .clk     (clk_ch),
    .rst_n   (rst_ch_n),
    .sample0 (afe_sample0),
    .sample1 (afe_sample1),
    .hold    (fmt_hold)
  );

  channel_checker u_checker (
    .clk        (clk_ch),
    .rst_n      (rst_ch_n),
    .hold       (fmt_hold),
    .phase0     (afe_phase0),
    .phase1     (afe_phase1),
    .sd_valid   (sd_valid),
    .sd_bit0    (sd_bit0),
    .sd_bit1    (sd_bit1),
    .sd_sample0 (sd_sample0),
    .sd_sample1 (sd_sample1)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string case_root = "tests/cases";
  string test_name = "";
  real   watchdog_ns = 200000.0;

  task automatic end_run(input bit checks_ran);
    if (run_over)
      return;
    run_over = 1;
    $display("FIGURE cycles %0d", u_checker.edge_count);
    if (error_count == 0 && checks_ran)
      $display("BENCH PASS");
    else begin
      if (error_count == 0)
        $display("run %s ended before its checks ran", test_name);
      $display("BENCH FAIL");
      $error("tdmr_tb: run %s failed with %0d check errors", test_name, error_count);
    end
    $finish;

    // The calling process must not go on to later checks.
    forever
      #1000;
  endtask

  // Watchdog and error limit
  initial begin
    real started;
    started = $realtime;
    while (!run_over) begin
      #100;
      if (error_count >= MAX_ERRORS) begin
        note("too many check errors, run stopped");
        end_run(0);
      end
      if ($realtime - started > watchdog_ns * (ch_period > 1.176 ? ch_period / 1.176 : 1.0)) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        end_run(0);
      end
    end
  end

  // ==========================================================================
  // Small steps
  // ==========================================================================

  // Driver controls change just after a rising channel edge, clear of the
  // falling edge at which the driver reads them.
  task automatic ch_step();
    @(posedge clk_ch);
    #0.1;
  endtask

  task automatic ch_cycles(input int count);
    repeat (count)
      ch_step();
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) begin
      @(posedge clk_fab);
      #0.1;
    end
  endtask

  task automatic set_stop(input int step);
    ch_step();
    if (u_driver.next_step > step)
      fail($sformatf("driver already past step %0d (at %0d)", step, u_driver.next_step));
    u_driver.stop_step = step;
  endtask

  task automatic hold_pattern(input hold_pattern_t pattern, input int percent);
    ch_step();
    u_driver.set_pattern(pattern, percent);
  endtask

  // ==========================================================================
  // AHB helpers
  // ==========================================================================

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit error;
    u_ahb.read(addr, value, error);
    if (error)
      fail($sformatf("read of 0x%03h answered ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    bit error;
    u_ahb.write(addr, value, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h answered ERROR", value, addr));
  endtask

  // A fabric reset can leave the synchronised acknowledge high with busy
  // clear, so that rule waits until the acknowledge has been seen low.
  bit ack_rule = 0;

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_REQUEST] === 1'b1 && status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("STATUS 0x%08h shows the request with busy clear", status));
    if (ack_rule && status[STATUS_ACK] === 1'b1 && status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("STATUS 0x%08h shows the acknowledge with busy clear", status));
    if (status[STATUS_ACK] === 1'b0)
      ack_rule = 1;
  endtask

  task automatic wait_status(input int field, input bit value, input int limit, input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[field] === value)
        return;
    end
    fail($sformatf("STATUS bit %0d never read %0d: %s", field, value, what));
  endtask

  task automatic zone_command(input int zone, input bit expect_error, input string what);
    bit error;
    u_ahb.write(ADDR_ZONE_CMD, 32'(zone), error);
    if (error !== expect_error)
      fail($sformatf("zone command %0d answered %s, %s expected: %s", zone,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY", what));
  endtask

  // zone command and whole handshake
  task automatic apply_and_wait(input int zone);
    logic [31:0] status;
    zone_command(zone, 0, "apply");
    wait_status(STATUS_BUSY, 0, 400, $sformatf("apply of zone %0d", zone));
    read_status(status);
    if (status[12:8] !== 5'(zone))
      fail($sformatf("STATUS shows last zone %0d after zone %0d was applied", status[12:8], zone));
  endtask

  task automatic write_word(input int zone, input int word, input logic [63:0] value);
    reg_write(zone_address(zone, word, 0), value[31:0]);
    reg_write(zone_address(zone, word, 1), value[63:32]);
  endtask

  task automatic check_word(input int zone, input int word, input logic [63:0] value, input string what);
    logic [31:0] lower;
    logic [31:0] upper;
    reg_read(zone_address(zone, word, 0), lower);
    reg_read(zone_address(zone, word, 1), upper);
    if ({upper, lower} !== value)
      fail($sformatf("zone %0d word %0d reads 0x%016h, 0x%016h expected: %s",
                     zone, word, {upper, lower}, value, what));
  endtask

  task automatic write_case_sets();
    for (int set = 0; set < set_count; set++)
      for (int word = 0; word < 8; word++)
        write_word(int'(zone_id_line[set]), word, set_word(set, word));
    for (int set = 0; set < set_count; set++)
      for (int word = 0; word < 8; word++)
        check_word(int'(zone_id_line[set]), word, set_word(set, word), "case set read back");
  endtask

  // random set for scrambling the channel
  logic [63:0] scramble_set [8];

  task automatic write_scramble_set(input int zone);
    foreach (scramble_set[word]) begin
      scramble_set[word] = {next_random(), next_random()};
      write_word(zone, word, scramble_set[word]);
    end
  endtask

  // ==========================================================================
  // Channel helpers
  // ==========================================================================

  bit apply_done [MAX_APPLIES];
  int old_zone_last = -1;
  int runout_checks = 0;

  task automatic restart_schedule();
    foreach (apply_done[i])
      apply_done[i] = 0;
  endtask

  task automatic channel_reset(input int cycles);
    @(negedge clk_ch);
    log_channel_reset($realtime, cycles);
    rst_ch_n = 0;
    repeat (cycles)
      @(negedge clk_ch);
    rst_ch_n = 1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge clk_fab);
    ack_rule = 0;
    rst_fab_n = 0;
    repeat (cycles)
      @(negedge clk_fab);
    rst_fab_n = 1;
  endtask

  task automatic wait_channel_ready();
    wait_status(STATUS_CH_RESET, 0, 100, "channel reset seen released");
  endtask

  // power-up with the case's sets loaded
  task automatic bring_up();
    ch_step();
    u_driver.force_hold = 1;
    u_driver.stop_step = 0;
    u_checker.compare = case_loaded;

    // both resets together at their minimum lengths, from power-up
    rst_ch_n = 0;
    rst_fab_n = 0;
    fork
      begin
        repeat (fabric_minimum)
          @(negedge clk_fab);
        rst_fab_n = 1;
      end
      begin
        repeat (channel_minimum)
          @(negedge clk_ch);
        rst_ch_n = 1;
      end
    join
    fab_cycles(4);
    u_ahb.monitor_armed = 1;
    wait_channel_ready();

    if (case_loaded)
      write_case_sets();
    restart_schedule();
    ch_step();
    u_driver.force_hold = 0;
  endtask

  // case run up to a step, with its applies
  task automatic run_steps(input int until_step);
    forever begin
      int target;
      int index;
      int limit;
      target = until_step;
      index = -1;
      for (int i = 0; i < apply_count; i++)
        if (!apply_done[i]) begin
          if (apply_edge(i) < until_step) begin
            target = apply_edge(i);
            index = i;
          end
          break;
        end
      set_stop(target);
      limit = 4 * (target - u_driver.next_step) + 4000;
      u_driver.wait_stopped(limit);
      if (index < 0 || error_count > 0 && u_driver.next_step != target)
        return;
      if (index > 0)
        check_runout(index);
      apply_and_wait(apply_zone(index));
      apply_done[index] = 1;
    end
  endtask

  // The beat of the old zone's last step, which is the step of its last
  // sample plus the deskew, must leave before the edge of the apply.
  task automatic check_runout(input int index);
    int old_set;
    int deskew;
    int last_beat_edge;
    old_set = set_index(apply_zone(index - 1));
    deskew = set_deskew(old_set, 0) > set_deskew(old_set, 1) ? set_deskew(old_set, 0) : set_deskew(old_set, 1);
    if (u_checker.latency < 0) begin
      fail("zone switch reached before any beat left");
      return;
    end
    if (old_zone_last < 0)
      return;
    last_beat_edge = old_zone_last + deskew + u_checker.latency;
    note($sformatf("zone switch at edge %0d: old zone's last beat at edge %0d (latency %0d, deskew %0d)",
                   apply_edge(index), last_beat_edge, u_checker.latency, deskew));
    if (last_beat_edge >= apply_edge(index))
      fail($sformatf("run-out too short: old zone's last beat at edge %0d, apply before edge %0d",
                     last_beat_edge, apply_edge(index)));
    runout_checks++;
  endtask

  // whole-case completion
  task automatic case_complete(input int steps, output bit complete);
    int beats_expected;
    complete = 0;
    ch_cycles(4);
    beats_expected = steps - u_checker.latency;
    if (beats_expected > beat_count)
      beats_expected = beat_count;
    if (steps == sample_count && beats_expected < beat_count) begin
      fail($sformatf("decision latency %0d leaves beats of the case unseen within its %0d samples",
                     u_checker.latency, sample_count));
      return;
    end
    if (u_checker.phase_checks != steps) begin
      fail($sformatf("%0d phase codes checked, %0d expected", u_checker.phase_checks, steps));
      return;
    end
    if (u_checker.latency < 0 || u_checker.beat_checks != beats_expected) begin
      fail($sformatf("%0d beats checked, %0d expected", u_checker.beat_checks, beats_expected));
      return;
    end
    complete = 1;
  endtask

  // counts restart with the case
  task automatic clear_counts();
    u_checker.phase_checks = 0;
    u_checker.beat_checks = 0;
  endtask

  // ==========================================================================
  // Channel reset seen from the fabric side
  // ==========================================================================

  // Fabric edges within this time of a channel edge may fall on either
  // side of it. Times are compared half a picosecond apart, so that sums of
  // whole picoseconds never tie.
  localparam realtime CROSSING_SLACK = 0.005;
  localparam realtime HALF_PS        = 0.0005;

  // Background STATUS reads: one ends its address phase at every fabric
  // edge while the bus is free. A probe transfer takes the place of one so
  // that its address phase ends at the first fabric edge after a given time.
  bit          poll_status   = 0;
  realtime     probe_after   = -1.0;
  logic [11:0] probe_address = ADDR_STATUS;
  bit          probe_write   = 0;
  logic [31:0] probe_data    = 0;
  int          probe_tag     = -1;

  always @(posedge clk_fab) begin
    int      tag;
    realtime edge_time;
    edge_time = $realtime;
    #0.1;
    if (!run_over && u_ahb.queued() == 0) begin
      if (probe_after >= 0.0 && edge_time + fab_period > probe_after + CROSSING_SLACK + HALF_PS) begin
        u_ahb.push(probe_address, probe_write, probe_data, 3'd2, tag);
        probe_tag = tag;
        probe_after = -1.0;
      end else if (poll_status)
        u_ahb.push(ADDR_STATUS, 0, 0, 3'd2, tag);
    end
  end

  // STATUS bit 3 and the zone command rule follow the internal channel
  // reset through a synchroniser on clk_fab. Counted from the channel edge
  // that asserts it (the second rising edge after rst_ch_n falls) and from
  // the one that releases it, every transfer whose address phase ends from
  // fabric edge 4 after the assert up to edge 2 after the release must see
  // the reset. A fabric edge within CROSSING_SLACK of the channel edge is
  // counted on the side that gives the shorter window.
  localparam int RESET_LOG = 256;

  realtime reset_assert  [RESET_LOG];
  realtime reset_release [RESET_LOG];
  bit      reset_counted [RESET_LOG];
  int      resets_logged = 0;
  int      resets_judged = 0;

  // resets counted for the sweep's summary
  bit sweep_count       = 0;
  int crossing_trials   = 0;
  int crossing_observed = 0;
  int crossing_hidden   = 0;
  int crossing_misses   = 0;

  // last fall and rise of the fabric reset port, which refuses every read
  realtime fabric_low_from = -1.0;
  realtime fabric_low_to   = -1.0;

  always @(rst_fab_n)
    if (rst_fab_n === 1'b0)
      fabric_low_from = $realtime;
    else
      fabric_low_to = $realtime;

  function automatic void log_channel_reset(input realtime fall_time, input int cycles);
    int slot;
    slot = resets_logged % RESET_LOG;
    reset_assert[slot] = fall_time + 1.5 * ch_period;
    reset_release[slot] = fall_time + (real'(cycles) + 1.5) * ch_period;
    reset_counted[slot] = sweep_count;
    resets_logged++;
  endfunction

  // first fabric edge later than a time, searched back from the last edge
  function automatic longint fabric_edge_after(input realtime when);
    longint fabric_edge;
    fabric_edge = u_ahb.edge_count;
    while (fabric_edge > 1 && fabric_edge > u_ahb.edge_count - 1000 &&
           u_ahb.time_of_edge(fabric_edge - 1) > when + HALF_PS)
      fabric_edge--;
    return fabric_edge;
  endfunction

  // A reset is missed when a transfer in its window shows no reset, or when
  // every STATUS read around it shows bit 3 low. A fabric reset near it
  // refuses the reads while the fabric side may see the reset, and the
  // later reads may show it over, so then only the window is judged.
  function automatic void judge_channel_reset(input int index);
    int     slot;
    longint seen_from;
    longint seen_to;
    longint must_from;
    longint must_to;
    int     reads;
    int     shown;
    bit     missed;
    bit     hidden;

    slot = index % RESET_LOG;
    seen_from = fabric_edge_after(reset_assert[slot] - CROSSING_SLACK);
    seen_to = fabric_edge_after(reset_release[slot] + CROSSING_SLACK) + 3;
    must_from = fabric_edge_after(reset_assert[slot] + CROSSING_SLACK) + 3;
    must_to = fabric_edge_after(reset_release[slot] - CROSSING_SLACK) + 1;
    reads = 0;
    shown = 0;
    missed = 0;
    for (int back = 1; back < u_ahb.RING && longint'(back) <= u_ahb.pushed; back++) begin
      int     tag;
      longint address_edge;
      tag = (u_ahb.free_index - back + u_ahb.RING) % u_ahb.RING;
      address_edge = u_ahb.ring_addr_edge[tag];
      if (!u_ahb.ring_done[tag] || u_ahb.ring_idle[tag] > 0 || u_ahb.ring_error[tag] ||
          address_edge < seen_from || address_edge > seen_to)
        continue;
      if (u_ahb.ring_addr[tag] == ADDR_STATUS && !u_ahb.ring_write[tag] && u_ahb.ring_size[tag] == 3'd2) begin
        reads++;
        if (u_ahb.ring_rdata[tag][STATUS_CH_RESET] === 1'b1)
          shown++;
        else if (address_edge >= must_from && address_edge <= must_to) begin
          note($sformatf("channel reset %0d: STATUS 0x%08h at fabric edge %0d (window %0d to %0d) shows no reset",
                         index, u_ahb.ring_rdata[tag], address_edge, must_from, must_to));
          missed = 1;
        end
      end else if (u_ahb.ring_addr[tag] == ADDR_ZONE_CMD && u_ahb.ring_write[tag] &&
                   address_edge >= must_from && address_edge <= must_to) begin
        note($sformatf("channel reset %0d: zone command at fabric edge %0d (window %0d to %0d) answered OKAY",
                       index, address_edge, must_from, must_to));
        missed = 1;
      end
    end
    hidden = fabric_low_from >= 0.0 && fabric_low_from <= reset_release[slot] + 4.0 * fab_period &&
             (rst_fab_n !== 1'b1 || fabric_low_to >= reset_assert[slot] - 3.0 * fab_period);
    if (reads > 0 && shown == 0 && !hidden) begin
      note($sformatf("channel reset %0d: %0d STATUS reads around it, none shows bit 3", index, reads));
      missed = 1;
    end

    if (reset_counted[slot]) begin
      crossing_trials++;
      crossing_observed += reads > 0 && !hidden;
      crossing_hidden += hidden;
      crossing_misses += missed;
      if (reads == 0 && !hidden)
        fail($sformatf("channel reset %0d of the sweep had no STATUS read around it", index));
    end else if (missed)
      fail($sformatf("channel reset %0d was not seen by the fabric side", index));
  endfunction

  always @(negedge clk_fab)
    while (resets_judged < resets_logged &&
           $realtime > reset_release[resets_judged % RESET_LOG] + 8.0 * fab_period) begin
      judge_channel_reset(resets_judged);
      resets_judged++;
    end

  // crossing edge of the fabric edge that a transfer ended at, after a fall
  function automatic int crossing_edge(input realtime fall_time, input longint fabric_edge);
    return int'(fabric_edge - fabric_edge_after(fall_time + 1.5 * ch_period + CROSSING_SLACK) + 1);
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    bit  complete;
    real active_from;
    real active_to;
    real held_from;
    real held_to;
    int  beats_from;
    int  active_from_count;
    int  held_from_count;
    real throughput;
    int  window;

    window = 1200;
    watchdog_ns = 40000.0;
    bring_up();

    // traffic until beats flow
    hold_pattern(HOLD_RANDOM, 10);
    run_steps(600);
    if (u_checker.latency < 0)
      fail("no beat within 600 active edges");

    // unheld window for throughput and active power
    hold_pattern(HOLD_NONE, 0);
    set_stop(600 + window + 100);
    ch_cycles(20);
    active_from = $realtime;
    beats_from = u_checker.beats_total;
    active_from_count = u_checker.active_total;
    ch_cycles(window);
    active_to = $realtime;
    if (u_checker.active_total - active_from_count != window)
      fail("throughput window was not free of holds");
    throughput = 2.0 * real'(u_checker.beats_total - beats_from) / (active_to - active_from);
    run_steps(600 + window + 100);

    // long hold for held power
    ch_cycles(4);
    held_from = $realtime;
    held_from_count = u_checker.active_total;
    ch_cycles(window);
    held_to = $realtime;
    if (u_checker.active_total != held_from_count)
      fail("active edge inside the long hold");

    // zone switch and the rest of the case
    hold_pattern(HOLD_RANDOM, 10);
    run_steps(sample_count);
    ch_cycles(8);

    case_complete(sample_count, complete);
    if (complete && runout_checks == 1) begin
      $display("FIGURE throughput_gbps %0.4f", throughput);
      $display("FIGURE active_from_ns %0.3f", active_from);
      $display("FIGURE active_to_ns %0.3f", active_to);
      $display("FIGURE held_from_ns %0.3f", held_from);
      $display("FIGURE held_to_ns %0.3f", held_to);
      $display("FIGURE decision_latency_edges %0d", u_checker.latency);
      end_run(1);
    end else begin
      if (runout_checks != 1)
        fail("zone switch run-out was not checked");
      end_run(0);
    end
  endtask

  // ==========================================================================
  // Test: loop latency
  // ==========================================================================

  task automatic test_latency();
    bit     complete;
    longint cycles;

    watchdog_ns = 10000.0;
    if (impulse_step < 0) begin
      fail($sformatf("case %s names no impulse", case_name));
      end_run(0);
    end
    if (set_deskew(set_index(apply_zone(0)), 0) != 0 || set_deskew(set_index(apply_zone(0)), 1) != 0)
      fail("latency case has a deskew other than zero");
    bring_up();
    hold_pattern(HOLD_NONE, 0);
    u_checker.watch_phase = 1;
    run_steps(sample_count);
    ch_cycles(4);

    if (u_driver.impulse_edge < 0 || u_checker.phase_change_edge < 0) begin
      fail("impulse not driven or phase codes never changed");
      end_run(0);
    end
    if (u_checker.phase_change_edge <= u_driver.impulse_edge) begin
      fail("phase codes changed before the impulse reached the port flip-flops");
      end_run(0);
    end
    cycles = u_checker.phase_change_edge - u_driver.impulse_edge + 1;
    note($sformatf("impulse taken at edge %0d, phase codes changed at edge %0d",
                   u_driver.impulse_edge, u_checker.phase_change_edge));
    if (cycles > 18)
      fail($sformatf("loop latency %0d cycles is above 18", cycles));
    case_complete(sample_count, complete);
    if (complete) begin
      $display("FIGURE loop_latency_cycles %0d", cycles);
      $display("FIGURE decision_latency_edges %0d", u_checker.latency);
      end_run(1);
    end else
      end_run(0);
  endtask

  // ==========================================================================
  // Test: hold patterns
  // ==========================================================================

  task automatic test_holds();
    bit complete;
    int held_before;

    watchdog_ns = 30000.0;
    bring_up();

    // one-cycle holds
    hold_pattern(HOLD_SINGLE, 40);
    run_steps(450);

    // alternating over tracebacks and delay reads
    hold_pattern(HOLD_ALTERNATE, 0);
    run_steps(1000);

    // random
    hold_pattern(HOLD_RANDOM, 45);
    run_steps(1300);

    // long holds, then short bursts
    hold_pattern(HOLD_NONE, 0);
    held_before = u_checker.held_checks;
    ch_cycles(1100);
    run_steps(1310);
    ch_cycles(257);
    u_driver.long_low = 20;
    u_driver.long_high = 90;
    hold_pattern(HOLD_LONG, 2);
    run_steps(1700);
    hold_pattern(HOLD_ALTERNATE, 0);
    run_steps(sample_count);
    ch_cycles(8);
    if (u_checker.held_checks - held_before < 1300)
      fail("long holds did not run");

    case_complete(sample_count, complete);
    end_run(complete);
  endtask

  // ==========================================================================
  // Test: channel reset
  // ==========================================================================

  task automatic test_channel_reset();
    bit          complete;
    logic [31:0] status;
    logic [31:0] value;
    int          latency_normal;
    int          reset_checks_before;

    watchdog_ns = 40000.0;
    bring_up();

    // mid-traffic reset with a command open
    hold_pattern(HOLD_RANDOM, 10);
    run_steps(700);
    latency_normal = u_checker.latency;
    hold_pattern(HOLD_NONE, 0);
    set_stop(sample_count);
    ch_cycles(10);
    zone_command(apply_zone(0), 0, "command left open across the channel reset");
    wait_status(STATUS_REQUEST, 1, 100, "request of the open command");
    reset_checks_before = u_checker.reset_checks;
    u_driver.stop_step = 0;
    fork
      channel_reset(40);
      begin
        wait_status(STATUS_CH_RESET, 1, 100, "channel reset seen by the fabric");
        reg_read(ADDR_ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("ID reads 0x%08h during the channel reset", value));
        read_status(status);
        if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_ACK] !== 1'b0)
          fail($sformatf("STATUS 0x%08h during the channel reset: open command expected", status));
      end
    join
    if (u_checker.reset_checks - reset_checks_before < 30)
      fail("channel reset edges were not checked");
    restart_schedule();
    clear_counts();
    wait_channel_ready();
    wait_status(STATUS_BUSY, 0, 100, "open command applied after the channel reset");
    apply_done[0] = 1;
    hold_pattern(HOLD_RANDOM, 10);
    run_steps(800);
    case_complete(800, complete);
    if (!complete)
      end_run(0);

    // Zone command in reset, then the first edge after the reset active with
    // cleared coefficients: the beats start at the usual latency and carry
    // zeros, and the phase codes stay at 64.
    hold_pattern(HOLD_NONE, 0);
    ch_step();
    u_driver.free_run = 1;
    u_checker.compare = 0;
    fork
      channel_reset(30);
      begin
        wait_status(STATUS_CH_RESET, 1, 100, "channel reset seen by the fabric");
        zone_command(apply_zone(0), 1, "zone command while the channel is in reset");
        read_status(status);
        if (status[STATUS_BUSY] !== 1'b0 || status[12:8] !== 5'(apply_zone(0)))
          fail($sformatf("STATUS 0x%08h after a refused command", status));
      end
    join
    u_checker.expect_zero = 1;
    ch_cycles(latency_normal + 60);
    u_checker.expect_zero = 0;
    if (u_checker.latency != latency_normal)
      fail($sformatf("first beat after a reset released into traffic came at latency %0d, %0d expected",
                     u_checker.latency, latency_normal));
    if (u_checker.zero_checks < 50)
      fail("beats after the reset into traffic were not checked");

    // Minimum resets in traffic over a scrambled channel, with STATUS read
    // in every fabric cycle around them
    poll_status = 1;
    minimum_reset_in_traffic(0, ADDR_STATUS, latency_normal);
    minimum_reset_in_traffic(0, ADDR_ZONE_CMD, latency_normal);
    minimum_reset_in_traffic(1, ADDR_STATUS, latency_normal);
    poll_status = 0;

    // Random state, a hold, and a minimum-length reset under the hold
    write_scramble_set(31);
    hold_pattern(HOLD_RANDOM, 20);
    ch_step();
    u_driver.force_hold = 1;
    ch_cycles(4);
    zone_command(31, 0, "scramble set");
    wait_status(STATUS_BUSY, 0, 100, "scramble set applied");
    ch_step();
    u_driver.force_hold = 0;
    ch_cycles(900);
    if (afe_phase0 === PHASE_MID && afe_phase1 === PHASE_MID)
      fail("scramble set left both phase codes at 64, so the reset clears nothing visible");
    ch_step();
    u_driver.force_hold = 1;
    u_driver.stop_step = 0;
    ch_cycles(3);
    u_checker.compare = 1;
    channel_reset(channel_minimum);
    ch_step();
    u_driver.free_run = 0;
    u_driver.force_hold = 0;
    hold_pattern(HOLD_RANDOM, 10);
    restart_schedule();
    clear_counts();
    ch_cycles(30);
    wait_channel_ready();
    zone_command(apply_zone(0), 0, "first command after the channel reset");
    wait_status(STATUS_BUSY, 0, 100, "apply after the minimum channel reset");
    apply_done[0] = 1;
    run_steps(900);

    case_complete(900, complete);
    end_run(complete);
  endtask

  // Scrambled set applied in a hold, then traffic until the phase codes
  // have left 64
  task automatic scramble_channel();
    write_scramble_set(31);
    ch_step();
    u_driver.force_hold = 1;
    ch_cycles(4);
    zone_command(31, 0, "scramble set");
    wait_status(STATUS_BUSY, 0, 100, "scramble set applied");
    ch_step();
    u_driver.force_hold = 0;
    ch_cycles(900);
    if (afe_phase0 === PHASE_MID && afe_phase1 === PHASE_MID)
      fail("scramble set left both phase codes at 64, so the reset clears nothing visible");
  endtask

  // Minimum channel reset in free-running traffic, alone with a probe at the
  // first fabric edge after rst_ch_n rises, or together with a minimum
  // fabric reset. The sample presented in the first channel cycle after the
  // rise is consumed at the third edge, so the first beat comes at the usual
  // latency, and the cleared coefficients give zero beats.
  task automatic minimum_reset_in_traffic(input bit both, input logic [11:0] probe, input int latency_normal);
    realtime fall_time;
    longint  probe_edge;
    int      crossing;
    int      zero_before;
    string   what;

    what = both ? "both minimum resets in traffic" :
           probe == ADDR_STATUS ? "minimum channel reset with a STATUS read after it" :
                                  "minimum channel reset with a zone command after it";
    scramble_channel();
    zero_before = u_checker.zero_checks;
    probe_tag = -1;
    if (both)
      fork
        fabric_reset(fabric_minimum);
        channel_reset(channel_minimum);
      join
    else
      fork
        channel_reset(channel_minimum);
        begin
          wait (rst_ch_n === 1'b0);
          fall_time = $realtime;
          probe_address = probe;
          probe_write = probe == ADDR_ZONE_CMD;
          probe_data = 32'(apply_zone(0));
          probe_after = fall_time + real'(channel_minimum) * ch_period;
        end
      join
    u_checker.expect_zero = 1;
    ch_cycles(latency_normal + 60);
    u_checker.expect_zero = 0;
    if (u_checker.latency != latency_normal)
      fail($sformatf("%s: first beat at latency %0d, %0d expected", what, u_checker.latency, latency_normal));
    if (u_checker.zero_checks - zero_before < 50)
      fail($sformatf("%s: beats after the reset were not checked", what));
    if (both) begin
      wait_channel_ready();
      return;
    end

    // the probe, judged by the crossing edge it fell on
    if (probe_tag < 0) begin
      fail($sformatf("%s: no probe was issued", what));
      return;
    end
    u_ahb.wait_done(probe_tag);
    probe_edge = u_ahb.ring_addr_edge[probe_tag];
    crossing = crossing_edge(fall_time, probe_edge);
    if (probe_edge != fabric_edge_after(fall_time + real'(channel_minimum) * ch_period + CROSSING_SLACK))
      fail($sformatf("%s: probe at fabric edge %0d missed the first edge after the rise", what, probe_edge));
    else if (crossing < 4)
      fail($sformatf("%s: the first fabric edge after the rise is edge %0d of the crossing, where either answer is allowed",
                     what, crossing));
    else if (probe == ADDR_STATUS && (u_ahb.ring_error[probe_tag] || u_ahb.ring_rdata[probe_tag][STATUS_CH_RESET] !== 1'b1))
      fail($sformatf("%s: STATUS read at edge %0d of the crossing answered %s 0x%08h, bit 3 expected", what, crossing,
                     u_ahb.ring_error[probe_tag] ? "ERROR" : "OKAY", u_ahb.ring_rdata[probe_tag]));
    else if (probe == ADDR_ZONE_CMD && !u_ahb.ring_error[probe_tag])
      fail($sformatf("%s: zone command at edge %0d of the crossing answered OKAY", what, crossing));
    else
      note($sformatf("%s: probe at edge %0d of the crossing answered as required", what, crossing));
    wait_channel_ready();
  endtask

  // ==========================================================================
  // Test: fabric reset
  // ==========================================================================

  // edges covered around the fabric resets
  bit covered_fall [-2:4];
  bit covered_rise [-2:4];

  // the same around the resets of minimum length alone
  bit covered_fall_minimum [-2:4];
  bit covered_rise_minimum [-2:4];
  int commands_in_reset = 0;

  // Transfers around one fabric reset: register reads back to back, with a
  // gap at the given place so that the ERROR cadence takes the other parity.
  task automatic fabric_reset_burst(input int cycles, input int gap_at, input bit command_inside);
    int     first_tag;
    int     count;
    longint fall_edge;
    longint rise_edge;
    int     tag;

    count = 0;
    @(posedge clk_fab);
    #0.1;
    u_ahb.push(ADDR_ID, 0, 0, 3'd2, first_tag);
    count++;
    for (int i = 1; i < 34; i++) begin
      if (i == gap_at)
        u_ahb.push_idle(1);
      else if (command_inside && i == 7)
        u_ahb.push(ADDR_ZONE_CMD, 1, 32'd9, 3'd2, tag);
      else
        u_ahb.push(i % 3 == 1 ? ADDR_STATUS : i % 3 == 2 ? ADDR_ZONE_CMD : ADDR_ID, 0, 0, 3'd2, tag);
      count++;
    end

    // reset fall and rise
    repeat (6)
      @(negedge clk_fab);
    fall_edge = u_ahb.edge_count;
    ack_rule = 0;
    rst_fab_n = 0;
    repeat (cycles)
      @(negedge clk_fab);
    rise_edge = u_ahb.edge_count;
    rst_fab_n = 1;
    u_ahb.wait_all();

    for (int i = 0; i < count; i++) begin
      int     index;
      longint address_edge;
      index = (first_tag + i) % u_ahb.RING;
      if (u_ahb.ring_idle[index] > 0)
        continue;
      address_edge = u_ahb.ring_addr_edge[index];
      if (address_edge >= fall_edge + 3 && address_edge <= rise_edge + 2) begin
        if (!u_ahb.ring_error[index])
          fail($sformatf("transfer to 0x%03h at fabric edge %0d in reset (fall %0d rise %0d) answered OKAY",
                         u_ahb.ring_addr[index], address_edge, fall_edge, rise_edge));
      end else if (address_edge <= fall_edge || address_edge >= rise_edge + 3) begin
        if (u_ahb.ring_error[index])
          fail($sformatf("transfer to 0x%03h at fabric edge %0d outside reset (fall %0d rise %0d) answered ERROR",
                         u_ahb.ring_addr[index], address_edge, fall_edge, rise_edge));
        else if (u_ahb.ring_addr[index] == ADDR_ID && u_ahb.ring_rdata[index] !== ID_VALUE)
          fail($sformatf("ID read at fabric edge %0d returned 0x%08h", address_edge, u_ahb.ring_rdata[index]));
      end
      if (u_ahb.ring_addr[index] == ADDR_ZONE_CMD && u_ahb.ring_write[index]) begin
        if (address_edge < fall_edge + 3 || address_edge > rise_edge + 2)
          fail($sformatf("zone command of the burst at fabric edge %0d fell outside the reset", address_edge));
        commands_in_reset++;
      end
      if (address_edge - fall_edge - 1 >= -2 && address_edge - fall_edge - 1 <= 4) begin
        covered_fall[int'(address_edge - fall_edge - 1)] = 1;
        if (cycles == fabric_minimum)
          covered_fall_minimum[int'(address_edge - fall_edge - 1)] = 1;
      end
      if (address_edge - rise_edge - 1 >= -2 && address_edge - rise_edge - 1 <= 4) begin
        covered_rise[int'(address_edge - rise_edge - 1)] = 1;
        if (cycles == fabric_minimum)
          covered_rise_minimum[int'(address_edge - rise_edge - 1)] = 1;
      end
    end
  endtask

  task automatic test_fabric_reset();
    bit          complete;
    logic [31:0] status;

    watchdog_ns = 30000.0;
    foreach (covered_fall[i]) begin
      covered_fall[i] = 0;
      covered_fall_minimum[i] = 0;
    end
    foreach (covered_rise[i]) begin
      covered_rise[i] = 0;
      covered_rise_minimum[i] = 0;
    end
    bring_up();
    hold_pattern(HOLD_RANDOM, 10);
    run_steps(600);

    // open command for another set, then the fabric reset drops it
    write_scramble_set(31);
    hold_pattern(HOLD_NONE, 0);
    set_stop(sample_count);
    zone_command(31, 0, "command dropped by the fabric reset");
    wait_status(STATUS_REQUEST, 1, 100, "request of the command to be dropped");
    fabric_reset_burst(fabric_minimum, 0, 0);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_REQUEST] !== 1'b0 || status[12:8] !== 5'd0)
      fail($sformatf("STATUS 0x%08h after the fabric reset: busy, request and last zone must be clear", status));
    ch_cycles(20);

    // the other resets, with the gap moving the ERROR cadence
    fabric_reset_burst(fabric_minimum + 1, 0, 1);
    fabric_reset_burst(fabric_minimum, 7, 0);
    fabric_reset_burst(fabric_minimum + 1, 7, 0);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b0 || status[12:8] !== 5'd0)
      fail($sformatf("STATUS 0x%08h after a zone command in fabric reset", status));
    if (commands_in_reset != 1)
      fail("no zone command was issued in a fabric reset");
    foreach (covered_fall[i])
      if (!covered_fall[i])
        fail($sformatf("no transfer at fabric edge %0d from E1 around the fall", i));
    foreach (covered_rise[i])
      if (!covered_rise[i])
        fail($sformatf("no transfer at fabric edge %0d from R1 around the rise", i));
    foreach (covered_fall_minimum[i])
      if (!covered_fall_minimum[i])
        fail($sformatf("no transfer at fabric edge %0d from E1 around the fall of a minimum reset", i));
    foreach (covered_rise_minimum[i])
      if (!covered_rise_minimum[i])
        fail($sformatf("no transfer at fabric edge %0d from R1 around the rise of a minimum reset", i));

    // zone memory and channel set kept
    for (int word = 0; word < 8; word++) begin
      check_word(int'(zone_id_line[0]), word, set_word(0, word), "after fabric resets");
      check_word(31, word, scramble_set[word], "after fabric resets");
    end
    hold_pattern(HOLD_RANDOM, 10);
    run_steps(sample_count);
    ch_cycles(8);
    case_complete(sample_count, complete);
    end_run(complete);
  endtask

  // ==========================================================================
  // Test: resets of minimum length through a zone handshake
  // ==========================================================================

  typedef enum int {
    RESET_CHANNEL,
    RESET_FABRIC,
    RESET_BOTH
  } reset_kind_t;

  int sweep_steps = 40;

  // channel reset length of the sweep, +channel_reset_cycles when given
  int sweep_channel_cycles = -1;

  // zone commands at the first fabric edge after a channel reset, judged
  int sweep_probes = 0;

  // One handshake with a reset at the given offset from the command's
  // address phase, counted in channel cycles for the channel reset alone and
  // in fabric cycles otherwise. Afterwards the handshake must be idle, and
  // one command and one held edge must bring the channel back.
  task automatic sweep_trial(input reset_kind_t kind, input int offset);
    int      tag;
    realtime fall_time;
    longint  probe_edge;
    int      probe_crossing;

    // Clean start, held at step 0, with a zone command at the first fabric
    // edge after the reset. An OKAY allowed there is applied in the hold.
    ch_step();
    u_driver.force_hold = 1;
    u_driver.stop_step = 0;
    probe_tag = -1;
    fork
      channel_reset(sweep_channel_cycles);
      begin
        wait (rst_ch_n === 1'b0);
        fall_time = $realtime;
        probe_address = ADDR_ZONE_CMD;
        probe_write = 1;
        probe_data = 32'(apply_zone(0));
        probe_after = fall_time + real'(sweep_channel_cycles) * ch_period;
      end
    join
    while (probe_tag < 0)
      @(negedge clk_fab);
    u_ahb.wait_done(probe_tag);
    probe_edge = u_ahb.ring_addr_edge[probe_tag];
    probe_crossing = crossing_edge(fall_time, probe_edge);
    if (probe_edge != fabric_edge_after(fall_time + real'(sweep_channel_cycles) * ch_period + CROSSING_SLACK))
      fail($sformatf("zone command probe at fabric edge %0d missed the first edge after the channel reset", probe_edge));
    else if (probe_crossing >= 4)
      sweep_probes++;
    if (!u_ahb.ring_error[probe_tag])
      wait_status(STATUS_BUSY, 0, 200, $sformatf("zone command accepted at edge %0d of the crossing", probe_crossing));
    restart_schedule();
    clear_counts();
    wait_channel_ready();

    // command and reset
    @(posedge clk_fab);
    #0.1;
    u_ahb.push(ADDR_ZONE_CMD, 1, 32'(apply_zone(0)), 3'd2, tag);
    while (u_ahb.ring_addr_edge[tag] < 0)
      @(negedge clk_fab);
    if (kind == RESET_CHANNEL) begin
      repeat (offset)
        @(negedge clk_ch);
      channel_reset(sweep_channel_cycles);
    end else begin
      repeat (offset)
        @(negedge clk_fab);
      if (kind == RESET_BOTH)
        fork
          fabric_reset(fabric_minimum);
          channel_reset(sweep_channel_cycles);
        join
      else
        fabric_reset(fabric_minimum);
    end
    u_ahb.wait_done(tag);
    fab_cycles(4);

    // idle again, then one command brings the channel back
    wait_channel_ready();
    wait_status(STATUS_BUSY, 0, 200, $sformatf("handshake after reset kind %0d at offset %0d", kind, offset));
    zone_command(apply_zone(0), 0, $sformatf("command after reset kind %0d at offset %0d", kind, offset));
    wait_status(STATUS_BUSY, 0, 200, "apply after the swept reset");
    apply_done[0] = 1;
    ch_step();
    u_driver.force_hold = 0;
    run_steps(sweep_steps);
    ch_cycles(2);
    if (u_checker.phase_checks != sweep_steps)
      fail($sformatf("reset kind %0d offset %0d: %0d phase codes checked, %0d expected",
                     kind, offset, u_checker.phase_checks, sweep_steps));
  endtask

  task automatic test_reset_sweep();
    int     tag;
    longint command_edge;
    longint idle_edge;
    int     handshake_fab;
    int     handshake_ch;
    int     trials;
    int     channel_resets;
    int     seed;
    bit     override;

    watchdog_ns = 80000.0;
    sweep_channel_cycles = channel_minimum;
    override = $value$plusargs("channel_reset_cycles=%d", sweep_channel_cycles);
    if (sweep_channel_cycles < 1) begin
      fail($sformatf("channel reset of %0d cycles", sweep_channel_cycles));
      end_run(0);
    end
    if (override)
      note($sformatf("swept channel resets of %0d cycles, the minimum being %0d", sweep_channel_cycles,
                     channel_minimum));
    bring_up();
    hold_pattern(HOLD_NONE, 0);
    ch_step();
    u_driver.force_hold = 1;

    // length of an undisturbed handshake
    @(posedge clk_fab);
    #0.1;
    u_ahb.push(ADDR_ZONE_CMD, 1, 32'(apply_zone(0)), 3'd2, tag);
    u_ahb.wait_done(tag);
    command_edge = u_ahb.ring_addr_edge[tag];
    wait_status(STATUS_BUSY, 0, 200, "undisturbed handshake");
    idle_edge = u_ahb.edge_count;
    handshake_fab = int'(idle_edge - command_edge);
    handshake_ch = int'(real'(handshake_fab) * fab_period / ch_period) + 1;
    note($sformatf("undisturbed handshake: %0d fabric cycles from the command to busy low", handshake_fab));
    if (handshake_fab < 12 || handshake_fab > 60)
      fail($sformatf("handshake of %0d fabric cycles is out of range", handshake_fab));

    // every channel reset of the trials counted, with STATUS read around it
    ch_step();
    u_driver.force_hold = 0;
    poll_status = 1;
    sweep_count = 1;
    trials = 0;
    channel_resets = 0;
    for (int offset = 0; offset <= handshake_ch + 2; offset++) begin
      sweep_trial(RESET_CHANNEL, offset);
      trials++;
      channel_resets += 2;
    end
    for (int offset = 0; offset <= handshake_fab + 2; offset++) begin
      sweep_trial(RESET_FABRIC, offset);
      sweep_trial(RESET_BOTH, offset);
      trials += 2;
      channel_resets += 3;
    end
    note($sformatf("%0d reset trials through the handshake", trials));

    // summary once every reset has been judged
    sweep_count = 0;
    fab_cycles(4);
    for (int i = 0; i < 100 && resets_judged < resets_logged; i++)
      fab_cycles(1);
    poll_status = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("RESET-SWEEP period_ns=%0.3f seed=%0d channel_cycles=%0d trials=%0d observed=%0d hidden=%0d probes=%0d misses=%0d",
             ch_period, seed, sweep_channel_cycles, crossing_trials, crossing_observed, crossing_hidden,
             sweep_probes, crossing_misses);
    if (crossing_trials != channel_resets || crossing_observed + crossing_hidden != crossing_trials)
      fail($sformatf("%0d channel resets of the sweep judged, %0d made, %0d observed and %0d hidden",
                     crossing_trials, channel_resets, crossing_observed, crossing_hidden));
    if (crossing_misses > 0)
      fail($sformatf("the fabric side missed %0d of %0d channel resets", crossing_misses, crossing_trials));
    if (!override && sweep_probes != trials)
      fail($sformatf("%0d of %0d zone commands after a channel reset fell where the rule requires ERROR",
                     sweep_probes, trials));
    end_run(trials > 3 * handshake_fab);
  endtask

  // ==========================================================================
  // Test: zone commands
  // ==========================================================================

  task automatic test_zones();
    bit          complete;
    int          tags [12];
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] reserved_word;
    logic [63:0] first_word;
    int          first_zone;
    int          second_zone;
    int          switch_edge;

    watchdog_ns = 30000.0;
    if (apply_count < 2) begin
      fail($sformatf("case %s has no zone switch", case_name));
      end_run(0);
    end
    first_zone = apply_zone(0);
    second_zone = apply_zone(1);
    switch_edge = apply_edge(1);
    bring_up();

    // First command with a second one three cycles later, and zone memory
    // accesses queued behind them during the copy.
    reserved_word = {next_random(), next_random()};
    @(posedge clk_fab);
    #0.1;
    u_ahb.push(ADDR_ZONE_CMD, 1, 32'(first_zone), 3'd2, tags[0]);
    u_ahb.push_idle(2);
    u_ahb.push(ADDR_ZONE_CMD, 1, 32'(second_zone), 3'd2, tags[1]);
    u_ahb.push(ADDR_STATUS, 0, 0, 3'd2, tags[8]);
    u_ahb.push(zone_address(first_zone, 0, 0), 0, 0, 3'd2, tags[2]);
    u_ahb.push(zone_address(second_zone, 7, 0), 1, reserved_word[31:0], 3'd2, tags[3]);
    u_ahb.push(zone_address(second_zone, 7, 1), 1, reserved_word[63:32], 3'd2, tags[4]);
    u_ahb.push(zone_address(second_zone, 7, 0), 0, 0, 3'd2, tags[5]);
    u_ahb.push(zone_address(second_zone, 7, 1), 0, 0, 3'd2, tags[6]);
    u_ahb.push(ADDR_ZONE_CMD, 0, 0, 3'd2, tags[7]);
    u_ahb.wait_all();
    if (u_ahb.ring_error[tags[0]])
      fail("first zone command refused");
    if (!u_ahb.ring_error[tags[1]])
      fail("zone command three cycles into the copy was not refused");
    if (u_ahb.ring_addr_edge[tags[1]] - u_ahb.ring_addr_edge[tags[0]] != 3)
      fail("second zone command did not land three cycles after the first");
    if (u_ahb.ring_error[tags[8]] || u_ahb.ring_waits[tags[8]] != 0 || u_ahb.ring_rdata[tags[8]][STATUS_BUSY] !== 1'b1)
      fail($sformatf("STATUS read during the copy: error %0b, %0d wait states, value 0x%08h",
                     u_ahb.ring_error[tags[8]], u_ahb.ring_waits[tags[8]], u_ahb.ring_rdata[tags[8]]));
    first_word = set_word(set_index(first_zone), 0);
    if (u_ahb.ring_error[tags[2]] || u_ahb.ring_rdata[tags[2]] !== first_word[31:0])
      fail($sformatf("zone memory read during the copy returned 0x%08h", u_ahb.ring_rdata[tags[2]]));
    if (u_ahb.ring_waits[tags[2]] < 2 || u_ahb.ring_waits[tags[2]] > 11)
      fail($sformatf("zone memory read during the copy took %0d wait states", u_ahb.ring_waits[tags[2]]));
    note($sformatf("zone memory read during the copy: %0d wait states", u_ahb.ring_waits[tags[2]]));
    for (int i = 3; i <= 4; i++)
      if (u_ahb.ring_error[tags[i]] || u_ahb.ring_waits[tags[i]] > 9)
        fail($sformatf("zone memory write after the copy: error %0b, %0d wait states",
                       u_ahb.ring_error[tags[i]], u_ahb.ring_waits[tags[i]]));
    if ({u_ahb.ring_rdata[tags[6]], u_ahb.ring_rdata[tags[5]]} !== reserved_word)
      fail($sformatf("zone word written during the copy reads 0x%08h%08h, 0x%016h expected",
                     u_ahb.ring_rdata[tags[6]], u_ahb.ring_rdata[tags[5]], reserved_word));
    if (u_ahb.ring_rdata[tags[7]] !== 32'(first_zone))
      fail($sformatf("ZONE_CMD reads %0d, %0d expected", u_ahb.ring_rdata[tags[7]], first_zone));
    wait_status(STATUS_BUSY, 0, 200, "first apply");
    apply_done[0] = 1;

    // old zone with random holds, up to the run-out
    hold_pattern(HOLD_RANDOM, 10);
    run_steps(switch_edge - 250);

    // Command during traffic, a second one refused while it is open, and
    // the apply on a single held cycle.
    hold_pattern(HOLD_NONE, 0);
    set_stop(sample_count);
    ch_cycles(4);
    zone_command(second_zone, 0, "zone switch command");
    zone_command(first_zone, 1, "zone command while one is open");
    wait_status(STATUS_REQUEST, 1, 100, "request of the zone switch");
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[12:8] !== 5'(second_zone))
      fail($sformatf("STATUS 0x%08h with the switch open", status));
    ch_step();
    if (u_driver.next_step >= switch_edge - 10)
      fail("zone switch command was too late for the single held cycle");
    u_driver.pulse_step = switch_edge;
    while (u_driver.next_step <= switch_edge)
      ch_step();
    check_runout(1);
    wait_status(STATUS_BUSY, 0, 100, "apply on a single held cycle");
    apply_done[1] = 1;

    // new zone
    hold_pattern(HOLD_RANDOM, 10);
    run_steps(switch_edge + 700);
    reg_read(ADDR_ZONE_CMD, value);
    if (value !== 32'(second_zone))
      fail($sformatf("ZONE_CMD reads %0d after the switch, %0d expected", value, second_zone));
    case_complete(switch_edge + 700, complete);
    end_run(complete);
  endtask

  // ==========================================================================
  // Test: AHB registers and zone memory
  // ==========================================================================

  task automatic expect_error_transfer(input logic [11:0] addr, input bit write, input logic [2:0] size,
                                       input string what);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    u_ahb.access(addr, write, 32'hA5A5_5A5A, size, rdata, error, waits);
    if (!error)
      fail($sformatf("%s to 0x%03h size %0d answered OKAY: %s", write ? "write" : "read", addr, size, what));
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] lone;
    logic [63:0] words [256];
    bit          error;
    int          waits;
    int          tags [4];
    logic [11:0] unmapped [5];
    logic [2:0]  sizes [3];

    unmapped = '{12'h00C, 12'h010, 12'h001, 12'h400, 12'h7FC};
    sizes = '{3'd0, 3'd1, 3'd3};
    watchdog_ns = 60000.0;
    bring_up();
    ch_step();
    u_driver.force_hold = 1;

    // registers
    u_ahb.access(ADDR_ID, 0, 0, 3'd2, value, error, waits);
    if (error || value !== ID_VALUE || waits != 0)
      fail($sformatf("ID read: 0x%08h, error %0b, %0d wait states", value, error, waits));
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h after reset, zero expected", value));
    reg_read(ADDR_ZONE_CMD, value);
    if (value !== 32'h0)
      fail($sformatf("ZONE_CMD reads 0x%08h after reset, zero expected", value));
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h after a write", value));
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h after a write", value));

    // errors
    foreach (unmapped[i]) begin
      expect_error_transfer(unmapped[i], 0, 3'd2, "unmapped address");
      expect_error_transfer(unmapped[i], 1, 3'd2, "unmapped address");
    end
    write_word(3, 2, 64'h0123_4567_89AB_CDEF);
    foreach (sizes[i]) begin
      expect_error_transfer(ADDR_ID, 0, sizes[i], "size other than word");
      expect_error_transfer(ADDR_ZONE_CMD, 1, sizes[i], "size other than word");
      expect_error_transfer(zone_address(3, 2, 0), 0, sizes[i], "size other than word");
      expect_error_transfer(zone_address(3, 2, 0), 1, sizes[i], "size other than word");
      expect_error_transfer(zone_address(3, 2, 1), 1, sizes[i], "size other than word");
    end
    check_word(3, 2, 64'h0123_4567_89AB_CDEF, "after refused transfers");
    read_status(value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h after refused commands", value));

    // one word written twice
    first = {next_random(), next_random()};
    second = {next_random(), next_random()};
    write_word(20, 5, first);
    check_word(20, 5, first, "first write");
    write_word(20, 5, second);
    check_word(20, 5, second, "second write");
    u_ahb.access(zone_address(20, 5, 1), 0, 0, 3'd2, rdata, error, waits);
    if (waits != 2)
      fail($sformatf("zone memory read took %0d wait states, 2 expected", waits));

    // lower half alone, then its value in the next upper write elsewhere
    lone = next_random();
    reg_write(zone_address(20, 5, 0), lone);
    check_word(20, 5, second, "lower-half write alone");
    reg_write(zone_address(21, 0, 1), first[63:32]);
    check_word(21, 0, {first[63:32], lone}, "upper-half write after a lone lower half");

    // read right behind a write of the same word
    @(posedge clk_fab);
    #0.1;
    u_ahb.push(zone_address(22, 3, 0), 1, first[31:0], 3'd2, tags[0]);
    u_ahb.push(zone_address(22, 3, 1), 1, first[63:32], 3'd2, tags[1]);
    u_ahb.push(zone_address(22, 3, 1), 0, 0, 3'd2, tags[2]);
    u_ahb.push(zone_address(22, 3, 0), 0, 0, 3'd2, tags[3]);
    u_ahb.wait_all();
    if ({u_ahb.ring_rdata[tags[2]], u_ahb.ring_rdata[tags[3]]} !== first)
      fail("read right behind a write of the same word returned old data");

    // every word of the memory
    foreach (words[word]) begin
      words[word] = {next_random(), next_random()};
      write_word(word / 8, word % 8, words[word]);
    end
    foreach (words[word])
      check_word(word / 8, word % 8, words[word], "full memory pattern");

    // a zone command, a second one in the next address phase, the registers
    @(posedge clk_fab);
    #0.1;
    u_ahb.push(ADDR_ZONE_CMD, 1, 32'd7, 3'd2, tags[0]);
    u_ahb.push(ADDR_ZONE_CMD, 1, 32'd8, 3'd2, tags[1]);
    u_ahb.wait_all();
    if (u_ahb.ring_error[tags[0]] || !u_ahb.ring_error[tags[1]] ||
        u_ahb.ring_addr_edge[tags[1]] != u_ahb.ring_addr_edge[tags[0]] + 1)
      fail($sformatf("back-to-back zone commands answered %0b %0b, OKAY then ERROR expected",
                     u_ahb.ring_error[tags[0]], u_ahb.ring_error[tags[1]]));
    wait_status(STATUS_BUSY, 0, 200, "apply of zone 7");
    reg_read(ADDR_ZONE_CMD, value);
    read_status(rdata);
    if (value !== 32'd7 || rdata[12:8] !== 5'd7 || rdata[3:0] !== 4'd0)
      fail($sformatf("ZONE_CMD 0x%08h and STATUS 0x%08h after zone 7", value, rdata));
    expect_error_transfer(ADDR_ZONE_CMD, 1, 3'd1, "zone command of half size");
    reg_read(ADDR_ZONE_CMD, value);
    if (value !== 32'd7)
      fail("refused half-size zone command changed ZONE_CMD");

    end_run(1);
  endtask

  // ==========================================================================
  // Test: a whole case with random holds
  // ==========================================================================

  task automatic test_case();
    bit complete;
    watchdog_ns = 30000.0;
    bring_up();
    hold_pattern(HOLD_RANDOM, 20);
    run_steps(sample_count);
    ch_cycles(8);
    case_complete(sample_count, complete);
    end_run(complete);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int    seed;
    string name;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("old_zone_last=%d", old_zone_last));
    void'($value$plusargs("period_ns=%f", ch_period));
    seed_random(seed);
    channel_minimum = reset_minimum(0, ch_period);
    fabric_minimum = reset_minimum(1, ch_period);
    if (channel_minimum < 1 || fabric_minimum < 1) begin
      fail($sformatf("no minimum reset length for a channel period of %0.3f ns", ch_period));
      end_run(0);
    end

    case (test_name)
      "workload":       name = "workload";
      "latency":        name = "latency";
      "zones":          name = "workload";
      "ahb":            name = "";
      default:          name = "short";
    endcase
    void'($value$plusargs("case=%s", name));
    note($sformatf("run %s, seed %0d, case %s, channel period %0.3f ns, minimum resets %0d and %0d cycles",
                   test_name, seed, name == "" ? "none" : name, ch_period, channel_minimum, fabric_minimum));
    if (name != "" && !load_case(case_root, name))
      end_run(0);
    if ((test_name == "workload" || test_name == "zones") && apply_count > 1 && old_zone_last < 0) begin
      fail("the zone switch run-out needs +old_zone_last, the step of the old zone's last sample");
      end_run(0);
    end

    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "holds":         test_holds();
      "channel_reset": test_channel_reset();
      "fabric_reset":  test_fabric_reset();
      "reset_sweep":   test_reset_sweep();
      "zones":         test_zones();
      "ahb":           test_ahb();
      "case":          test_case();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_run(0);
      end
    endcase
    end_run(0);
  end

endmodule
