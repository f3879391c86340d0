// Self-checking testbench for the Turnstone-FBC top level
module fbc_top_tb;
  import fbc_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_DEPTH = 16;
  localparam int LANES = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CONTROL_RESET_CYCLES = 8;
  localparam int FIFO_DEPTH = 256;
  localparam int MAX_ERRORS = 10;

  // A CTRL write reaches a lane within this many core cycles
  localparam int SETTLE_CYCLES = 16;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_EVENT       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_TILE_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h018;
  localparam logic [11:0] ADDR_COMMAND     = 12'h01C;
  localparam logic [31:0] ID_VALUE         = 32'h4642_4301;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER  = 2;
  localparam int READY_HEADER = 3;

  logic         clk;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         ctl_clk_en;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [63:0]  h_axis_tdata;
  logic         h_axis_tvalid;
  logic         h_axis_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic         scan_en;
  logic [171:0] scan_in;
  logic [171:0] scan_out;

  fbc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_en     (ctl_clk_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .h_axis_tdata   (h_axis_tdata),
    .h_axis_tvalid  (h_axis_tvalid),
    .h_axis_tready  (h_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string       test_name;
  string       vectors;
  int          seed;
  real         period_ns;
  logic [31:0] random_state;
  longint      cycle;
  longint      cycle_limit;
  int          errors;
  bit          core_started;
  bit          control_started;

  task automatic fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  function automatic bit chance(int percent);
    return random_below(random_state, 100) < percent;
  endfunction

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

  // Resets and control phase

  int     core_reset_left;
  int     control_reset_left;
  bit     control_edge;
  int     core_low_run;
  int     core_high_run;
  int     core_last_low;
  bit     core_quiet;
  int     control_low_run;
  int     control_high_run;
  int     control_last_low;
  bit     control_quiet;
  longint control_edges;

  // Pixel input

  typedef struct {
    tile_t      tile;
    bit         user;
    logic [3:0] lasts;
    logic [3:0] users;
  } send_t;

  send_t       send_queue [$];
  send_t       sending;
  int          send_beat;
  bit          presenting;
  int          input_gap_percent;
  bit          input_noise;
  bit          input_noise_users;

  logic [255:0] assembly [4];
  int           assembly_count;
  bit           assembly_user;
  bit           assembly_malformed;
  longint       assembly_first_cycle;
  longint       beats_in;

  // Scoreboard

  typedef struct {
    tile_t      tile;
    bit         user;
    logic [3:0] allowed;
    bit         observed;
    logic [3:0] candidates;
    coded_t     codes [4];
    int         number;
  } record_t;

  record_t tiles [$];
  int      output_position;
  int      output_beat;
  int      header_position;
  int      header_index;
  int      tiles_since_reset;
  longint  tiles_in;
  longint  tiles_out;
  longint  headers_out;
  longint  malformed_in;
  longint  raw_out;
  longint  beats_out;
  longint  record_last_in_cycle;
  longint  record_first_out_cycle;

  int      output_mode;
  int      output_stall_percent;
  int      output_burst;
  int      output_stall_left;
  int      header_mode;
  int      header_stall_percent;
  int      header_burst;
  int      header_stall_left;
  bit      header_pulse;

  bit           output_stalled;
  logic [288:0] output_previous;
  bit           header_stalled;
  logic [63:0]  header_previous;

  // Settings in effect, with the recent history for tiles coded around a change
  logic [1:0]   setting;
  longint       setting_cycles [$];
  logic [1:0]   setting_values [$];

  // AXI4-Lite master

  localparam int KIND_READ  = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_BOTH  = 2;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          id;
  } request_t;

  request_t    write_queue [$];
  request_t    read_queue [$];
  request_t    write_active;
  request_t    read_active;
  int          write_state;
  int          read_state;
  int          address_delay;
  int          data_delay;
  int          read_delay;
  longint      write_accept_edge;
  longint      read_accept_edge;
  longint      write_accept_cycle;
  longint      read_accept_cycle;
  bit          read_deep_reset;
  logic [31:0] read_expected;
  bit          read_known;
  logic [31:0] read_reserved;
  int          next_id;
  int          valid_delay_max;
  int          response_stall_percent;
  bit          background_reads;
  int          reads_in_reset;
  int          requests_held;

  logic [31:0] result_data [int];
  logic [1:0]  result_response [int];
  longint      result_cycle [int];
  bit          result_done [int];
  bit          result_lost [int];

  logic [2:0]  ctrl_model;
  logic [2:0]  irq_enable_model;
  logic [41:0] control_previous;
  bit          write_response_held;
  bit          read_response_held;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  // Reference helpers

  function automatic coded_t coded_for(tile_t tile, int index);
    return encode(tile, index[0], index[1], WINDOW_DEPTH);
  endfunction

  function automatic logic [3:0] settings_since(longint from);
    logic [3:0] mask;
    mask = 4'(1) << setting;
    for (int i = setting_cycles.size() - 1; i >= 0 && setting_cycles[i] >= from; i--)
      mask |= 4'(1) << setting_values[i];
    return mask;
  endfunction

  // Tiles not seen yet on either stream may take the new setting
  task automatic change_setting(logic [1:0] value);
    if (value == setting)
      return;
    setting_cycles.push_back(cycle);
    setting_values.push_back(setting);
    if (setting_cycles.size() > 16) begin
      void'(setting_cycles.pop_front());
      void'(setting_values.pop_front());
    end
    setting = value;
    for (int i = 0; i < tiles.size(); i++)
      if (!tiles[i].observed)
        tiles[i].allowed |= 4'(1) << value;
  endtask

  // Drivers, called at the falling edge for the next rising edge

  task automatic drive_resets();
    ctl_clk_en = !ctl_clk_en;
    control_edge = !ctl_clk_en;
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    if (control_reset_left > 0) begin
      ctl_rst_n = 1'b0;
      control_reset_left--;
    end else begin
      ctl_rst_n = 1'b1;
    end
  endtask

  task automatic drive_input();
    if (presenting)
      return;
    s_axis_tvalid = input_noise ? random_next(random_state)[0] : 1'b0;
    s_axis_tlast = random_next(random_state)[0];
    s_axis_tuser = random_next(random_state)[0];
    for (int word = 0; word < 8; word++)
      s_axis_tdata[32*word +: 32] = random_next(random_state);
    if (input_noise || chance(input_gap_percent))
      return;
    if (send_beat < 0 && send_queue.size() > 0) begin
      sending = send_queue.pop_front();
      send_beat = 0;
    end
    if (send_beat >= 0) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_of(sending.tile, send_beat);
      s_axis_tlast = sending.lasts[send_beat];
      s_axis_tuser = (send_beat == 0) ? sending.user : sending.users[send_beat];
      presenting = 1;
    end
  endtask

  function automatic bit ready_for(int mode, int percent, int burst, inout int left);
    if (mode == READY_ALWAYS)
      return 1'b1;
    if (mode == READY_NEVER)
      return 1'b0;
    if (left > 0) begin
      left--;
      return 1'b0;
    end
    if (burst > 0 && random_below(random_state, 100) < 2) begin
      left = random_below(random_state, burst);
      return 1'b0;
    end
    return random_below(random_state, 100) >= percent;
  endfunction

  task automatic drive_outputs();
    if (output_mode == READY_HEADER)
      m_axis_tready = header_position > output_position;
    else
      m_axis_tready = ready_for(output_mode, output_stall_percent, output_burst, output_stall_left);
    if (header_pulse) begin
      h_axis_tready = 1'b1;
      header_pulse = 0;
    end else begin
      h_axis_tready = ready_for(header_mode, header_stall_percent, header_burst, header_stall_left);
    end
  endtask

  task automatic drive_control();
    bit pair;
    pair = 0;

    // Write channel
    if (write_state == 0 && write_queue.size() > 0 && (read_state == 0 || write_queue[0].kind != KIND_BOTH)) begin
      write_active = write_queue.pop_front();
      write_state = 1;
      address_delay = random_below(random_state, valid_delay_max + 1);
      data_delay = random_below(random_state, valid_delay_max + 1);
      if (write_active.kind == KIND_BOTH) begin
        address_delay = 0;
        data_delay = 0;
      end
    end
    if (write_state == 1) begin
      if (address_delay > 0) begin
        address_delay--;
      end else begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = write_active.address;
      end
      if (data_delay > 0) begin
        data_delay--;
      end else begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = write_active.data;
        s_axil_wstrb = write_active.strobe;
      end
      if (write_active.kind == KIND_BOTH && s_axil_awvalid && s_axil_wvalid
          && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        if (s_axil_arready !== 1'b1 || read_state != 0)
          fail("AXI4-Lite: arready low with no read outstanding, so a read cannot meet the write");
        pair = 1;
      end
    end else begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_awaddr = random_next(random_state)[11:0];
      s_axil_wdata = random_next(random_state);
      s_axil_wstrb = random_next(random_state)[3:0];
    end
    s_axil_bready = (write_state == 2) ? !chance(response_stall_percent) : random_next(random_state)[0];

    // Read channel
    if (background_reads && read_state == 0 && read_queue.size() == 0 && !pair)
      void'(request(KIND_READ, random_next(random_state)[0] ? ADDR_ID : ADDR_CTRL));
    if (pair) begin
      read_active = write_active;
      read_active.kind = KIND_READ;
      read_active.id = write_active.id + 1;
      read_state = 1;
      read_delay = 0;
    end else if (read_state == 0 && read_queue.size() > 0) begin
      read_active = read_queue.pop_front();
      read_state = 1;
      read_delay = random_below(random_state, valid_delay_max + 1);
    end
    if (read_state == 1 && read_delay == 0) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = read_active.address;
    end else begin
      if (read_state == 1)
        read_delay--;
      s_axil_arvalid = 1'b0;
      s_axil_araddr = random_next(random_state)[11:0];
    end
    s_axil_rready = (read_state == 2) ? !chance(response_stall_percent) : random_next(random_state)[0];
  endtask

  // Checks, made a quarter cycle after the falling edge for the next rising edge

  task automatic track_core_reset();
    if (!rst_n) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      if (core_low_run > 0)
        core_last_low = core_low_run;
      core_low_run = 0;
      core_high_run++;
    end
    core_quiet = core_low_run >= 3 || (rst_n && core_high_run <= 2 && core_last_low >= 2);

    // Every tile in the block is lost once the reset acts
    if (core_low_run == 3) begin
      core_started = 1;
      tiles.delete();
      output_position = 0;
      output_beat = 0;
      header_position = 0;
      header_index = -1;
      tiles_since_reset = 0;
      assembly_count = 0;
      if (send_beat > 0)
        send_beat = 0;
      output_stalled = 0;
      header_stalled = 0;
    end

    if (core_started && core_quiet) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high while the core is in reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high while the core is in reset");
      if (h_axis_tvalid !== 1'b0)
        fail("h_axis_tvalid high while the core is in reset");
    end
  endtask

  task automatic check_input();
    bit malformed_beat;
    if (!(s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)) begin
      return;
    end
    presenting = 0;
    if (send_beat >= 0) begin
      send_beat++;
      if (send_beat == 4)
        send_beat = -1;
    end
    if (!core_started)
      return;
    beats_in++;
    if (assembly_count == 0) begin
      assembly_user = s_axis_tuser;
      assembly_malformed = 0;
      assembly_first_cycle = cycle;
    end
    malformed_beat = (assembly_count == 3) ? !s_axis_tlast : s_axis_tlast;
    assembly_malformed |= malformed_beat;
    assembly[assembly_count] = s_axis_tdata;
    assembly_count++;
    if (assembly_count == 4) begin
      record_t entry;
      for (int b = 0; b < 4; b++)
        entry.tile[256*b +: 256] = assembly[b];
      entry.user = assembly_user;
      entry.allowed = settings_since(assembly_first_cycle - SETTLE_CYCLES);
      entry.observed = 0;
      entry.candidates = '0;
      entry.number = tiles_since_reset;
      tiles.push_back(entry);
      tiles_since_reset++;
      tiles_in++;
      malformed_in += assembly_malformed;
      record_last_in_cycle = cycle;
      assembly_count = 0;
    end
  endtask

  // Keep the settings that explain what the block sent so far
  task automatic observe(int position);
    if (tiles[position].observed)
      return;
    tiles[position].observed = 1;
    tiles[position].candidates = tiles[position].allowed;
    for (int index = 0; index < 4; index++)
      if (tiles[position].allowed[index])
        tiles[position].codes[index] = coded_for(tiles[position].tile, index);
  endtask

  function automatic int first_candidate(logic [3:0] mask);
    for (int index = 0; index < 4; index++)
      if (mask[index])
        return index;
    return 0;
  endfunction

  function automatic logic [288:0] expected_beat(coded_t coded, int beat);
    return {beat == int'(coded.beats) - 1, keep_of(coded, beat), beat_of(coded.data, beat)};
  endfunction

  task automatic narrow(int position, logic [3:0] matching, string what);
    string sizes;
    if ((tiles[position].candidates & matching) != 0) begin
      tiles[position].candidates &= matching;
      return;
    end
    sizes = "";
    for (int index = 0; index < 4; index++)
      sizes = {sizes, $sformatf(" %0d", coded_for(tiles[position].tile, index).size)};
    fail($sformatf("tile %0d (lane %0d): %s; settings allowed %b, sizes by setting:%s",
                   tiles[position].number, tiles[position].number % LANES, what,
                   tiles[position].allowed, sizes));
  endtask

  task automatic retire();
    while (tiles.size() > 0 && output_position > 0 && header_position > 0) begin
      void'(tiles.pop_front());
      output_position--;
      header_position--;
    end
  endtask

  task automatic check_output();
    logic [288:0] beat;
    beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (!core_started || core_quiet) begin
      output_stalled = 0;
      return;
    end
    if (output_stalled) begin
      assert (m_axis_tvalid === 1'b1)
        else fail("m_axis_tvalid fell before the beat was taken");
      assert (beat === output_previous)
        else fail("m_axis beat changed while stalled");
    end
    output_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    output_previous = beat;
    if (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b1)
      return;

    beats_out++;
    if (output_position >= tiles.size()) begin
      fail("m_axis beat with no tile in the block");
      return;
    end
    if (output_beat == 0)
      record_first_out_cycle = cycle;
    observe(output_position);
    begin
      record_t entry;
      logic [3:0] matching;
      logic [288:0] want;
      entry = tiles[output_position];
      matching = '0;
      for (int index = 0; index < 4; index++)
        if (entry.candidates[index] && beat === expected_beat(entry.codes[index], output_beat))
          matching[index] = 1;
      want = expected_beat(entry.codes[first_candidate(entry.candidates)], output_beat);
      narrow(output_position, matching,
             $sformatf("beat %0d got tlast %b tkeep %h tdata %h, want tlast %b tkeep %h tdata %h", output_beat,
                       beat[288], beat[287:256], beat[255:0], want[288], want[287:256], want[255:0]));
      entry = tiles[output_position];
      output_beat++;
      if (output_beat == int'(entry.codes[first_candidate(entry.candidates)].beats) || m_axis_tlast === 1'b1) begin
        output_beat = 0;
        output_position++;
        tiles_out++;
        raw_out += entry.codes[first_candidate(entry.candidates)].raw;
        retire();
      end
    end
  endtask

  task automatic check_header();
    if (!core_started || core_quiet) begin
      header_stalled = 0;
      return;
    end
    if (header_stalled) begin
      assert (h_axis_tvalid === 1'b1)
        else fail("h_axis_tvalid fell before the beat was taken");
      assert (h_axis_tdata === header_previous)
        else fail("h_axis beat changed while stalled");
    end
    header_stalled = h_axis_tvalid === 1'b1 && h_axis_tready !== 1'b1;
    header_previous = h_axis_tdata;
    if (h_axis_tvalid !== 1'b1 || h_axis_tready !== 1'b1)
      return;

    headers_out++;
    if (header_position >= tiles.size()) begin
      fail($sformatf("h_axis beat %h with no tile in the block", h_axis_tdata));
      return;
    end
    observe(header_position);
    begin
      record_t entry;
      logic [3:0] matching;
      logic [63:0] want;
      entry = tiles[header_position];
      header_index = entry.user ? 0 : header_index + 1;
      matching = '0;
      for (int index = 0; index < 4; index++)
        if (entry.candidates[index]
            && h_axis_tdata === {32'(header_index), header_record(entry.codes[index], entry.user)})
          matching[index] = 1;
      want = {32'(header_index), header_record(entry.codes[first_candidate(entry.candidates)], entry.user)};
      narrow(header_position, matching, $sformatf("header %h, want %h", h_axis_tdata, want));
      header_position++;
      retire();
    end
  endtask

  // Register model and the value a read must return
  function automatic void expected_read(logic [11:0] address, output bit known, output logic [31:0] value,
                                        output logic [31:0] reserved, output logic [1:0] response);
    known = 1;
    value = 32'd0;
    reserved = 32'd0;
    response = OKAY;
    case (address)
      ADDR_ID: value = ID_VALUE;
      ADDR_CTRL: value = {29'd0, ctrl_model};
      ADDR_IRQ_ENABLE: value = {29'd0, irq_enable_model};
      ADDR_COMMAND: value = 32'd0;
      ADDR_STATUS: begin
        known = 0;
        reserved = 32'hFFFF_FFF0;
      end
      ADDR_EVENT: begin
        known = 0;
        reserved = 32'hFFFF_FFF8;
      end
      ADDR_TILE_COUNT: known = 0;
      ADDR_ERROR_COUNT: begin
        known = 0;
        reserved = 32'hFFFF_0000;
      end
      default: response = SLVERR;
    endcase
  endfunction

  task automatic check_control();
    logic [41:0] snapshot;
    bit write_taken;
    bit read_taken;
    snapshot = {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                s_axil_rdata, s_axil_rresp, s_axil_rvalid, irq};

    // The rising edge just passed was not a control edge, so no control output moved
    if (!control_edge) begin
      control_previous = snapshot;
      return;
    end
    if (control_started && snapshot !== control_previous)
      fail($sformatf("AXI4-Lite outputs changed between control edges: %h to %h", control_previous, snapshot));
    control_previous = snapshot;
    control_edges++;

    if (!ctl_rst_n) begin
      control_low_run++;
      control_high_run = 0;
    end else begin
      if (control_low_run > 0)
        control_last_low = control_low_run;
      control_low_run = 0;
      control_high_run++;
    end
    control_quiet = control_low_run >= 3 || (ctl_rst_n && control_high_run <= 2 && control_last_low >= 2);

    if (control_low_run == 3) begin
      if (control_started)
        requests_held += (write_state == 1) + (read_state == 1);
      control_started = 1;
      if (write_state == 2) begin
        result_lost[write_active.id] = 1;
        result_done[write_active.id] = 1;
        write_state = 0;
      end
      if (read_state == 2) begin
        result_lost[read_active.id] = 1;
        result_done[read_active.id] = 1;
        read_state = 0;
      end
      ctrl_model = 3'b001;
      irq_enable_model = 3'b000;
      change_setting(2'b00);
    end

    if (!control_started)
      return;
    if (control_quiet) begin
      write_response_held = 0;
      read_response_held = 0;
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
          || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || irq !== 1'b0)
        fail($sformatf("AXI4-Lite outputs active in control reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq));
      return;
    end

    // Slave rules
    if (write_response_held) begin
      assert (s_axil_bvalid === 1'b1 && s_axil_bresp === held_bresp)
        else fail("write response dropped or changed before it was taken");
    end
    if (read_response_held) begin
      assert (s_axil_rvalid === 1'b1 && s_axil_rresp === held_rresp && s_axil_rdata === held_rdata)
        else fail("read response dropped or changed before it was taken");
    end
    write_response_held = s_axil_bvalid === 1'b1 && !s_axil_bready;
    read_response_held = s_axil_rvalid === 1'b1 && !s_axil_rready;
    held_bresp = s_axil_bresp;
    held_rresp = s_axil_rresp;
    held_rdata = s_axil_rdata;
    if (s_axil_awready !== s_axil_wready)
      fail("awready and wready differ");
    if (s_axil_awready === 1'b1 && s_axil_bvalid === 1'b1)
      fail("awready high while a write response waits");
    if (s_axil_arready === 1'b1 && s_axil_rvalid === 1'b1)
      fail("arready high while a read response waits");
    if (s_axil_bvalid === 1'b1 && write_state != 2)
      fail("bvalid with no write outstanding");
    if (s_axil_rvalid === 1'b1 && read_state != 2)
      fail("rvalid with no read outstanding");
    if (write_state == 2 && control_edges == write_accept_edge + 1 && s_axil_bvalid !== 1'b1)
      fail("bvalid did not follow the write by one control cycle");
    if (read_state == 2 && control_edges == read_accept_edge + 1 && s_axil_rvalid !== 1'b1)
      fail("rvalid did not follow the read by one control cycle");

    // Responses
    if (write_state == 2 && s_axil_bvalid === 1'b1 && s_axil_bready) begin
      logic [1:0] want;
      bit known;
      logic [31:0] value;
      logic [31:0] reserved;
      expected_read(write_active.address, known, value, reserved, want);
      if (s_axil_bresp !== want)
        fail($sformatf("write to %h answered %b, want %b", write_active.address, s_axil_bresp, want));
      result_response[write_active.id] = s_axil_bresp;
      result_cycle[write_active.id] = write_accept_cycle;
      result_done[write_active.id] = 1;
      write_state = 0;
    end
    if (read_state == 2 && s_axil_rvalid === 1'b1 && s_axil_rready) begin
      logic [1:0] want;
      bit known;
      logic [31:0] value;
      logic [31:0] reserved;
      expected_read(read_active.address, known, value, reserved, want);
      if (s_axil_rresp !== want)
        fail($sformatf("read of %h answered %b, want %b", read_active.address, s_axil_rresp, want));
      if (read_known && s_axil_rdata !== read_expected)
        fail($sformatf("read of %h gave %h, want %h", read_active.address, s_axil_rdata, read_expected));
      if ((s_axil_rdata & read_reserved) !== 32'd0)
        fail($sformatf("read of %h gave %h with reserved bits set", read_active.address, s_axil_rdata));
      if (read_deep_reset) begin
        logic [31:0] reset_value;
        reads_in_reset++;
        reset_value = (read_active.address == ADDR_STATUS) ? 32'h8 : 32'h0;
        if (read_active.address inside {ADDR_STATUS, ADDR_EVENT, ADDR_TILE_COUNT, ADDR_ERROR_COUNT}
            && s_axil_rdata !== reset_value)
          fail($sformatf("read of %h in core reset gave %h, want %h", read_active.address, s_axil_rdata,
                         reset_value));
      end
      result_data[read_active.id] = s_axil_rdata;
      result_response[read_active.id] = s_axil_rresp;
      result_cycle[read_active.id] = read_accept_cycle;
      result_done[read_active.id] = 1;
      read_state = 0;
    end

    // Requests taken at this edge; a read meeting a write sees the old value
    write_taken = s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1;
    read_taken = s_axil_arvalid && s_axil_arready === 1'b1;
    if (write_state == 1 && (s_axil_awvalid && s_axil_awready === 1'b1) != (s_axil_wvalid && s_axil_wready === 1'b1))
      fail("write address and data taken apart");
    if (read_taken && read_state == 1) begin
      logic [1:0] response;
      expected_read(read_active.address, read_known, read_expected, read_reserved, response);
      read_deep_reset = core_low_run >= 4 && core_reset_left >= 2;
      read_state = 2;
      read_accept_edge = control_edges;
      read_accept_cycle = cycle;
    end
    if (write_taken && write_state == 1) begin
      write_state = 2;
      write_accept_edge = control_edges;
      write_accept_cycle = cycle;
      if (write_active.strobe[0]) begin
        if (write_active.address == ADDR_CTRL) begin
          ctrl_model = write_active.data[2:0];
          change_setting(write_active.data[2:1]);
        end
        if (write_active.address == ADDR_IRQ_ENABLE)
          irq_enable_model = write_active.data[2:0];
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d tiles in, %0d out, %0d headers", tiles_in, tiles_out, headers_out));
      finish_run();
    end
    drive_resets();
    drive_input();
    drive_outputs();
    if (control_edge)
      drive_control();
    #(period_ns * 0.25);
    track_core_reset();
    check_input();
    check_output();
    check_header();
    check_control();
  end

  // Sequence helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Return at a rising edge after which the next one is a control edge
  task automatic align_control();
    @(posedge clk);
    while (!ctl_clk_en)
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    while (send_queue.size() > 0 || send_beat >= 0 || tiles.size() > 0 || write_state != 0
           || read_state != 0 || write_queue.size() > 0 || read_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic send_tile(tile_t tile, bit user, logic [3:0] lasts = 4'b1000);
    send_t entry;
    entry.tile = tile;
    entry.user = user;
    entry.lasts = lasts;
    entry.users = random_next(random_state)[3:0] & {4{input_noise_users}};
    send_queue.push_back(entry);
  endtask

  task automatic send_tiles(int count, int kind = -1);
    for (int n = 0; n < count; n++)
      send_tile(make_tile(kind < 0 ? pick_kind(random_state) : kind, random_state),
                random_below(random_state, 16) == 0);
  endtask

  function automatic int request(int kind, logic [11:0] address, logic [31:0] data = 0, logic [3:0] strobe = 4'hF);
    request_t entry;
    entry.kind = kind;
    entry.address = address;
    entry.data = data;
    entry.strobe = strobe;
    entry.id = next_id;
    next_id += 2;
    result_done[entry.id] = 0;
    result_lost[entry.id] = 0;
    if (kind == KIND_READ) begin
      read_queue.push_back(entry);
    end else begin
      write_queue.push_back(entry);
      if (kind == KIND_BOTH) begin
        result_done[entry.id + 1] = 0;
        result_lost[entry.id + 1] = 0;
      end
    end
    return entry.id;
  endfunction

  task automatic wait_result(int id);
    while (!result_done[id])
      @(posedge clk);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    int id;
    id = request(KIND_READ, address);
    wait_result(id);
    value = result_data[id];
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int id;
    id = request(KIND_WRITE, address, data, strobe);
    wait_result(id);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== want)
      fail($sformatf("%s: register %h reads %h, want %h", what, address, value, want));
  endtask

  task automatic expect_irq(bit want, string what);
    wait_cycles(6);
    if (irq !== want)
      fail($sformatf("%s: irq %b, want %b", what, irq, want));
  endtask

  task automatic set_streams(int output_policy, int header_policy, int input_gaps);
    output_mode = output_policy;
    header_mode = header_policy;
    input_gap_percent = input_gaps;
  endtask

  // Runs

  // Full input and outputs never stalled, measured over the steady part. With
  // +vectors the tiles come from the workload's vector files instead.
  task automatic run_workload(bit virus, int count);
    longint window_start;
    longint window_beats;
    longint window_cycles;
    longint beats_at_start;
    tile_t copy;

    // Every lane takes copies of one virus tile, so each input beat is the
    // complement of the one before
    set_streams(READY_ALWAYS, READY_ALWAYS, 0);
    if (virus)
      copy = virus_tile(random_state);
    if (vectors != "")
      load_vectors(count);
    for (int n = 0; n < count; n++) begin
      int kind;
      if (vectors != "") begin
        send_tile(case_tile(n), case_user(n));
      end else if (virus) begin
        send_tile(copy, n % 64 == 0);
      end else begin
        kind = pick_kind(random_state);
        if (kind == KIND_VIRUS)
          kind = KIND_SMOOTH;
        send_tile(make_tile(kind, random_state), n % 64 == 0);
      end
    end
    while (tiles_in < 64)
      @(posedge clk);
    window_start = cycle;
    beats_at_start = beats_in;
    while (send_queue.size() > 0)
      @(posedge clk);
    window_beats = beats_in - beats_at_start;
    window_cycles = cycle - window_start;
    wait_quiet();
    $display("FIGURE steady_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(window_start + window_cycles) * period_ns);
    if (!virus) begin
      $display("FIGURE pixels_per_cycle %0.3f", 8.0 * real'(window_beats) / real'(window_cycles));
      if (8.0 * real'(window_beats) < 6.4 * real'(window_cycles))
        fail("fewer than 6.4 pixels a cycle");
    end else
      $display("virus pixels per cycle %0.3f", 8.0 * real'(window_beats) / real'(window_cycles));
  endtask

  // Noisy and flat tiles alternating under random stalls, then a consumer that
  // takes a tile's data only once it holds the tile's header
  task automatic run_stalls();
    valid_delay_max = 2;
    for (int phase = 0; phase < 4; phase++) begin
      output_stall_percent = 20 + 20 * phase;
      output_burst = (phase % 2 == 0) ? 150 : 40;
      header_stall_percent = 50 - 10 * phase;
      header_burst = (phase % 2 == 1) ? 150 : 30;
      set_streams(READY_RANDOM, READY_RANDOM, 10 * phase);
      for (int n = 0; n < 40; n++)
        send_tile(make_tile((n % 2 == 0) ? KIND_NOISE : KIND_FLAT, random_state), n == 0);
      wait_quiet();
    end

    // Reset, so tile 0 goes to lane 0 and is raw
    core_reset_left = CORE_RESET_CYCLES;
    wait_cycles(CORE_RESET_CYCLES + 4);
    header_stall_percent = 30;
    header_burst = 20;
    set_streams(READY_HEADER, READY_RANDOM, 0);
    for (int n = 0; n < 48; n++) begin
      int kind;
      kind = (n % LANES == 0) ? KIND_NOISE : (n % 3 == 0) ? KIND_FLAT : pick_kind(random_state);
      send_tile(make_tile(kind, random_state), n == 0);
    end
    wait_quiet();
    set_streams(READY_HEADER, READY_ALWAYS, 20);
    for (int n = 0; n < 24; n++)
      send_tile(make_tile((n % 2 == 0) ? KIND_NOISE : KIND_FLAT, random_state), 0);
    wait_quiet();

    // Long output holds under a full stream of tiles that compress, so every lane
    // stops with a coded tile waiting and the next tile already in its pipeline
    output_stall_percent = 0;
    output_burst = 120;
    set_streams(READY_RANDOM, READY_ALWAYS, 0);
    for (int n = 0; n < 96; n++) begin
      int kind;
      kind = (n % 3 == 0) ? KIND_SMOOTH : (n % 3 == 1) ? KIND_GRADIENT : KIND_PERIODIC;
      send_tile(make_tile(kind, random_state), n % 32 == 0);
    end
    wait_quiet();
  endtask

  // Resets of each domain alone and together, in mid-traffic, with a transfer
  // offered in every cycle around them
  task automatic core_reset_round(int length, int delay, bit in_reset_access);
    set_streams(READY_ALWAYS, READY_ALWAYS, 0);
    background_reads = 1;
    send_tiles(24);
    wait_cycles(delay);
    core_reset_left = length;
    if (in_reset_access) begin
      int ids [6];
      wait_cycles(4);
      background_reads = 0;
      while (read_state != 0 || read_queue.size() > 0)
        @(posedge clk);

      // CTRL written in reset takes effect when the core leaves it
      write_register(ADDR_CTRL, 32'h3);
      ids[0] = request(KIND_READ, ADDR_STATUS);
      ids[1] = request(KIND_READ, ADDR_EVENT);
      ids[2] = request(KIND_READ, ADDR_TILE_COUNT);
      ids[3] = request(KIND_READ, ADDR_ERROR_COUNT);
      ids[4] = request(KIND_WRITE, ADDR_EVENT, 32'h7);
      ids[5] = request(KIND_WRITE, ADDR_COMMAND, 32'h1);
      wait_result(ids[5]);
      if (core_reset_left == 0)
        fail("core reset too short for the accesses made in it");
      if (result_response[ids[4]] !== OKAY || result_response[ids[5]] !== OKAY)
        fail("EVENT clear or COMMAND in core reset not answered OKAY");
      background_reads = 1;
    end
    while (core_reset_left > 0)
      @(posedge clk);
    send_tiles(12);
    if (in_reset_access) begin
      while (tiles_since_reset < 4)
        @(posedge clk);
      for (int i = 0; i < 4; i++)
        if (tiles[i].allowed != 4'b0010)
          fail($sformatf("tile %0d after reset may be coded without force_raw (settings %b)", i,
                         tiles[i].allowed));
      wait_quiet();
      write_register(ADDR_CTRL, 32'h1);
    end
    background_reads = 0;
    wait_quiet();
  endtask

  // Hold h_axis while tiles pass on m_axis, so records queue in the header FIFO
  task automatic hold_headers(int count);
    header_mode = READY_NEVER;
    send_tiles(count);
    while (output_position < count)
      @(posedge clk);
    wait_cycles(8);
  endtask

  // The header prefetch buffer must restart at entry 0 on both its write and read
  // sides, or records that pass through it after a reset leave out of order. Each hold
  // fills both entries, and the twelve headers after a fresh reset plus the one in the
  // held h_axis register leave the read side on entry 1 at the second reset.
  task automatic header_reset_round();
    core_reset_left = CORE_RESET_CYCLES;
    while (core_reset_left > 0)
      @(posedge clk);
    header_stall_percent = 40;
    header_burst = 0;
    set_streams(READY_ALWAYS, READY_NEVER, 0);
    hold_headers(12);
    header_mode = READY_RANDOM;
    wait_quiet();

    hold_headers(5);
    core_reset_left = CORE_RESET_CYCLES;
    while (core_reset_left > 0)
      @(posedge clk);

    hold_headers(12);
    header_mode = READY_RANDOM;
    wait_quiet();
  endtask

  task automatic control_reset_round(int delay, bit core_too);
    set_streams(READY_ALWAYS, READY_ALWAYS, 0);
    send_tiles(24);
    write_register(ADDR_IRQ_ENABLE, 32'h7);
    write_register(ADDR_CTRL, 32'h5);
    for (int i = 0; i < 12; i++) begin
      void'(request(KIND_READ, (i % 2 == 0) ? ADDR_CTRL : ADDR_ID));
      void'(request(KIND_WRITE, ADDR_IRQ_ENABLE, 32'h2));
    end
    wait_cycles(delay);
    control_reset_left = CONTROL_RESET_CYCLES;
    if (core_too)
      core_reset_left = CORE_RESET_CYCLES;
    while (control_reset_left > 0 || core_reset_left > 0)
      @(posedge clk);
    while (write_queue.size() > 0 || read_queue.size() > 0 || write_state != 0 || read_state != 0)
      @(posedge clk);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_CTRL, 32'h1, "CTRL after control reset");
    wait_quiet();
  endtask

  task automatic run_resets();
    logic [31:0] earlier;
    valid_delay_max = 0;
    response_stall_percent = 0;

    // Core reset alone, at the minimum length and once long enough to access registers in it
    for (int round = 0; round < 4; round++)
      core_reset_round(CORE_RESET_CYCLES, 20 + random_below(random_state, 60), 0);
    core_reset_round(40, 30, 1);
    header_reset_round();

    // Control reset alone, in both control phases, then both together
    for (int round = 0; round < 4; round++)
      control_reset_round(round + 2 * random_below(random_state, 20), 0);
    for (int round = 0; round < 2; round++)
      control_reset_round(round + 2 * random_below(random_state, 20), 1);

    // A reset in each cycle of a command on its way to the core
    for (int offset = 0; offset < 12; offset++) begin
      int id;
      bit core;
      bit command;
      logic [31:0] value;
      core = offset < 6;
      command = offset % 2;
      set_streams(READY_ALWAYS, READY_ALWAYS, 0);
      send_tiles(3);
      wait_quiet();
      read_register(ADDR_TILE_COUNT, earlier);
      align_control();
      id = request(KIND_WRITE, command ? ADDR_COMMAND : ADDR_EVENT, 32'h7);
      wait_cycles(offset % 6);
      if (core)
        core_reset_left = CORE_RESET_CYCLES;
      else
        control_reset_left = CONTROL_RESET_CYCLES;
      wait_result(id);
      while (core_reset_left > 0 || control_reset_left > 0)
        @(posedge clk);
      send_tiles(5);
      wait_quiet();
      read_register(ADDR_TILE_COUNT, value);
      if (core ? value !== 32'd5 : !(value === 32'd5 && command || value === earlier + 32'd5))
        fail($sformatf("TILE_COUNT %0d after a %s reset %0d cycles into a %s write (count before %0d)",
                       value, core ? "core" : "control", offset % 6, command ? "COMMAND" : "EVENT", earlier));
      expect_register(ADDR_CTRL, 32'h1, "CTRL after a reset during a command");
    end

    // A core reset in each cycle of an event on its way to the registers
    for (int offset = 0; offset < 6; offset++) begin
      set_streams(READY_ALWAYS, READY_ALWAYS, 0);
      wait_quiet();
      send_tile(make_tile(KIND_GRADIENT, random_state), 1, 4'b0000);
      while (send_queue.size() > 0 || send_beat >= 0)
        @(posedge clk);
      wait_cycles(offset);
      core_reset_left = CORE_RESET_CYCLES;
      while (core_reset_left > 0)
        @(posedge clk);
      wait_cycles(4);
      expect_register(ADDR_EVENT, 32'h0, "EVENT after a core reset during an event");
      expect_register(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT after a core reset during an event");
      send_tiles(2);
      wait_quiet();
    end

    // A control reset in each cycle of an event on its way to the registers; the
    // event path must work afterwards
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] count;
      set_streams(READY_ALWAYS, READY_ALWAYS, 0);
      wait_quiet();
      send_tile(make_tile(KIND_GRADIENT, random_state), 1, 4'b0000);
      while (send_queue.size() > 0 || send_beat >= 0)
        @(posedge clk);
      wait_cycles(offset);
      control_reset_left = CONTROL_RESET_CYCLES;
      while (control_reset_left > 0)
        @(posedge clk);
      wait_quiet();
      write_register(ADDR_EVENT, 32'h7);
      read_register(ADDR_ERROR_COUNT, count);
      send_tile(make_tile(KIND_FLAT, random_state), 0, 4'b0010);
      wait_quiet();
      wait_cycles(4);
      expect_register(ADDR_EVENT, 32'h2, "EVENT after a control reset during an event");
      expect_register(ADDR_ERROR_COUNT, count + 32'd1, "ERROR_COUNT after a control reset during an event");
    end
  endtask

  // Core events and register commands a core cycle apart, so each lands in both
  // control phases
  task automatic run_events_once();
    logic [31:0] errors_before;
    logic [31:0] tiles_before;
    write_register(ADDR_COMMAND, 32'h1);
    write_register(ADDR_EVENT, 32'h7);
    for (int shift = 0; shift < 4; shift++) begin
      wait_quiet();
      read_register(ADDR_ERROR_COUNT, errors_before);
      read_register(ADDR_TILE_COUNT, tiles_before);
      align_control();
      wait_cycles(shift);
      send_tile(make_tile(KIND_GRADIENT, random_state), 1, 4'b0000);
      wait_quiet();
      wait_cycles(4);
      expect_register(ADDR_EVENT, 32'h3, "EVENT after one malformed frame-start tile");
      expect_register(ADDR_ERROR_COUNT, errors_before + 1, "ERROR_COUNT counts the tile once");
      expect_register(ADDR_TILE_COUNT, tiles_before + 1, "TILE_COUNT counts the header once");
      write_register(ADDR_EVENT, 32'h1);
      expect_register(ADDR_EVENT, 32'h2, "EVENT after clearing frame_start");
      write_register(ADDR_EVENT, 32'h2);
      expect_register(ADDR_EVENT, 32'h0, "EVENT after clearing input_error");
    end
  endtask

  // One tile against one register write, from a fresh core reset so it always
  // uses lane 0. The result is the EVENT bit or the count that the tile raises.
  task automatic clear_trial(bit command, bit late, int delay, output int position, output int result);
    int id;
    logic [31:0] value;
    core_reset_left = CORE_RESET_CYCLES;
    while (core_reset_left > 0)
      @(posedge clk);
    wait_cycles(6);
    align_control();
    id = -1;
    fork
      begin
        if (delay > 0)
          wait_cycles(delay);
        send_tile(make_tile(KIND_GRADIENT, random_state), 1, 4'b0000);
      end
      begin
        if (delay < 0)
          wait_cycles(-delay);
        id = request(KIND_WRITE, command ? ADDR_COMMAND : ADDR_EVENT, command ? 32'h1 : 32'h3);
      end
    join
    wait_result(id);
    wait_quiet();
    wait_cycles(4);
    position = int'((late ? record_first_out_cycle : record_last_in_cycle) - result_cycle[id]);
    read_register(command ? (late ? ADDR_TILE_COUNT : ADDR_ERROR_COUNT) : ADDR_EVENT, value);
    if (command) begin
      if (value > 1)
        fail($sformatf("count %0d after one tile", value));
      result = int'(value);
    end else begin
      result = late ? int'(value[0]) : int'(value[1]);
    end
  endtask

  // The tile is swept a core cycle at a time across the write. A result may change
  // from cleared to set once, and never back.
  task automatic clear_sweep(bit command, bit late, string what);
    int position;
    int result;
    int positions [$];
    int results [$];
    int centre;
    clear_trial(command, late, 0, centre, result);
    for (int step = -4; step <= 4; step++) begin
      clear_trial(command, late, step - centre, position, result);
      positions.push_back(position);
      results.push_back(result);
    end
    for (int i = 0; i < positions.size(); i++)
      for (int j = 0; j < positions.size(); j++)
        if (positions[i] < positions[j] && results[i] > results[j])
          fail($sformatf("%s: set with the tile %0d cycles from the write but cleared at %0d",
                         what, positions[i], positions[j]));
    $display("%s: tile from %0d to %0d cycles after the write, results %p", what,
             positions[0], positions[positions.size() - 1], results);
    if (!(0 inside {results}) || !(1 inside {results}))
      fail($sformatf("%s: the sweep from %0d to %0d cycles never crossed the clear", what,
                     positions[0], positions[positions.size() - 1]));
  endtask

  task automatic run_phase();
    set_streams(READY_ALWAYS, READY_ALWAYS, 0);
    valid_delay_max = 0;
    response_stall_percent = 0;
    run_events_once();
    clear_sweep(0, 0, "EVENT.input_error against its clear");
    clear_sweep(0, 1, "EVENT.frame_start against its clear");
    clear_sweep(1, 0, "ERROR_COUNT against COMMAND");
    clear_sweep(1, 1, "TILE_COUNT against COMMAND");
  endtask

  // Header stream held until the FIFO fills under full input, then released
  task automatic run_header_stall();
    logic [31:0] value;
    longint last_output;
    longint longest;
    int started_tiles;
    int previous;
    set_streams(READY_ALWAYS, READY_NEVER, 0);
    write_register(ADDR_EVENT, 32'h7);
    send_tiles(FIFO_DEPTH + 80);

    // Data flows until the FIFO is full
    longest = 0;
    last_output = cycle;
    previous = 0;
    while (cycle - last_output < 200) begin
      @(posedge clk);
      started_tiles = int'(tiles_out) + (output_beat > 0);
      if (started_tiles != previous) begin
        if (previous < FIFO_DEPTH && cycle - last_output > longest)
          longest = cycle - last_output;
        last_output = cycle;
        previous = started_tiles;
      end
    end
    if (started_tiles != FIFO_DEPTH)
      fail($sformatf("data stopped after %0d tiles with the header stream held, want %0d",
                     started_tiles, FIFO_DEPTH));
    if (longest > 64)
      fail($sformatf("data paused %0d cycles before the header FIFO was full", longest));
    read_register(ADDR_STATUS, value);
    if (value[2:1] !== 2'b10)
      fail($sformatf("STATUS %h with the header FIFO full", value));
    read_register(ADDR_EVENT, value);
    if (value[2] !== 1'b1)
      fail($sformatf("EVENT %h with the header FIFO full", value));

    // One header leaves in each control phase: one more tile, and the FIFO fills again
    for (int parity = 0; parity < 2; parity++) begin
      int earlier;
      write_register(ADDR_EVENT, 32'h4);
      earlier = int'(tiles_out) + (output_beat > 0);
      align_control();
      wait_cycles(parity);
      header_pulse = 1;
      wait_cycles(100);
      started_tiles = int'(tiles_out) + (output_beat > 0);
      if (started_tiles != earlier + 1)
        fail($sformatf("one header out let %0d tiles through", started_tiles - earlier));
      read_register(ADDR_EVENT, value);
      if (value[2] !== 1'b1)
        fail($sformatf("header_full not raised when the FIFO filled again (phase %0d)", parity));
    end

    // Release under full input
    send_tiles(40);
    header_mode = READY_ALWAYS;
    begin
      longint start;
      longint headers_start;
      start = cycle;
      headers_start = headers_out;
      wait_cycles(FIFO_DEPTH);
      $display("header stream drained %0d beats in %0d cycles", headers_out - headers_start, cycle - start);
    end
    wait_quiet();
    read_register(ADDR_STATUS, value);
    if (value !== 32'h2)
      fail($sformatf("STATUS %h after the FIFO drained, want 00000002", value));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int id;
    valid_delay_max = 2;
    response_stall_percent = 30;

    // Reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h1, "CTRL reset value");
    expect_register(ADDR_STATUS, 32'h2, "STATUS when idle");
    expect_register(ADDR_EVENT, 32'h0, "EVENT reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    expect_register(ADDR_TILE_COUNT, 32'h0, "TILE_COUNT reset value");
    expect_register(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT reset value");
    expect_register(ADDR_COMMAND, 32'h0, "COMMAND reads");
    expect_irq(0, "after reset");

    // Unmapped addresses
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i < 3) ? 12'h020 + 12'(4 * i) : (i == 3) ? 12'h100 : (i == 4) ? 12'h800 : 12'hFFC;
      read_register(address, value);
      write_register(address, 32'hFFFF_FFFF);
    end
    expect_register(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");

    // Read-write registers and byte strobes
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h7, "CTRL written with ones");
    write_register(ADDR_CTRL, 32'h0, 4'hE);
    expect_register(ADDR_CTRL, 32'h7, "CTRL written without wstrb[0]");
    write_register(ADDR_CTRL, 32'hFFFF_FF01, 4'h1);
    expect_register(ADDR_CTRL, 32'h1, "CTRL written in byte 0");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written with ones");
    write_register(ADDR_IRQ_ENABLE, 32'h0, 4'hE);
    expect_register(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written without wstrb[0]");
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // Read-only registers ignore writes
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_TILE_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_ERROR_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'h2, "STATUS after a write");
    expect_register(ADDR_TILE_COUNT, 32'h0, "TILE_COUNT after a write");
    expect_register(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT after a write");

    // Events, clears and the interrupt
    set_streams(READY_ALWAYS, READY_ALWAYS, 0);
    send_tile(make_tile(KIND_PALETTE, random_state), 1, 4'b0000);
    wait_quiet();
    wait_cycles(4);
    expect_register(ADDR_EVENT, 32'h3, "EVENT after a malformed frame-start tile");
    expect_register(ADDR_ERROR_COUNT, 32'h1, "ERROR_COUNT after a malformed tile");
    expect_register(ADDR_TILE_COUNT, 32'h1, "TILE_COUNT after a tile");
    expect_irq(0, "events without enables");
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    expect_irq(1, "input_error enabled");
    write_register(ADDR_EVENT, 32'h0);
    expect_register(ADDR_EVENT, 32'h3, "EVENT after writing zero");
    write_register(ADDR_EVENT, 32'h2, 4'hE);
    expect_register(ADDR_EVENT, 32'h3, "EVENT cleared without wstrb[0]");
    write_register(ADDR_EVENT, 32'h2);
    expect_register(ADDR_EVENT, 32'h1, "EVENT after clearing input_error");
    expect_irq(0, "input_error cleared");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq(1, "frame_start enabled");
    write_register(ADDR_EVENT, 32'h1);
    expect_register(ADDR_EVENT, 32'h0, "EVENT after clearing frame_start");
    expect_irq(0, "frame_start cleared");
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // COMMAND clears both counters and nothing else
    send_tile(make_tile(KIND_FLAT, random_state), 0, 4'b0001);
    send_tile(make_tile(KIND_NOISE, random_state), 0, 4'b1000);
    send_tile(make_tile(KIND_GRADIENT, random_state), 0, 4'b0100);
    wait_quiet();
    wait_cycles(4);
    expect_register(ADDR_TILE_COUNT, 32'h4, "TILE_COUNT after four tiles");
    expect_register(ADDR_ERROR_COUNT, 32'h3, "ERROR_COUNT after three malformed tiles");
    write_register(ADDR_COMMAND, 32'h0);
    expect_register(ADDR_TILE_COUNT, 32'h4, "TILE_COUNT after COMMAND 0");
    write_register(ADDR_COMMAND, 32'h1, 4'hE);
    expect_register(ADDR_TILE_COUNT, 32'h4, "TILE_COUNT after COMMAND without wstrb[0]");
    write_register(ADDR_COMMAND, 32'h1);
    expect_register(ADDR_TILE_COUNT, 32'h0, "TILE_COUNT after COMMAND");
    expect_register(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT after COMMAND");
    expect_register(ADDR_EVENT, 32'h2, "EVENT after COMMAND");
    expect_register(ADDR_COMMAND, 32'h0, "COMMAND reads");
    write_register(ADDR_EVENT, 32'h7);

    // A read and a write of one register in one control cycle
    valid_delay_max = 0;
    id = request(KIND_BOTH, ADDR_CTRL, 32'h5);
    wait_result(id + 1);
    expect_register(ADDR_CTRL, 32'h5, "CTRL after the paired write");
    write_register(ADDR_CTRL, 32'h1);
    id = request(KIND_BOTH, ADDR_IRQ_ENABLE, 32'h6);
    wait_result(id + 1);
    expect_register(ADDR_IRQ_ENABLE, 32'h6, "IRQ_ENABLE after the paired write");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    send_tile(make_tile(KIND_FLAT, random_state), 1, 4'b0000);
    wait_quiet();
    wait_cycles(4);
    id = request(KIND_BOTH, ADDR_EVENT, 32'h3);
    wait_result(id + 1);
    if (result_data[id + 1] !== 32'h3)
      fail($sformatf("EVENT read with its clear gave %h, want 00000003", result_data[id + 1]));
    expect_register(ADDR_EVENT, 32'h0, "EVENT after the paired clear");
    id = request(KIND_BOTH, ADDR_TILE_COUNT, 32'h0);
    wait_result(id + 1);
    if (result_data[id + 1] !== 32'h1)
      fail($sformatf("TILE_COUNT read with a write gave %h, want 00000001", result_data[id + 1]));
    id = request(KIND_BOTH, ADDR_COMMAND, 32'h1);
    wait_result(id + 1);
    expect_register(ADDR_TILE_COUNT, 32'h0, "TILE_COUNT after the paired COMMAND");
    valid_delay_max = 2;

    // STATUS while tiles are inside and headers wait
    set_streams(READY_ALWAYS, READY_NEVER, 0);
    send_tiles(12);
    while (send_queue.size() > 0)
      @(posedge clk);
    wait_cycles(60);
    read_register(ADDR_STATUS, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("STATUS %h with tiles inside and headers waiting", value));
    header_mode = READY_ALWAYS;
    wait_quiet();
    wait_cycles(4);
    expect_register(ADDR_STATUS, 32'h2, "STATUS after the tiles left");

    // CTRL.enable stops the input at a tile boundary only
    send_tiles(30);
    wait_cycles(17);
    write_register(ADDR_CTRL, 32'h0);
    wait_cycles(40);
    begin
      longint beats;
      beats = beats_in;
      wait_cycles(60);
      if (beats_in != beats)
        fail("input still taken with CTRL.enable 0");
      if (beats % 4 != 0)
        fail($sformatf("input stopped after %0d beats, inside a tile", beats));
      if (send_queue.size() == 0)
        fail("all tiles were taken with CTRL.enable 0");
    end
    write_register(ADDR_CTRL, 32'h1);
    wait_quiet();

    // Settings apply to the tiles that follow them
    for (int setting_value = 0; setting_value < 4; setting_value++) begin
      write_register(ADDR_CTRL, {29'd0, 2'(setting_value), 1'b1});
      wait_cycles(SETTLE_CYCLES);
      send_tiles(4, KIND_FLAT);
      send_tiles(4, KIND_PERIODIC);
      wait_quiet();
    end

    // A change under a full stream: each tile is coded whole under the old or the
    // new setting. From force_raw to compressed with literal_only flipped, a tile
    // that mixed the two would match neither.
    for (int round = 0; round < 8; round++) begin
      bit literal_only;
      literal_only = round[0];
      write_register(ADDR_CTRL, {29'd0, literal_only, 2'b11});
      wait_cycles(SETTLE_CYCLES);
      for (int n = 0; n < 40 + round; n++)
        send_tile(make_tile((n % 3 == 0) ? KIND_PERIODIC : KIND_FLAT, random_state), 0);
      wait_cycles(60 + 13 * round);
      write_register(ADDR_CTRL, {29'd0, !literal_only, 2'b01});
      wait_quiet();
    end
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic run_malformed();
    logic [3:0] patterns [8] = '{4'b1000, 4'b0000, 4'b1001, 4'b0001, 4'b0010, 4'b0100, 4'b1111, 4'b0110};
    input_noise_users = 1;
    output_stall_percent = 20;
    output_burst = 30;
    header_stall_percent = 20;
    header_burst = 30;
    set_streams(READY_RANDOM, READY_RANDOM, 20);
    for (int n = 0; n < 64; n++) begin
      logic [3:0] lasts;
      lasts = (n % 2 == 0) ? 4'b1000 : patterns[random_below(random_state, 8)];
      send_tile(make_tile(pick_kind(random_state), random_state), n % 16 == 0, lasts);
    end
    wait_quiet();
    wait_cycles(4);
    expect_register(ADDR_ERROR_COUNT, 32'(malformed_in), "ERROR_COUNT after malformed tiles");
    expect_register(ADDR_TILE_COUNT, 32'(tiles_in), "TILE_COUNT after malformed tiles");
    expect_register(ADDR_EVENT, 32'h3, "EVENT after malformed tiles");
    write_register(ADDR_EVENT, 32'h2);
    expect_register(ADDR_EVENT, 32'h1, "EVENT after clearing input_error");
    input_noise_users = 0;
  endtask

  task automatic run_random();
    for (int phase = 0; phase < 5; phase++) begin
      valid_delay_max = random_below(random_state, 4);
      response_stall_percent = random_below(random_state, 60);
      background_reads = random_below(random_state, 2);
      input_noise_users = random_below(random_state, 2);
      output_stall_percent = random_below(random_state, 70);
      output_burst = random_below(random_state, 2) * random_below(random_state, 120);
      header_stall_percent = random_below(random_state, 70);
      header_burst = random_below(random_state, 2) * random_below(random_state, 120);
      set_streams(random_below(random_state, 4) == 0 ? READY_ALWAYS : READY_RANDOM,
                  random_below(random_state, 4) == 0 ? READY_ALWAYS : READY_RANDOM,
                  random_below(random_state, 40));
      for (int n = 0; n < 40; n++) begin
        logic [3:0] lasts;
        lasts = (random_below(random_state, 20) == 0) ? random_next(random_state)[3:0] : 4'b1000;
        if (n % 8 == 3)
          send_tile(sized_tile(EDGE_SIZES[(5 * phase + n / 8) % EDGE_COUNT], WINDOW_DEPTH, random_state), 0,
                    lasts);
        else
          send_tile(make_tile(pick_kind(random_state), random_state), random_below(random_state, 10) == 0, lasts);
      end
      for (int k = 0; k < 3; k++) begin
        wait_cycles(random_below(random_state, 120));
        write_register(ADDR_CTRL, {29'd0, random_next(random_state)[1:0], 1'b1});
      end
      wait_quiet();
    end
    background_reads = 0;
    write_register(ADDR_CTRL, 32'h1);
    wait_cycles(4);
    expect_register(ADDR_TILE_COUNT, 32'(tiles_in), "TILE_COUNT after random traffic");
    expect_register(ADDR_ERROR_COUNT, 32'(malformed_in), "ERROR_COUNT after random traffic");
    expect_register(ADDR_STATUS, 32'h2, "STATUS after random traffic");
  endtask

  // Directed cases from the Python model, checked against the reference first
  logic [31:0]  case_meta [4];
  logic [255:0] case_inputs [CASE_BEATS];
  logic [31:0]  case_controls [CASE_TILES];
  logic [291:0] case_outputs [CASE_BEATS];
  logic [63:0]  case_headers [CASE_TILES];

  task automatic run_cases();
    set_streams(READY_ALWAYS, READY_ALWAYS, 0);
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
        if (case_controls[n][2:1] != ctrl_model[2:1]) begin
          wait_quiet();
          write_register(ADDR_CTRL, {29'd0, case_controls[n][2:1], 1'b1});
          wait_cycles(SETTLE_CYCLES);
        end
        send_tile(tile, case_controls[n][0]);
      end
    end
    wait_quiet();
    write_register(ADDR_CTRL, 32'h1);
  endtask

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
  task automatic load_vectors(output int count);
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
    count = int'(case_meta[0]);
    for (int n = 0; n < count && errors == 0; n++)
      if (case_controls[n][2:1] != 2'b00)
        fail($sformatf("%s tile %0d asks for force_raw or literal_only", vectors, n));
    if (errors > 0)
      finish_run();
  endtask

  task automatic finish_run();
    $display("tiles %0d in, %0d out (%0d raw, %0d beats), %0d headers, %0d cycles", tiles_in, tiles_out,
             raw_out, beats_out, headers_out, cycle);
    if (reads_in_reset > 0 || requests_held > 0)
      $display("%0d register reads checked in core reset, %0d requests held across a control reset",
               reads_in_reset, requests_held);
    if (errors == 0 && tiles.size() == 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: %0d tiles never came out", tiles.size());
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    ctl_clk_en = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    h_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    errors = 0;
    core_started = 0;
    control_started = 0;
    core_reset_left = 0;
    control_reset_left = 0;
    control_edge = 0;
    core_low_run = 0;
    core_high_run = 0;
    core_last_low = 0;
    core_quiet = 0;
    control_low_run = 0;
    control_high_run = 0;
    control_last_low = 0;
    control_quiet = 0;
    control_edges = 0;
    send_beat = -1;
    presenting = 0;
    input_gap_percent = 0;
    input_noise = 0;
    input_noise_users = 0;
    assembly_count = 0;
    assembly_user = 0;
    assembly_malformed = 0;
    assembly_first_cycle = 0;
    beats_in = 0;
    output_position = 0;
    output_beat = 0;
    header_position = 0;
    header_index = -1;
    tiles_since_reset = 0;
    tiles_in = 0;
    tiles_out = 0;
    headers_out = 0;
    malformed_in = 0;
    raw_out = 0;
    beats_out = 0;
    record_last_in_cycle = 0;
    record_first_out_cycle = 0;
    output_mode = READY_ALWAYS;
    output_stall_percent = 0;
    output_burst = 0;
    output_stall_left = 0;
    header_mode = READY_ALWAYS;
    header_stall_percent = 0;
    header_burst = 0;
    header_stall_left = 0;
    header_pulse = 0;
    output_stalled = 0;
    output_previous = '0;
    header_stalled = 0;
    header_previous = '0;
    setting = 2'b00;
    write_state = 0;
    read_state = 0;
    address_delay = 0;
    data_delay = 0;
    read_delay = 0;
    write_accept_edge = 0;
    read_accept_edge = 0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    read_deep_reset = 0;
    read_expected = '0;
    read_known = 0;
    read_reserved = '0;
    next_id = 0;
    valid_delay_max = 1;
    response_stall_percent = 10;
    background_reads = 0;
    reads_in_reset = 0;
    requests_held = 0;
    ctrl_model = 3'b001;
    irq_enable_model = 3'b000;
    control_previous = '0;
    write_response_held = 0;
    read_response_held = 0;
    held_bresp = '0;
    held_rresp = '0;
    held_rdata = '0;
    cycle_limit = 40000;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h85EB_CA6B ^ 32'(seed);
    void'(random_next(random_state));

    // Both resets from whatever state the block powered up in, with noise on the pixel input
    input_noise = 1;
    core_reset_left = CORE_RESET_CYCLES + 4;
    control_reset_left = CONTROL_RESET_CYCLES + 4;
    while (core_reset_left > 0 || control_reset_left > 0)
      @(posedge clk);
    input_noise = 0;
    wait_cycles(4);

    case (test_name)
      "sustained": run_workload(0, 480);
      "virus": run_workload(1, 480);
      "stalls": run_stalls();
      "resets": run_resets();
      "phase": run_phase();
      "header_stall": run_header_stall();
      "regs": run_registers();
      "malformed": run_malformed();
      "random": run_random();
      "cases": run_cases();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet();
    wait_cycles(8);
    finish_run();
  end

endmodule
