// ============================================================================
// tdmr_tb_pkg.sv : testbench case data, random source and checks
// ============================================================================

`timescale 1ns/1ps

package tdmr_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and addresses
  // --------------------------------------------------------------------------

  localparam int MAX_STEPS   = 32768;
  localparam int MAX_SETS    = 32;
  localparam int MAX_APPLIES = 16;
  localparam int MAX_ERRORS  = 10;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_ZONE_CMD = 12'h008;
  localparam logic [31:0] ID_VALUE      = 32'h5444_4D52;

  localparam int STATUS_BUSY     = 0;
  localparam int STATUS_REQUEST  = 1;
  localparam int STATUS_ACK      = 2;
  localparam int STATUS_CH_RESET = 3;

  localparam logic [6:0] PHASE_MID = 7'd64;

  typedef enum int {
    HOLD_NONE,
    HOLD_RANDOM,
    HOLD_SINGLE,
    HOLD_ALTERNATE,
    HOLD_LONG
  } hold_pattern_t;

  // --------------------------------------------------------------------------
  // Case contents
  // --------------------------------------------------------------------------

  // Every array is loaded over a sentinel with bits above the field set, so
  // that a short or long file is caught by its line count.
  localparam logic [31:0] SENTINEL32 = 32'hFFFF_FFFF;
  localparam logic [64:0] SENTINEL65 = {1'b1, 64'h0};

  string       case_name    = "";
  bit          case_loaded  = 0;
  int          sample_count = 0;
  int          beat_count   = 0;
  int          set_count    = 0;
  int          apply_count  = 0;
  int          impulse_step = -1;

  logic [31:0] count_line   [4];
  logic [31:0] sample_line  [MAX_STEPS];
  logic [31:0] phase_line   [MAX_STEPS];
  logic [31:0] beat_line    [MAX_STEPS];
  logic [64:0] zone_line    [MAX_SETS * 8];
  logic [31:0] zone_id_line [MAX_SETS];
  logic [31:0] apply_line   [MAX_APPLIES];
  logic [31:0] impulse_line [2];

  // --------------------------------------------------------------------------
  // Result bookkeeping
  // --------------------------------------------------------------------------

  int error_count = 0;
  bit run_over    = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("[%0.3f ns] CHECK FAILED: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // Own xorshift generator, so that a seed gives the same run in every
  // simulator.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(input int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 32'h1234_5678;
    repeat (8) void'(next_random());
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit lines_ok32(input string what, ref logic [31:0] lines [MAX_STEPS],
                                    input int count, input int width);
    for (int i = 0; i < count; i++)
      if ((lines[i] >> width) != 0) begin
        fail($sformatf("%s has %0d lines, %0d expected", what, i, count));
        return 0;
      end
    if (count < MAX_STEPS && lines[count] != SENTINEL32) begin
      fail($sformatf("%s has more than %0d lines", what, count));
      return 0;
    end
    return 1;
  endfunction

  // whole case or nothing
  function automatic bit load_case(input string root, input string name);
    string dir;
    string files [6];
    bit    ok;

    dir = {root, "/", name};
    case_name = name;
    case_loaded = 0;
    files = '{"counts.hex", "samples.hex", "zones.hex", "zone_ids.hex", "applies.hex", "phase.hex"};
    foreach (files[i])
      if (!file_exists({dir, "/", files[i]})) begin
        fail($sformatf("case file %s/%s is missing", dir, files[i]));
        return 0;
      end
    if (!file_exists({dir, "/beats.hex"})) begin
      fail($sformatf("case file %s/beats.hex is missing", dir));
      return 0;
    end

    foreach (count_line[i])
      count_line[i] = SENTINEL32;
    $readmemh({dir, "/counts.hex"}, count_line);
    foreach (count_line[i])
      if (count_line[i] == SENTINEL32) begin
        fail($sformatf("%s/counts.hex has fewer than four lines", dir));
        return 0;
      end
    sample_count = int'(count_line[0]);
    beat_count   = int'(count_line[1]);
    set_count    = int'(count_line[2]);
    apply_count  = int'(count_line[3]);
    if (sample_count < 1 || sample_count >= MAX_STEPS || beat_count < 0 ||
        beat_count > sample_count || set_count < 1 || set_count > MAX_SETS ||
        apply_count < 1 || apply_count > MAX_APPLIES) begin
      fail($sformatf("%s/counts.hex holds sizes out of range: %0d %0d %0d %0d",
                     dir, sample_count, beat_count, set_count, apply_count));
      return 0;
    end

    foreach (sample_line[i]) begin
      sample_line[i] = SENTINEL32;
      phase_line[i]  = SENTINEL32;
      beat_line[i]   = SENTINEL32;
    end
    foreach (zone_line[i])
      zone_line[i] = SENTINEL65;
    foreach (zone_id_line[i])
      zone_id_line[i] = SENTINEL32;
    foreach (apply_line[i])
      apply_line[i] = SENTINEL32;

    $readmemh({dir, "/samples.hex"}, sample_line);
    $readmemh({dir, "/phase.hex"}, phase_line);
    if (beat_count > 0)
      $readmemh({dir, "/beats.hex"}, beat_line);
    $readmemh({dir, "/zones.hex"}, zone_line);
    $readmemh({dir, "/zone_ids.hex"}, zone_id_line);
    $readmemh({dir, "/applies.hex"}, apply_line);

    ok = lines_ok32({dir, "/samples.hex"}, sample_line, sample_count, 16);
    ok &= lines_ok32({dir, "/phase.hex"}, phase_line, sample_count, 16);
    ok &= lines_ok32({dir, "/beats.hex"}, beat_line, beat_count, 24);
    for (int i = 0; i < MAX_SETS * 8; i++)
      if ((i < set_count * 8) == zone_line[i][64]) begin
        fail($sformatf("%s/zones.hex does not hold %0d words", dir, set_count * 8));
        ok = 0;
        break;
      end
    for (int i = 0; i < MAX_SETS; i++)
      if ((i < set_count) != (zone_id_line[i] < 32)) begin
        fail($sformatf("%s/zone_ids.hex does not hold %0d zone numbers", dir, set_count));
        ok = 0;
        break;
      end
    for (int i = 0; i < MAX_APPLIES; i++)
      if ((i < apply_count) == (apply_line[i] == SENTINEL32)) begin
        fail($sformatf("%s/applies.hex does not hold %0d applies", dir, apply_count));
        ok = 0;
        break;
      end
    for (int i = 0; i < apply_count && ok; i++) begin
      if (apply_edge(i) >= sample_count || (i > 0 && apply_edge(i) <= apply_edge(i - 1))) begin
        fail($sformatf("%s/applies.hex line %0d has edge %0d out of order", dir, i, apply_edge(i)));
        ok = 0;
      end
      if (set_index(apply_zone(i)) < 0) begin
        fail($sformatf("%s/applies.hex line %0d names zone %0d, which has no set", dir, i, apply_zone(i)));
        ok = 0;
      end
    end

    impulse_step = -1;
    if (file_exists({dir, "/impulse.hex"})) begin
      impulse_line[0] = SENTINEL32;
      $readmemh({dir, "/impulse.hex"}, impulse_line);
      if (impulse_line[0] == SENTINEL32 || impulse_line[0] >= sample_count) begin
        fail($sformatf("%s/impulse.hex does not name a step of the case", dir));
        ok = 0;
      end else
        impulse_step = int'(impulse_line[0]);
    end

    if (ok)
      note($sformatf("case %s: %0d samples, %0d beats, %0d zone sets, %0d applies",
                     name, sample_count, beat_count, set_count, apply_count));
    case_loaded = ok;
    return ok;
  endfunction

  // --------------------------------------------------------------------------
  // Case fields
  // --------------------------------------------------------------------------

  function automatic int apply_edge(input int index);
    return int'(apply_line[index][31:8]);
  endfunction

  function automatic int apply_zone(input int index);
    return int'(apply_line[index][7:0]);
  endfunction

  function automatic int set_index(input int zone);
    for (int i = 0; i < set_count; i++)
      if (zone_id_line[i] == zone)
        return i;
    return -1;
  endfunction

  function automatic logic [63:0] set_word(input int set, input int word);
    return zone_line[set * 8 + word][63:0];
  endfunction

  // deskew of one reader, at most 16
  function automatic int set_deskew(input int set, input int reader);
    logic [63:0] word;
    int          value;
    word = set_word(set, 6);
    value = reader == 0 ? int'(word[28:24]) : int'(word[60:56]);
    return value > 16 ? 16 : value;
  endfunction

  function automatic logic [11:0] zone_address(input int zone, input int word, input bit upper);
    return 12'h800 | 12'((zone * 8 + word) << 3) | (upper ? 12'h004 : 12'h000);
  endfunction

endpackage
