// Self-checking testbench for one coding lane
module fbc_lane_tb;
  import fbc_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_DEPTH = 16;
  localparam int CHAINS = 20;
  localparam int LANES = 8;

  // Tiles reach a lane 32 beats apart at the top, so the bench never starts one sooner
  localparam int TILE_SPACING = 32;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_ERRORS = 10;

  logic               clk;
  logic               rst_n;
  logic [255:0]       in_data;
  logic               in_valid;
  logic               in_last;
  logic               in_user;
  logic               in_ready;
  logic [255:0]       out_data;
  logic               out_valid;
  logic               out_ready;
  logic               out_last;
  logic [10:0]        out_size;
  logic               out_raw;
  logic               out_user;
  logic               cfg_force_raw;
  logic               cfg_literal_only;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  fbc_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_last          (in_last),
    .in_user          (in_user),
    .in_ready         (in_ready),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_last         (out_last),
    .out_size         (out_size),
    .out_raw          (out_raw),
    .out_user         (out_user),
    .cfg_force_raw    (cfg_force_raw),
    .cfg_literal_only (cfg_literal_only),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run settings
  string test_name;
  string vectors;
  int seed;
  real period_ns;
  logic [31:0] random_state;
  longint cycle;
  int errors;
  longint cycle_limit;

  // Scoreboard
  typedef struct {
    tile_t tile;
    bit    user;
  } send_t;

  typedef struct {
    tile_t  tile;
    bit     user;
    bit     force_raw;
    bit     literal_only;
    coded_t coded;
    int     id;
  } expect_t;

  send_t   send_queue [$];
  expect_t expect_queue [$];
  longint  start_cycles [$];
  int      tiles_started;
  int      tiles_done;
  int      beat_index;
  int      raw_tiles;
  int      beats_checked;

  // Input driver state
  int      input_beat;
  send_t   input_tile;
  longint  last_start;

  // Replay of a workload's whole input stream as lane 0 sees it on the broadcast bus
  bit      replaying;
  int      stream_beat;
  int      stream_beats;

  // Knobs set by the test sequence
  int      in_gap_percent;
  int      out_stall_percent;
  int      out_stall_burst;
  int      stall_left;
  bit      scramble_config;
  bit      idle_complement;
  bit      config_force_raw;
  bit      config_literal_only;
  int      reset_left;
  int      reset_age;
  bit      checking;
  bit      previous_stalled;
  bit      previous_ready;
  bit      ready_after_valid;
  int      lone_cycles;
  logic [255:0] previous_data;
  logic [14:0]  previous_side;

  task automatic fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    $display("tiles %0d started, %0d checked (%0d raw, %0d beats), %0d cycles", tiles_started,
             tiles_done, raw_tiles, beats_checked, cycle);
    if (errors == 0 && expect_queue.size() == 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: %0d tiles never came out", expect_queue.size());
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Clock
  initial begin
    int period_ps;
    clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  function automatic bit chance(int percent);
    return random_below(random_state, 100) < percent;
  endfunction

  // Drive the inputs for the next rising edge
  task automatic drive();
    bit start;

    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    if (scramble_config) begin
      cfg_force_raw = random_next(random_state)[0];
      cfg_literal_only = random_next(random_state)[0];
    end else begin
      cfg_force_raw = config_force_raw;
      cfg_literal_only = config_literal_only;
    end

    // Pixel beats, with random or complemented data while idle
    in_valid = 1'b0;
    in_last = random_next(random_state)[0];
    in_user = random_next(random_state)[0];
    if (idle_complement)
      in_data = ~in_data;
    else
      for (int word = 0; word < 8; word++)
        in_data[32*word +: 32] = random_next(random_state);
    start = 0;
    if (!rst_n) begin
      input_beat = -1;
    end else if (replaying) begin
      drive_stream(start);
    end else if (input_beat >= 0) begin
      if (!chance(in_gap_percent)) begin
        in_valid = 1'b1;
        in_data = beat_of(input_tile.tile, input_beat);
        in_last = (input_beat == 3);
        input_beat++;
        if (input_beat == 4)
          input_beat = -1;
      end
    end else if (send_queue.size() > 0 && in_ready === 1'b1 && checking
                 && cycle - last_start >= longint'(TILE_SPACING) && !chance(in_gap_percent)) begin
      input_tile = send_queue.pop_front();
      in_valid = 1'b1;
      in_data = beat_of(input_tile.tile, 0);
      in_last = 1'b0;
      in_user = input_tile.user;
      input_beat = 1;
      start = 1;
    end

    if (start) begin
      expect_t entry;
      entry.tile = input_tile.tile;
      entry.user = input_tile.user;
      entry.force_raw = cfg_force_raw;
      entry.literal_only = cfg_literal_only;
      entry.coded = encode(input_tile.tile, cfg_force_raw, cfg_literal_only, WINDOW_DEPTH);
      entry.id = tiles_started;
      expect_queue.push_back(entry);
      start_cycles.push_back(cycle);
      last_start = cycle;
      tiles_started++;
    end

    // Output stalls, random or in bursts
    if (stall_left > 0) begin
      out_ready = 1'b0;
      stall_left--;
    end else if (out_stall_burst > 0 && chance(2)) begin
      stall_left = 1 + random_below(random_state, out_stall_burst);
      out_ready = 1'b0;
    end else begin
      out_ready = !chance(out_stall_percent);
    end
    if (ready_after_valid && out_valid !== 1'b1)
      out_ready = 1'b0;
  endtask

  // Every beat of the stream is on the bus, and tiles n mod 8 = 0 are this lane's.
  // The top holds the stream at such a tile while the lane is not ready.
  task automatic drive_stream(output bit start);
    int tile;
    int row;
    bit own;
    start = 0;
    if (stream_beat >= stream_beats)
      return;
    tile = stream_beat / 4;
    row = stream_beat % 4;
    own = tile % LANES == 0;
    in_data = case_beat(stream_beat);
    in_last = row == 3;
    in_user = row == 0 && case_user(tile);
    if (own && row == 0 && (in_ready !== 1'b1 || !checking))
      return;
    if (own) begin
      in_valid = 1'b1;
      if (row == 0) begin
        input_tile.tile = case_tile(tile);
        input_tile.user = case_user(tile);
        start = 1;
      end
    end
    stream_beat++;
  endtask

  // Check what the lane shows for the same edge
  task automatic check();
    logic [14:0] side;
    side = {out_last, out_size, out_raw, out_user, 1'b0};

    reset_age = rst_n ? 0 : reset_age + 1;
    if (!checking || !rst_n) begin
      if (checking && reset_age >= 3 && out_valid !== 1'b0)
        fail("out_valid high in reset");
      previous_stalled = 0;
      previous_ready = 0;
      lone_cycles = 0;
      return;
    end

    // Output protocol
    if (previous_stalled) begin
      assert (out_valid === 1'b1)
        else fail("out_valid fell before the beat was taken");
      assert (out_data === previous_data && side === previous_side)
        else fail("out beat changed while stalled");
    end
    previous_stalled = (out_valid === 1'b1) && !out_ready;
    previous_data = out_data;
    previous_side = side;

    if (out_valid !== 1'b1 && out_valid !== 1'b0)
      fail("out_valid unknown");

    // Only an arriving tile fills a slot, so in_ready falls at most two cycles after one
    if (previous_ready && in_ready === 1'b0 && cycle - last_start > 3)
      fail($sformatf("in_ready fell %0d cycles after the last tile started", cycle - last_start));
    previous_ready = in_ready === 1'b1;

    // With at most one tile in the lane the other slot is free
    lone_cycles = (expect_queue.size() <= 1) ? lone_cycles + 1 : 0;
    if (lone_cycles > 3 && in_ready !== 1'b1)
      fail("in_ready low with a tile slot free");

    if (out_valid === 1'b1 && out_ready) begin
      if (expect_queue.size() == 0) begin
        fail("beat with no tile in the lane");
      end else begin
        expect_t entry;
        logic [255:0] want;
        entry = expect_queue[0];
        want = beat_of(entry.coded.data, beat_index);
        if (out_data !== want)
          fail($sformatf("tile %0d (force_raw %b literal_only %b) beat %0d: data %h, want %h", entry.id,
                         entry.force_raw, entry.literal_only, beat_index, out_data, want));
        if (out_last !== (beat_index == int'(entry.coded.beats) - 1))
          fail($sformatf("tile %0d beat %0d of %0d: out_last %b", entry.id, beat_index,
                         entry.coded.beats, out_last));
        if (out_size !== entry.coded.size || out_raw !== entry.coded.raw)
          fail($sformatf("tile %0d beat %0d: size %0d raw %b, want size %0d raw %b", entry.id,
                         beat_index, out_size, out_raw, entry.coded.size, entry.coded.raw));
        if (out_user !== entry.user)
          fail($sformatf("tile %0d: out_user %b, want %b", entry.id, out_user, entry.user));
        beat_index++;
        beats_checked++;
        if (beat_index == int'(entry.coded.beats) || out_last === 1'b1) begin
          void'(expect_queue.pop_front());
          beat_index = 0;
          tiles_done++;
          raw_tiles += entry.coded.raw;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d tiles out of %0d done", tiles_done, tiles_started));
      finish_run();
    end
    drive();
    #(period_ns * 0.25);
    check();
  end

  // Sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (send_queue.size() > 0 || input_beat >= 0 || expect_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic send(tile_t tile, bit user);
    send_t entry;
    entry.tile = tile;
    entry.user = user;
    send_queue.push_back(entry);
  endtask

  // Reset of the given length; every tile in the lane is lost
  task automatic apply_reset(int length);
    @(posedge clk);
    reset_left = length;
    while (reset_left > 0)
      @(posedge clk);
    send_queue.delete();
    expect_queue.delete();
    beat_index = 0;
    checking = 0;
    @(posedge clk);
    @(posedge clk);
    checking = 1;
  endtask

  // Every pair of the tile that lands in bucket, listed
  function automatic bit uses_bucket(tile_t tile, logic [4:0] bucket, int skip);
    for (int i = 0; i < 31; i++)
      if (i != skip && pair_hash(pixel_of(tile, i), pixel_of(tile, i + 1)) == bucket)
        return 1;
    return 0;
  endfunction

  function automatic tile_t noise_tile();
    tile_t tile;
    for (int i = 0; i < 32; i++)
      tile[32*i +: 32] = random_next(random_state);
    return tile;
  endfunction

  // Sustained workloads: report the largest interval between tile starts once the
  // lane is full. With +vectors the lane takes its share of the workload's stream.
  task automatic run_workload(bit virus, int count);
    int largest;
    tile_t copy;

    if (vectors != "") begin
      load_vectors();
      stream_beat = 0;
      replaying = 1;
      while (stream_beat < stream_beats)
        @(posedge clk);
      replaying = 0;
      count = start_cycles.size();
    end else if (virus) begin
      // Every lane takes copies of one virus tile. Between its own tiles this
      // lane sees the other lanes' copies on the broadcast bus, and the bench
      // drives them as the complement of the beat before.
      copy = virus_tile(random_state);
      idle_complement = 1;
    end
    for (int n = 0; n < count && vectors == ""; n++) begin
      int kind;
      if (virus) begin
        send(copy, n == 0);
      end else begin
        kind = pick_kind(random_state);
        if (kind == KIND_VIRUS)
          kind = KIND_GRADIENT;
        send(make_tile(kind, random_state), n == 0);
      end
    end
    wait_idle();
    largest = 0;
    for (int n = 4; n < start_cycles.size(); n++)
      if (start_cycles[n] - start_cycles[n - 1] > largest)
        largest = int'(start_cycles[n] - start_cycles[n - 1]);
    $display("FIGURE steady_start_ns %0.1f", real'(start_cycles[4]) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(start_cycles[count - 1]) * period_ns);
    $display("FIGURE tile_interval_cycles %0d", largest);
    if (largest > 40)
      fail($sformatf("a tile waited %0d cycles, more than 40", largest));
  endtask

  // Back-to-back tiles whose last pixels would match stale or cleared entries
  task automatic run_stale();
    tile_t tile_a;
    tile_t tile_b;
    tile_t tile_c;
    for (int round = 0; round < 6; round++) begin
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      logic [4:0] bucket;
      int first;
      int second;

      // Tail that repeats the head, read while the next tile starts
      tile_a = noise_tile();
      tile_a[32*29 +: 96] = tile_a[95:0];
      send(tile_a, 0);
      tile_a = noise_tile();
      tile_a[32*30 +: 64] = tile_a[63:0];
      send(tile_a, 0);
      tile_a = noise_tile();
      tile_a[32*28 +: 96] = tile_a[32*1 +: 96];
      send(tile_a, 0);

      // Black pixels against a red candidate in a cleared window
      tile_a = noise_tile();
      first = random_below(random_state, 20);
      tile_a[32*first +: 32] = 32'hFF00_00FF;
      tile_a[32*(first + 1) +: 32] = 32'h00FF_FF00;
      tile_a[32*29 +: 32] = 32'h0;
      tile_a[32*30 +: 32] = 32'h0;
      send(tile_a, 0);
      send('0, 0);

      // The same tile twice, then shifted by a pixel
      tile_a = make_tile(KIND_PALETTE, random_state);
      send(tile_a, 0);
      send(tile_a, 0);
      send({tile_a[991:0], tile_a[1023:992]}, 0);

      // A writes a bucket that B never uses; C has the pair late and its first pixel early
      x = random_next(random_state);
      y = random_next(random_state);
      bucket = pair_hash(x, y);
      first = random_below(random_state, 14);
      second = first + 2 + random_below(random_state, 14);
      tile_a = noise_tile();
      tile_a[32*first +: 32] = x;
      tile_a[32*(first + 1) +: 32] = y;
      do
        tile_b = noise_tile();
      while (uses_bucket(tile_b, bucket, -1));
      do begin
        z = random_next(random_state);
        tile_c = noise_tile();
        tile_c[32*first +: 32] = x;
        tile_c[32*(first + 1) +: 32] = z;
        tile_c[32*second +: 32] = x;
        tile_c[32*(second + 1) +: 32] = y;
      end while (uses_bucket(tile_c, bucket, second));
      send(tile_a, 0);
      send(tile_b, 0);
      send(tile_c, 0);
      // Same again with the window full of C's own pixels at A's positions
      tile_c[32*(first + 1) +: 32] = x ^ 32'h0000_0100;
      if (!uses_bucket(tile_c, bucket, second)) begin
        send(tile_a, 0);
        send(tile_b, 0);
        send(tile_c, 0);
      end
    end
  endtask

  // force_raw and literal_only, held from before a tile starts until it is coding,
  // then scrambled until the tile has left
  task automatic run_config();
    for (int n = 0; n < 24; n++) begin
      tile_t tile;
      int kind;
      kind = (n % 3 == 0) ? KIND_FLAT : (n % 3 == 1) ? KIND_PERIODIC : KIND_GRADIENT;
      tile = make_tile(kind, random_state);
      wait_idle();
      scramble_config = 0;
      config_force_raw = n[0];
      config_literal_only = n[1];
      wait_cycles(3);
      send(tile, n[2]);
      while (send_queue.size() > 0 || input_beat >= 0)
        @(posedge clk);
      wait_cycles(8);
      scramble_config = (n % 4 != 3);
      wait_idle();
    end

    // A pair where the setting changes while the first tile codes
    for (int n = 0; n < 8; n++) begin
      wait_idle();
      scramble_config = 0;
      config_force_raw = n[0];
      config_literal_only = n[1];
      wait_cycles(3);
      send(make_tile(KIND_PERIODIC, random_state), 0);
      send(make_tile(KIND_FLAT, random_state), 1);
      while (send_queue.size() > 1 || input_beat >= 0)
        @(posedge clk);
      wait_cycles(8);
      config_force_raw = !n[0];
      config_literal_only = n[2] ? n[1] : !n[1];
      wait_idle();
    end
    scramble_config = 0;
    config_force_raw = 0;
    config_literal_only = 0;
  endtask

  task automatic run_random(int count);
    for (int n = 0; n < count; n++) begin
      if (n % 40 == 0) begin
        // Knobs act on the tiles sent after them
        while (send_queue.size() > 0)
          @(posedge clk);
        in_gap_percent = random_below(random_state, 50);
        out_stall_percent = random_below(random_state, 60);
        out_stall_burst = (random_below(random_state, 2) == 0) ? 0 : 1 + random_below(random_state, 80);
      end
      if (n % 10 == 5)
        send(sized_tile(EDGE_SIZES[(n / 10) % EDGE_COUNT], WINDOW_DEPTH, random_state), 0);
      else
        send(make_tile(pick_kind(random_state), random_state), random_below(random_state, 5) == 0);
    end
    wait_idle();
  endtask

  // Noise, then the same pixels again every period
  function automatic tile_t repeating_tile(int period);
    tile_t tile;
    tile = noise_tile();
    for (int i = period; i < 32; i++)
      tile[32*i +: 32] = tile[32*(i - period) +: 32];
    return tile;
  endfunction

  // Output held across tile ends, so a coded tile waits for the output buffer and
  // the whole lane stops. The next tile is either in the pipeline already or
  // arrives while the lane is stopped. Tiles that repeat from their first pixels
  // open runs while the lane is stopped. In some rounds out_ready waits for
  // out_valid, as a stream sink may.
  task automatic run_backpressure();
    for (int round = 0; round < 48; round++) begin
      bit late;
      bit repeating;
      int period;
      int kinds [3];
      int first;
      first = tiles_started;
      late = (round % 3 == 2);
      for (int k = 0; k < 3; k++)
        kinds[k] = (random_below(random_state, 3) == 0) ? KIND_NOISE : pick_kind(random_state);
      in_gap_percent = (round % 8 == 6) ? 30 : 0;
      out_stall_percent = (round % 4 == 1) ? 30 : 0;
      out_stall_burst = 0;
      ready_after_valid = (round % 4 == 3);
      send(make_tile(kinds[0], random_state), round[0]);
      repeating = (round % 3 == 0);
      period = 2 + (round / 3) % 3;
      send(repeating ? repeating_tile(period) : make_tile(kinds[1], random_state), round[1]);
      if (!late)
        send(repeating ? repeating_tile(period) : make_tile(kinds[2], random_state), round[2]);
      while (tiles_started == first)
        @(posedge clk);
      wait_cycles(random_below(random_state, 36));
      stall_left = late ? 110 + random_below(random_state, 40) : 24 + random_below(random_state, 110);

      // Third tile after the second has finished coding behind the held output
      if (late) begin
        wait_cycles(75 + random_below(random_state, 12));
        send(make_tile(kinds[2], random_state), round[2]);
      end
      wait_idle();
    end
    in_gap_percent = 0;
    out_stall_percent = 0;
    ready_after_valid = 0;
  endtask

  // Reset in the middle of loading, coding and sending, then tiles that share pairs
  // with the ones that were lost
  task automatic run_reset();
    for (int round = 0; round < 8; round++) begin
      tile_t lost;
      int delay;
      lost = make_tile((round % 2 == 0) ? KIND_PALETTE : KIND_PERIODIC, random_state);
      in_gap_percent = (round % 3 == 0) ? 30 : 0;
      out_stall_percent = (round % 4 >= 2) ? 70 : 0;
      out_stall_burst = 0;
      send(make_tile(KIND_NOISE, random_state), 0);
      send(lost, 1);
      send(make_tile(KIND_GRADIENT, random_state), 0);
      delay = 2 + random_below(random_state, 40) + 12 * round;
      wait_cycles(delay);
      apply_reset(RESET_CYCLES + (round == 7 ? 5 : 0));
      in_gap_percent = 0;
      out_stall_percent = 0;
      send({lost[959:0], lost[1023:960]}, 0);
      send(lost, 1);
      send(make_tile(KIND_NOISE, random_state), 0);
      wait_idle();
    end
  endtask

  // Directed cases from the Python model, checked against the reference first
  logic [31:0]  case_meta [4];
  logic [255:0] case_inputs [CASE_BEATS];
  logic [31:0]  case_controls [CASE_TILES];
  logic [291:0] case_outputs [CASE_BEATS];
  logic [63:0]  case_headers [CASE_TILES];

  task automatic run_cases();
    for (int k = 0; k < CASE_COUNT; k++) begin
      string base;
      base = {"tests/cases/", CASE_NAMES[k]};
      foreach (case_meta[i])
        case_meta[i] = '1;
      $readmemh({base, ".meta.hex"}, case_meta);
      $readmemh({base, ".in.hex"}, case_inputs);
      $readmemh({base, ".ctl.hex"}, case_controls);
      $readmemh({base, ".out.hex"}, case_outputs);
      $readmemh({base, ".hdr.hex"}, case_headers);
      errors += compare_case(CASE_NAMES[k], case_meta, case_inputs, case_controls, case_outputs,
                             case_headers);
      if (errors >= MAX_ERRORS)
        finish_run();
      if (int'(case_meta[2]) != WINDOW_DEPTH)
        continue;
      for (int n = 0; n < int'(case_meta[0]); n++) begin
        tile_t tile;
        for (int b = 0; b < 4; b++)
          tile[256*b +: 256] = case_inputs[4*n + b];
        if (case_controls[n][1] != config_force_raw || case_controls[n][2] != config_literal_only) begin
          wait_idle();
          config_force_raw = case_controls[n][1];
          config_literal_only = case_controls[n][2];
          wait_cycles(3);
        end
        send(tile, case_controls[n][0]);
      end
    end
    wait_idle();
  endtask

  function automatic logic [255:0] case_beat(int n);
    return case_inputs[n];
  endfunction

  function automatic tile_t case_tile(int n);
    tile_t tile;
    for (int b = 0; b < 4; b++)
      tile[256*b +: 256] = case_inputs[4*n + b];
    return tile;
  endfunction

  function automatic bit case_user(int n);
    return case_controls[n][0];
  endfunction

  // Workload vectors, checked against the reference before they are sent
  task automatic load_vectors();
    foreach (case_meta[i])
      case_meta[i] = '1;
    $readmemh({vectors, ".meta.hex"}, case_meta);
    $readmemh({vectors, ".in.hex"}, case_inputs);
    $readmemh({vectors, ".ctl.hex"}, case_controls);
    $readmemh({vectors, ".out.hex"}, case_outputs);
    $readmemh({vectors, ".hdr.hex"}, case_headers);
    errors += compare_case(vectors, case_meta, case_inputs, case_controls, case_outputs, case_headers);
    if (errors == 0 && int'(case_meta[2]) != WINDOW_DEPTH)
      fail($sformatf("%s was written for WINDOW_DEPTH %0d", vectors, case_meta[2]));
    stream_beats = 4 * int'(case_meta[0]);
    for (int n = 0; n < int'(case_meta[0]) && errors == 0; n++)
      if (case_controls[n][2:1] != 2'b00)
        fail($sformatf("%s tile %0d asks for force_raw or literal_only", vectors, n));
    if (errors == 0 && int'(case_meta[0]) < 6 * LANES)
      fail($sformatf("%s has too few tiles for a steady window", vectors));
    if (errors > 0)
      finish_run();
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    in_user = 1'b0;
    out_ready = 1'b0;
    cfg_force_raw = 1'b0;
    cfg_literal_only = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    tiles_started = 0;
    tiles_done = 0;
    beat_index = 0;
    raw_tiles = 0;
    beats_checked = 0;
    input_beat = -1;
    last_start = -1000;
    in_gap_percent = 0;
    out_stall_percent = 0;
    out_stall_burst = 0;
    stall_left = 0;
    reset_age = 0;
    scramble_config = 0;
    idle_complement = 0;
    replaying = 0;
    stream_beat = 0;
    stream_beats = 0;
    config_force_raw = 0;
    config_literal_only = 0;
    checking = 0;
    previous_stalled = 0;
    previous_ready = 0;
    ready_after_valid = 0;
    lone_cycles = 0;
    previous_data = '0;
    previous_side = '0;
    cycle_limit = 40000;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    void'(random_next(random_state));

    // Reset from whatever state the lane powered up in
    reset_left = RESET_CYCLES + 2;
    wait_cycles(RESET_CYCLES + 4);
    checking = 1;

    case (test_name)
      "sustained": run_workload(0, 48);
      "virus": run_workload(1, 48);
      "stale": begin
        run_stale();
        wait_idle();
        out_stall_percent = 40;
        run_stale();
        wait_idle();
      end
      "config": run_config();
      "random": run_random(280);
      "backpressure": run_backpressure();
      "reset": run_reset();
      "cases": run_cases();
      default: fail({"unknown test ", test_name});
    endcase
    wait_idle();
    wait_cycles(4);
    finish_run();
  end

endmodule
