`timescale 1ns/1ps

// Top under test, cfu unless the build names another with the same ports
`ifndef CFU_DUT
`define CFU_DUT cfu
`endif

module cfu_tb;
  import cfu_tb_model::*;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_ERROR_INFO = 12'h00C;
  localparam bit [11:0] ADDR_ERROR_LAST = 12'h010;
  localparam bit [11:0] ADDR_TILE_COUNT = 12'h014;
  localparam bit [11:0] ADDR_TILE_CYCLES = 12'h018;
  localparam bit [11:0] ADDR_MIN_PIVOT = 12'h01C;
  localparam bit [11:0] ADDR_MIN_PIVOT_INFO = 12'h020;
  localparam bit [23:0] ID_NAME = 24'h434655;
  localparam bit [3:0] ID_REVISION = 4'h2;
  localparam bit [31:0] STATUS_IN_RESET = 32'h0000_0008;

  // LIMITS OF THE CHECKS
  localparam int BEATS = 512;
  localparam real SKEW_NS = 0.02;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam longint LEVEL_LAG = 8;        // clk cycles from a port event to done or error
  localparam int REG_TIMEOUT = 400;        // cfg_clk cycles
  localparam longint STALL_LIMIT = 40000;  // clk cycles with work pending and no transfer
  localparam real SNAPSHOT_AGE_NS = 200.0; // oldest state a shadow register may show
  localparam int TILE_CYCLES_LANES8 = 7531;
  localparam int TILE_CYCLES_LANES4 = 14959;
  localparam int MACROS = 16;
  localparam longint GATE_CLOSE = 4;       // clk cycles for a macro gate to close after its buffer empties
  localparam longint FACTOR_MARGIN = 300;  // clk cycles a factorization may end before its load plus TILE_CYCLES

  // PORTS
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic tin_valid;
  logic [255:0] tin_data;
  logic tin_ready;
  logic tout_valid;
  logic [255:0] tout_data;
  logic tout_ready;
  logic done;
  logic error;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `CFU_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tin_valid(tin_valid),
    .tin_data(tin_data),
    .tin_ready(tin_ready),
    .tout_valid(tout_valid),
    .tout_data(tout_data),
    .tout_ready(tout_ready),
    .done(done),
    .error(error),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  real cfg_phase_ns;
  real reset_ns;
  int lanes;                    // LANES of dut, for the ID and the tile time
  bit [31:0] id_value;
  int tile_cycles;              // TILE_CYCLES after any completed tile
  cfu_random random;
  cfu_tile_maker maker;
  bit failed;

  // BENCH STATE, CORE SIDE
  longint cycle;
  realtime next_core_edge;
  realtime next_cfg_edge;
  bit monitors_on;
  int core_fall_edges;          // clk edges seen with rst_n low
  int core_rise_edges;          // clk edges seen since rst_n rose
  bit core_flush;

  cfu_tile send_queue [$];
  cfu_tile sending;
  bit sending_valid;            // kept beside the handle, see tile_in_drive
  int send_beat;
  bit offer_held;
  int gap_percent;
  int gap_longest;
  int gap_left;
  bit gap_after_tile;

  cfu_tile in_unit [$];         // first beat accepted, last result beat not yet sent
  int loaded_tiles;             // tiles of in_unit whose last input beat was accepted
  int out_beat;
  int tiles_started;            // tile numbers since rst_n
  int tiles_completed;          // TILE_COUNT since rst_n
  longint completion_cycles [$];
  int tiles_total;

  typedef enum {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_BURSTS, READY_HOLD} ready_mode_t;
  ready_mode_t ready_mode;
  int ready_percent;
  int burst_left;
  bit previous_valid;
  bit previous_ready;
  logic [255:0] previous_data;

  bit done_model;
  longint done_changed;
  bit previous_error;
  int failing_in_unit;
  longint failing_completed;
  realtime error_fall_allowed_until;
  longint stall_count;
  bit stall_expected;
  bit enable_hold_check;
  bit enable_model;             // CONTROL.ENABLE as last written or reset
  realtime enable_changed;

  // MACRO CLOCKS
  bit macros_armed;
  int macro_buffer [MACROS];
  longint macro_edges [MACROS];  // edges counted at the last sample
  bit macro_edge_due [MACROS];   // the coming edge must reach the macro
  bit macro_idle [MACROS];       // the coming edge must not reach it
  longint buffer_used [2];       // last cycle with a tile of the buffer in the unit

  // ERROR RECORDS AS THE HOST SHOULD SEE THEM
  bit error_flag;
  int first_tile;
  int first_column;
  int latest_tile;
  int latest_column;
  int failure_count;
  bit manual_records;

  // SMALLEST PIVOT
  cfu_tile numbered [int];      // tiles since rst_n by tile number
  cfu_tile min_watch_queue [$]; // factored tiles whose registers are still to be read
  bit min_watch_busy;
  int min_watch_queued;
  int min_checks;
  int min_checks_exact;
  int min_checks_cut;
  int core_generation;          // core resets asserted so far
  realtime core_reset_at;
  longint min_pivot_lag;        // clk cycles for a factorization's end to reach the shadows

  // BENCH STATE, CONFIGURATION SIDE
  int cfg_fall_edges;
  int cfg_rise_edges;
  bit previous_ack;
  bit reg_port_busy;
  bit poller_on;
  bit poller_idle;

  typedef struct {
    realtime time_ns;
    bit [31:0] status;
    bit [31:0] count;
  } core_state_t;
  core_state_t state_log [$];

  // CASE FILES
  string cases_folder;
  cfu_tile case_tiles [$];
  bit [255:0] file_beats [512];

  // FAILURE

  function automatic void fail(string reason);
    cfu_report::failure(reason, test_name, cycle, failed);
    failed = 1;
  endfunction

  // CLOCKS
  // The bench samples the ports SKEW_NS before each rising edge and drives
  // them SKEW_NS after it, so no check depends on the order in which the
  // simulator runs processes at an edge.

  task automatic run_core_clock();
    real high;
    high = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    forever begin
      clk = 1;
      next_core_edge = $realtime + period_ns;
      #(SKEW_NS);
      core_drive();
      #(high - SKEW_NS);
      clk = 0;
      #(period_ns - high - SKEW_NS);
      core_sample();
      #(SKEW_NS);
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1;
      next_cfg_edge = $realtime + CFG_PERIOD_NS;
      #(SKEW_NS);
      cfg_drive();
      #(CFG_PERIOD_NS / 2.0 - SKEW_NS);
      cfg_clk = 0;
      #(CFG_PERIOD_NS / 2.0 - SKEW_NS);
      cfg_sample();
      #(SKEW_NS);
    end
  endtask

  // RESETS
  // Each pulse is placed a given fraction of a clock period after an edge,
  // so that every phase against both clocks can be reached. A reset edge
  // that would fall between a sample and its clock edge is moved past the
  // clock edge, so that the bench counts the same edges as the design.

  task automatic clear_of_sampling();
    realtime wait_core;
    realtime wait_cfg;
    wait_core = next_core_edge - $realtime;
    wait_cfg = next_cfg_edge - $realtime;
    if (wait_core <= SKEW_NS + 0.002) begin
      #(wait_core + 0.002);
      wait_cfg = next_cfg_edge - $realtime;
    end
    if (wait_cfg <= SKEW_NS + 0.002 && wait_cfg > -0.001)
      #(wait_cfg + 0.002);
  endtask

  function automatic void flush_core_model();
    core_flush = 1;
    in_unit.delete();
    loaded_tiles = 0;
    out_beat = 0;
    tiles_started = 0;
    tiles_completed = 0;
    failing_in_unit = 0;
    error_flag = 0;
    first_tile = 0;
    first_column = 0;
    latest_tile = 0;
    latest_column = 0;
    failure_count = 0;
    numbered.delete();
    min_checks_cut += min_watch_queue.size();
    min_watch_queue.delete();
  endfunction

  task automatic assert_core_reset();
    clear_of_sampling();
    rst_n = 0;
    core_generation++;
    core_reset_at = $realtime;
    core_fall_edges = 0;
    core_rise_edges = 0;
    flush_core_model();
  endtask

  task automatic release_core_reset();
    clear_of_sampling();
    rst_n = 1;
    core_rise_edges = 0;
  endtask

  task automatic assert_cfg_reset(input bit abandon);
    clear_of_sampling();
    cfg_rst_n = 0;
    cfg_fall_edges = 0;
    cfg_rise_edges = 0;
    set_enable_model(1, $realtime + CFG_PERIOD_NS);
    if (abandon)
      abandon_request();
  endtask

  task automatic release_cfg_reset();
    clear_of_sampling();
    cfg_rst_n = 1;
    cfg_rise_edges = 0;
  endtask

  task automatic pulse_core_reset(real phase);
    @(posedge clk);
    #(phase);
    assert_core_reset();
    #(reset_ns);
    release_core_reset();
  endtask

  task automatic pulse_cfg_reset_now(input bit abandon);
    assert_cfg_reset(abandon);
    #(reset_ns);
    release_cfg_reset();
  endtask

  task automatic pulse_cfg_reset(input real phase, input bit abandon);
    @(posedge cfg_clk);
    #(phase);
    pulse_cfg_reset_now(abandon);
  endtask

  // Both resets overlap, each for the minimum length, with the given skews
  task automatic pulse_both_resets(input real phase, input real cfg_delay, input real core_extra, input bit abandon);
    if (phase > 0.0) begin
      @(posedge clk);
      #(phase);
    end
    assert_core_reset();
    #(cfg_delay);
    assert_cfg_reset(abandon);
    #(reset_ns - cfg_delay + core_extra);
    release_core_reset();
    #(cfg_delay - core_extra > 0 ? cfg_delay - core_extra : 0.0);
    release_cfg_reset();
  endtask

  function automatic real random_phase(real period);
    return 0.05 + (period - 0.1) * random.uniform();
  endfunction

  // TILE IN DRIVER

  function automatic void tile_in_sample(bit ignore);
    if (core_flush) begin
      sending = null;
      sending_valid = 0;
      send_beat = 0;
      offer_held = 0;
      core_flush = 0;
      return;
    end
    if (ignore || !(tin_valid && tin_ready))
      return;
    if (!offer_held || !sending_valid)
      fail("tile in accepted a beat that was not offered");
    if (send_beat == 0) begin
      sending.number = tiles_started;
      sending.loaded_cycle = -1;
      sending.first_out_cycle = -1;
      numbered[sending.number] = sending;
      tiles_started = (tiles_started + 1) % 65536;
      in_unit.push_back(sending);
      if (sending.error_column >= 0)
        failing_in_unit++;
      if (enable_hold_check)
        fail("tile in accepted a first beat while ENABLE was 0");
    end
    offer_held = 0;
    send_beat++;
    if (send_beat == BEATS) begin
      loaded_tiles++;
      sending.loaded_cycle = cycle;
      sending = null;
      sending_valid = 0;
      send_beat = 0;
      gap_left = gap_after_tile ? random.range(1, gap_longest) : 0;
    end else if (gap_percent > 0 && random.chance(gap_percent)) begin
      gap_left = random.range(1, gap_longest);
    end
  endfunction

  function automatic void tile_in_drive();
    if (offer_held)
      return;
    if (gap_left > 0)
      gap_left--;
    // The simulator drops a comparison with null from a conjunction, so a
    // separate bit says whether a tile is being sent.
    if (!sending_valid && send_queue.size() > 0 && gap_left == 0) begin
      sending = send_queue.pop_front();
      sending_valid = 1;
      send_beat = 0;
    end
    if (sending_valid && gap_left == 0) begin
      tin_valid = 1;
      tin_data = sending.input_beat(send_beat);
      offer_held = 1;
    end else begin
      tin_valid = 0;
      tin_data = random.beat();
    end
  endfunction

  // TILE OUT MONITOR AND SCOREBOARD

  function automatic void report_beat_mismatch(cfu_tile tile, int beat, logic [255:0] seen);
    int row;
    int column;
    int shown;
    row = beat / 8;
    shown = 0;
    $display("tile %0d (%s), result beat %0d (row %0d, columns %0d to %0d):",
             tile.number, tile.name, beat, row, 8 * (beat % 8), 8 * (beat % 8) + 7);
    for (int v = 0; v < 8; v++) begin
      column = 8 * (beat % 8) + v;
      if (seen[32*v +: 32] !== tile.expected[beat][32*v +: 32] && shown < 8) begin
        $display("  L(%0d,%0d) expected %08h seen %08h", row, column, tile.expected[beat][32*v +: 32], seen[32*v +: 32]);
        shown++;
      end
    end
  endfunction

  function automatic void tile_out_sample();
    cfu_tile tile;
    if (previous_valid && !previous_ready) begin
      if (!tout_valid)
        fail("tout_valid fell while tout_ready was 0");
      if (tout_data !== previous_data)
        fail("tout_data changed while tout_valid was 1 and tout_ready was 0");
    end
    if (tout_valid && in_unit.size() == 0)
      fail("tout_valid is 1 with no tile in the unit");
    if (tout_valid && loaded_tiles == 0)
      fail("tout_valid is 1 before the tile's last input beat was accepted");
    // Nested, because the simulator evaluates every term of a conjunction
    if (tout_valid === 1 && in_unit.size() > 0 && out_beat == 0) begin
      tile = in_unit[0];
      if (tile.first_out_cycle < 0) begin
        tile.first_out_cycle = cycle;
        min_watch_queue.push_back(tile);
        min_watch_queued++;
      end
    end
    if (!(tout_valid && tout_ready))
      return;

    tile = in_unit[0];
    if (tout_data !== tile.expected[out_beat]) begin
      report_beat_mismatch(tile, out_beat, tout_data);
      fail($sformatf("result beat %0d of tile %0d (%s) differs from the expected tile", out_beat, tile.number, tile.name));
    end
    out_beat++;
    if (out_beat == BEATS) begin
      out_beat = 0;
      void'(in_unit.pop_front());
      loaded_tiles--;
      tiles_completed++;
      tiles_total++;
      completion_cycles.push_back(cycle);
      if (tile.error_column >= 0) begin
        failing_in_unit--;
        failing_completed = cycle;
        if (!manual_records)
          record_failure(tile.number, tile.error_column);
      end
    end
  endfunction

  function automatic void tile_out_drive();
    bit ready;
    case (ready_mode)
      READY_ALWAYS: ready = 1;
      READY_RANDOM: ready = random.chance(ready_percent);
      READY_TOGGLE: ready = !tout_ready;
      READY_BURSTS: begin
        if (burst_left == 0)
          burst_left = random.chance(50) ? random.range(1, 40) : -random.range(1, 300);
        if (burst_left > 0) begin
          ready = 1;
          burst_left--;
        end else begin
          ready = 0;
          burst_left++;
        end
      end
      default: ready = 0;
    endcase
    tout_ready = ready;
  endfunction

  // LEVEL AND PROTOCOL CHECKS, CORE SIDE

  function automatic void record_failure(int tile_number, int column);
    if (!error_flag) begin
      error_flag = 1;
      first_tile = tile_number;
      first_column = column;
      failure_count = 1;
    end else if (failure_count < 255) begin
      failure_count++;
    end
    latest_tile = tile_number;
    latest_column = column;
  endfunction

  function automatic void apply_clear(int tile_number);
    if (error_flag && tile_number == latest_tile) begin
      error_flag = 0;
      failure_count = 0;
      first_tile = 0;
      first_column = 0;
      latest_tile = 0;
      latest_column = 0;
    end else if (error_flag && tile_number == first_tile) begin
      first_tile = latest_tile;
      first_column = latest_column;
    end
  endfunction

  function automatic bit [31:0] status_model();
    return {28'b0, 1'b0, error_flag, done_model, in_unit.size() > 0};
  endfunction

  function automatic void check_quiet_outputs();
    if (tin_ready !== 0)
      fail($sformatf("tin_ready is 1 while the core is in reset (rst_n %0b, %0d edges)", rst_n, rst_n ? core_rise_edges : core_fall_edges));
    if (tout_valid !== 0)
      fail("tout_valid is 1 while the core is in reset");
    if (done !== 0)
      fail("done is 1 while the core is in reset");
    if (error !== 0)
      fail("error is 1 while the core is in reset");
  endfunction

  function automatic void set_enable_model(bit value, realtime at);
    if (value != enable_model)
      enable_changed = at;
    enable_model = value;
  endfunction

  // ENABLE has reached the core through its synchronizer
  function automatic bit enable_settled();
    return enable_model && $realtime - enable_changed > 4.0 * CFG_PERIOD_NS;
  endfunction

  // Counting the first clk edge after rst_n rises as edge 1, tin_ready must be
  // 0 after edge 4 and, with ENABLE at 1, 1 after edge 5.
  function automatic void check_release();
    if (!rst_n || core_rise_edges < 4 || core_rise_edges > 5)
      return;
    if (core_rise_edges == 4 && tin_ready !== 0)
      fail("tin_ready is 1 after the fourth clk edge after rst_n rose");
    if (core_rise_edges == 5 && enable_settled() && tin_ready !== 1)
      fail("tin_ready is not 1 after the fifth clk edge after rst_n rose, with ENABLE at 1");
  endfunction

  function automatic void check_levels();
    bit expected_done;

    expected_done = tiles_completed > 0 && in_unit.size() == 0;
    if (expected_done != done_model) begin
      done_model = expected_done;
      done_changed = cycle;
    end
    if (cycle - done_changed > LEVEL_LAG && done !== done_model)
      fail($sformatf("done is %0b, expected %0b", done, done_model));

    if (error === 1 && !previous_error && failing_in_unit == 0 && cycle - failing_completed > LEVEL_LAG)
      fail("error rose with no failing tile in the unit");
    if (error === 0 && previous_error && $realtime > error_fall_allowed_until)
      fail("error fell without a clear");
    if (!manual_records && error_flag && error !== 1 && cycle - failing_completed > LEVEL_LAG
        && $realtime > error_fall_allowed_until)
      fail("error is 0 after a failing tile completed");
    if ($isunknown({tin_ready, tout_valid, done, error}))
      fail("a control output of the core side is unknown");
    previous_error = error;

    if ((in_unit.size() > 0 || sending_valid) && !stall_expected)
      stall_count++;
    else
      stall_count = 0;
    if (stall_count > STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles with %0d tiles in the unit", STALL_LIMIT, in_unit.size()));
  endfunction

  function automatic void log_core_state(bit in_reset);
    core_state_t state;
    state.time_ns = $realtime;
    state.status = in_reset ? STATUS_IN_RESET : {28'b0, 1'b0, error === 1, done_model, in_unit.size() > 0};
    state.count = in_reset ? 0 : tiles_completed;
    if (state_log.size() > 0 && state_log[$].status == state.status && state_log[$].count == state.count)
      return;
    state_log.push_back(state);
    while (state_log.size() > 2 && state_log[1].time_ns < $realtime - 4.0 * SNAPSHOT_AGE_NS)
      void'(state_log.pop_front());
  endfunction

  // Tile n uses buffer n mod 2, and the macros give their buffer in their path names.
  function automatic void find_macros();
    string name;
    if (fakeram_activity::names.size() != MACROS) begin
      fail($sformatf("%0d macro models found, expected %0d", fakeram_activity::names.size(), MACROS));
      return;
    end
    foreach (macro_buffer[m]) begin
      name = fakeram_activity::names[m];
      macro_buffer[m] = -1;
      for (int k = 0; k + 9 < name.len(); k++)
        if (name.substr(k, k + 8) == "g_buffer[" && (name[k + 9] == "0" || name[k + 9] == "1"))
          macro_buffer[m] = name[k + 9] - "0";
      if (macro_buffer[m] < 0)
        fail($sformatf("no buffer number in the macro path %s", name));
      macro_edges[m] = fakeram_activity::edges[m];
    end
    macros_armed = 1;
  endfunction

  // Each macro's gate passes every clk edge at which its ce is high and every edge of the
  // core reset from the fifth on, and no edge while its buffer holds no tile.
  function automatic void check_macro_clocks();
    longint count;
    longint seen;
    bit idle [2];

    if (!macros_armed) begin
      if (!rst_n && core_fall_edges >= 4)
        find_macros();
      return;
    end

    foreach (in_unit[n])
      buffer_used[in_unit[n].number % 2] = cycle;
    for (int buffer = 0; buffer < 2; buffer++)
      idle[buffer] = rst_n && core_rise_edges >= 9 && cycle - buffer_used[buffer] > GATE_CLOSE;

    foreach (macro_edges[m]) begin
      count = fakeram_activity::edges[m];
      seen = count - macro_edges[m];
      macro_edges[m] = count;
      if (macro_edge_due[m] && seen != 1)
        fail($sformatf("%s saw %0d clock edges in a clk cycle with an access or in the core reset",
                       fakeram_activity::names[m], seen));
      if (macro_idle[m] && seen != 0)
        fail($sformatf("%s saw a clock edge while buffer %0d held no tile", fakeram_activity::names[m], macro_buffer[m]));
      macro_edge_due[m] = fakeram_activity::enables[m] || (!rst_n && core_fall_edges >= 4);
      macro_idle[m] = idle[macro_buffer[m]];
    end
  endfunction

  // The cycle that ends at the coming edge
  function automatic void core_sample();
    bit reset_edge;
    bit quiet;
    bit transfer;

    reset_edge = !rst_n && core_fall_edges == 0;
    quiet = (!rst_n && core_fall_edges >= 1) || (rst_n && core_rise_edges < 4);
    transfer = (tin_valid && tin_ready) || (tout_valid && tout_ready);

    if (monitors_on) begin
      if (quiet)
        check_quiet_outputs();
      check_release();
      if (enable_hold_check && !(sending_valid && send_beat > 0) && tin_ready === 1)
        fail("tin_ready is 1 at a tile boundary while ENABLE is 0");
      tile_in_sample(reset_edge || quiet);
      if (reset_edge || quiet) begin
        previous_valid = 0;
        previous_ready = 0;
        previous_error = 0;
        done_model = 0;
        done_changed = cycle;
        stall_count = 0;
      end else begin
        tile_out_sample();
        if (transfer)
          stall_count = 0;
        check_levels();
        previous_valid = tout_valid;
        previous_ready = tout_ready;
        previous_data = tout_data;
      end
      log_core_state(!rst_n || quiet);
      check_macro_clocks();
    end

    if (!rst_n)
      core_fall_edges++;
    else if (core_rise_edges < 1000000)
      core_rise_edges++;
    cycle++;
  endfunction

  function automatic void core_drive();
    tile_in_drive();
    tile_out_drive();
  endfunction

  // REGISTER PORT
  // The host holds reg_req and its fields up to and including the cycle of
  // reg_ack. A request issued at once after an acknowledge starts in the
  // next cycle (back to back).

  bit request_pending;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [31:0] response_data;
  int response_latency;
  bit port_active;
  bit port_acknowledged;
  bit port_timed;
  bit request_abandoned;

  function automatic void launch_request();
    reg_req = 1;
    reg_we = request_write;
    reg_addr = request_address;
    reg_wdata = request_data;
    port_active = 1;
    port_acknowledged = 0;
    response_latency = -1;
    port_timed = cfg_rst_n && cfg_rise_edges > 8 && (request_address == ADDR_ID || request_address == ADDR_CONTROL);
  endfunction

  function automatic void release_port();
    reg_req = 0;
    reg_we = random.chance(50);
    reg_addr = 12'(random.word());
    reg_wdata = random.word();
    port_active = 0;
    port_acknowledged = 0;
  endfunction

  // The host gives up a request when it resets the configuration side
  function automatic void abandon_request();
    if (request_pending)
      request_abandoned = 1;
    request_pending = 0;
    reg_port_busy = 0;
    release_port();
  endfunction

  function automatic void cfg_drive();
    if (port_acknowledged)
      release_port();
    if (request_pending && !port_active)
      launch_request();
  endfunction

  function automatic void cfg_sample();
    bit reset_edge;
    bit quiet;

    reset_edge = !cfg_rst_n && cfg_fall_edges == 0;
    quiet = (!cfg_rst_n && cfg_fall_edges >= 1) || (cfg_rst_n && cfg_rise_edges < 3);
    if (monitors_on && !reset_edge) begin
      if (quiet && reg_ack !== 0)
        fail("reg_ack is 1 while the configuration domain is in reset");
      if (reg_ack === 1 && previous_ack)
        fail("reg_ack is 1 in two consecutive cycles");
      if (reg_ack === 1 && reg_req !== 1)
        fail("reg_ack without a request");
      if (reg_ack !== 1 && reg_rdata !== 0)
        fail($sformatf("reg_rdata is %08h without reg_ack", reg_rdata));
      if (reg_ack === 1 && reg_we === 1 && reg_rdata !== 0)
        fail($sformatf("reg_rdata is %08h on the acknowledge of a write", reg_rdata));
      if (reg_ack !== 0 && reg_ack !== 1)
        fail("reg_ack is unknown");
    end
    previous_ack = monitors_on && !reset_edge && reg_ack === 1;

    if (port_active && !port_acknowledged) begin
      response_latency++;
      if (reg_ack === 1 && cfg_rst_n) begin
        response_data = reg_rdata;
        port_acknowledged = 1;
        request_pending = 0;
        if (request_write && request_address == ADDR_CONTROL)
          set_enable_model(request_data[0], $realtime);
        if (port_timed && response_latency != 1)
          fail($sformatf("access to address %03h took %0d cycles, expected 1", request_address, response_latency));
      end else if (response_latency > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %0s of address %03h within %0d cycles",
                       request_write ? "a write" : "a read", request_address, REG_TIMEOUT));
      end
    end

    if (!cfg_rst_n)
      cfg_fall_edges++;
    else if (cfg_rise_edges < 1000000)
      cfg_rise_edges++;
  endfunction

  // The port is marked busy before the edge, in the same step as the test that found it
  // free, because the smallest-pivot reads run beside the tests and the poller.
  task automatic claim_port();
    reg_port_busy = 1;
    @(posedge cfg_clk);
  endtask

  // With back_to_back the request follows the last acknowledge at once, and
  // with immediate it is driven now rather than after the next edge.
  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output int latency,
                            input bit back_to_back = 0, input bit keep_port = 0, input bit immediate = 0);
    if (!back_to_back && !immediate) begin
      while (reg_port_busy || port_active)
        @(posedge cfg_clk);
      claim_port();
    end
    reg_port_busy = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_abandoned = 0;
    request_pending = 1;
    if (immediate)
      launch_request();
    wait (!request_pending);
    read_data = response_data;
    latency = response_latency;
    if (request_abandoned) begin
      read_data = 0;
      latency = -1;
      return;
    end
    if (!keep_port)
      reg_port_busy = 0;
  endtask

  // Starts a request and returns, for a test that cuts it with a reset
  task automatic reg_start(input bit write, input bit [11:0] address, input bit [31:0] data);
    while (reg_port_busy || port_active)
      @(posedge cfg_clk);
    claim_port();
    reg_port_busy = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_abandoned = 0;
    request_pending = 1;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    int latency;
    reg_access(0, address, 0, value, latency);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    int latency;
    reg_access(1, address, value, ignored, latency);
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: address %03h read %08h, expected %08h", what, address, value, expected));
  endtask

  // The clear and the STATUS read in the cycle after its acknowledge
  task automatic clear_error(input int tile_number, input string what, output bit [31:0] status_after,
                             input bit check = 1);
    bit [31:0] ignored;
    int latency;
    error_fall_allowed_until = 1.0e12;
    reg_access(1, ADDR_STATUS, tile_number, ignored, latency, 0, 1);
    if (!manual_records)
      apply_clear(tile_number);
    reg_access(0, ADDR_STATUS, 0, status_after, latency, 1, 0);
    error_fall_allowed_until = $realtime + 4.0 * period_ns;
    if (check && status_after[2] !== error_flag)
      fail($sformatf("%s: STATUS read right after the clear of tile %0d shows error %0b, expected %0b",
                     what, tile_number, status_after[2], error_flag));
  endtask

  function automatic bit [31:0] error_info_model();
    return {8'(failure_count), 16'(first_tile), 2'b0, 6'(first_column)};
  endfunction

  function automatic bit [31:0] error_last_model();
    return {8'b0, 16'(latest_tile), 2'b0, 6'(latest_column)};
  endfunction

  // SMALLEST PIVOT CHECKS

  function automatic bit [31:0] min_pivot_info_of(cfu_tile tile);
    return {8'b0, 16'(tile.number), 2'b0, 6'(tile.min_column)};
  endfunction

  // Values of the newest tile in an idle unit, 0 with none since rst_n
  function automatic bit [31:0] settled_min_pivot();
    cfu_tile tile;
    if (!numbered.exists(tiles_started - 1))
      return 0;
    tile = numbered[tiles_started - 1];
    return tile.min_pivot;
  endfunction

  function automatic bit [31:0] settled_min_pivot_info();
    cfu_tile tile;
    if (!numbered.exists(tiles_started - 1))
      return 0;
    tile = numbered[tiles_started - 1];
    return min_pivot_info_of(tile);
  endfunction

  // Newest tile that the shadows must show by the given cycle, -1 for the reset value
  function automatic int min_pivot_oldest(longint at);
    cfu_tile tile;
    for (int n = tiles_started - 1; n >= 0; n--)
      if (numbered.exists(n)) begin
        tile = numbered[n];
        if (tile.first_out_cycle >= 0 && tile.first_out_cycle <= at - min_pivot_lag)
          return n;
      end
    return -1;
  endfunction

  // Newest tile whose factorization may have ended by the given cycle, -1 for none. A
  // factorization starts once the tile is loaded and the one before has ended, which is
  // before that one's first result beat.
  function automatic int min_pivot_newest(longint at);
    cfu_tile tile;
    cfu_tile previous;
    longint start;
    for (int n = tiles_started - 1; n >= 0; n--)
      if (numbered.exists(n)) begin
        tile = numbered[n];
        if (tile.first_out_cycle >= 0)
          return n;
        if (tile.loaded_cycle >= 0) begin
          start = tile.loaded_cycle;
          if (numbered.exists(n - 1)) begin
            previous = numbered[n - 1];
            if (previous.first_out_cycle < 0)
              continue;
            if (previous.first_out_cycle > start)
              start = previous.first_out_cycle;
          end
          if (at - start >= tile_cycles - FACTOR_MARGIN)
            return n;
        end
      end
    return -1;
  endfunction

  // One register, or with both set the INFO and MIN_PIVOT of one factorization, against
  // the tiles from low to high and the reset value when low is -1
  function automatic bit min_pivot_allowed(bit check_info, bit [31:0] info, bit check_value, bit [31:0] value,
                                           int low, int high);
    cfu_tile tile;
    if (low < 0 && (!check_info || info == 0) && (!check_value || value == 0))
      return 1;
    for (int n = (low < 0 ? 0 : low); n <= high; n++)
      if (numbered.exists(n)) begin
        tile = numbered[n];
        if ((!check_info || info == min_pivot_info_of(tile)) && (!check_value || value == tile.min_pivot))
          return 1;
      end
    return 0;
  endfunction

  function automatic string min_pivot_choices(int low, int high);
    cfu_tile tile;
    string text;
    text = low < 0 ? "00000000/00000000 (reset)" : "";
    for (int n = (low < 0 ? 0 : low); n <= high; n++)
      if (numbered.exists(n)) begin
        tile = numbered[n];
        text = {text, text.len() > 0 ? " or " : "",
                $sformatf("%08h/%08h (tile %0d, %s)", min_pivot_info_of(tile), tile.min_pivot, n, tile.name)};
      end
    return text;
  endfunction

  // MIN_PIVOT_INFO, MIN_PIVOT and MIN_PIVOT_INFO back to back. Each read must show a
  // factorization that the shadows may hold, and with equal INFO reads MIN_PIVOT must
  // belong to that one. done is 0 when a reset cut the reads, and exact is 1 when only
  // one factorization was possible.
  task automatic check_min_pivot(input string what, input bit require_exact, output bit done, output bit exact);
    bit [11:0] addresses [3];
    bit [31:0] values [3];
    int low [3];
    int high [3];
    int latency;
    int generation;
    realtime start;

    addresses = '{ADDR_MIN_PIVOT_INFO, ADDR_MIN_PIVOT, ADDR_MIN_PIVOT_INFO};
    generation = core_generation;
    start = $realtime;
    done = 0;
    exact = 1;
    for (int k = 0; k < 3; k++) begin
      low[k] = min_pivot_oldest(cycle);
      reg_access(0, addresses[k], 0, values[k], latency, k > 0, k < 2);
      high[k] = min_pivot_newest(cycle);
      if (latency < 0)
        return;
    end

    // A read soon after rst_n falls may still show the state before the reset.
    if (core_generation != generation || start - core_reset_at < 5.0 * CFG_PERIOD_NS)
      return;
    done = 1;

    for (int k = 0; k < 3; k++) begin
      if (low[k] != high[k])
        exact = 0;
      if (!min_pivot_allowed(k != 1, values[k], k == 1, values[k], low[k], high[k]))
        fail($sformatf("%s: %s read %08h, expected INFO/MIN_PIVOT of %s", what,
                       k == 1 ? "MIN_PIVOT" : "MIN_PIVOT_INFO", values[k], min_pivot_choices(low[k], high[k])));
    end
    if (values[0] == values[2] && !min_pivot_allowed(1, values[0], 1, values[1], low[0], high[2]))
      fail($sformatf("%s: MIN_PIVOT read %08h between two MIN_PIVOT_INFO reads of %08h, expected %s", what,
                     values[1], values[0], min_pivot_choices(low[0], high[2])));
    if (require_exact && !exact)
      fail($sformatf("%s: MIN_PIVOT checked while a factorization was still ending", what));
  endtask

  // After each factorization the registers are read once the snapshot has had time to
  // reach the shadows, in the tests' traffic.
  task automatic run_min_pivot_watch();
    cfu_tile tile;
    bit done;
    bit exact;
    int generation;
    forever begin
      min_watch_busy = 0;
      while (min_watch_queue.size() == 0)
        @(posedge cfg_clk);
      min_watch_busy = 1;
      tile = min_watch_queue.pop_front();
      generation = core_generation;
      while (cycle < tile.first_out_cycle + min_pivot_lag && core_generation == generation)
        @(posedge clk);
      done = 0;
      exact = 0;
      if (core_generation == generation)
        check_min_pivot($sformatf("after the factorization of tile %0d (%s)", tile.number, tile.name), 0, done, exact);
      if (!done)
        min_checks_cut++;
      else
        min_checks++;
      if (done && exact)
        min_checks_exact++;
    end
  endtask

  task automatic wait_min_pivot_watch(input string what);
    int waited;
    waited = 0;
    while (min_watch_queue.size() > 0 || min_watch_busy) begin
      @(posedge clk);
      waited++;
      if (waited > 100000)
        fail($sformatf("%s: MIN_PIVOT reads still pending after %0d cycles", what, waited));
    end
  endtask

  task automatic check_min_pivot_settled(input string what);
    bit done;
    bit exact;
    check_min_pivot(what, 1, done, exact);
    if (!done)
      fail($sformatf("%s: MIN_PIVOT reads cut by a reset", what));
  endtask

  // Registers of a unit that has been idle long enough for its snapshot to settle
  task automatic check_settled(input string what);
    bit [31:0] value;
    repeat (60)
      @(posedge cfg_clk);
    if (error !== error_flag)
      fail($sformatf("%s: error port is %0b, expected %0b", what, error, error_flag));
    reg_expect(ADDR_STATUS, status_model(), {what, ", STATUS"});
    reg_expect(ADDR_ERROR_INFO, error_info_model(), {what, ", ERROR_INFO"});
    reg_expect(ADDR_ERROR_LAST, error_last_model(), {what, ", ERROR_LAST"});
    reg_expect(ADDR_TILE_COUNT, tiles_completed, {what, ", TILE_COUNT"});
    reg_read(ADDR_TILE_CYCLES, value);
    if (tiles_started == 0 && value !== 0)
      fail($sformatf("%s: TILE_CYCLES is %0d with no tile since the core reset", what, value));
    if (tiles_completed > 0 && value !== tile_cycles)
      fail($sformatf("%s: TILE_CYCLES is %0d, expected %0d", what, value, tile_cycles));
    check_min_pivot_settled({what, ", MIN_PIVOT"});
  endtask

  // A shadow register may lag the core, but only by one snapshot
  function automatic bit state_seen(bit [11:0] address, bit [31:0] value, realtime since);
    foreach (state_log[n]) begin
      if (n + 1 < state_log.size() && state_log[n + 1].time_ns < since)
        continue;
      if (address == ADDR_STATUS && state_log[n].status == value)
        return 1;
      if (address == ADDR_TILE_COUNT && state_log[n].count == value)
        return 1;
    end
    return 0;
  endfunction

  task automatic poll_once(input bit [11:0] address);
    bit [31:0] value;
    int latency;
    realtime start;
    start = $realtime;
    reg_access(0, address, 0, value, latency);
    if (latency >= 0 && !state_seen(address, value, start - SNAPSHOT_AGE_NS))
      fail($sformatf("address %03h read %08h, a state the core was not in", address, value));
  endtask

  task automatic run_poller();
    forever begin
      poller_idle = 1;
      wait (poller_on);
      poller_idle = 0;
      poll_once(random.chance(70) ? ADDR_STATUS : ADDR_TILE_COUNT);
      repeat (random.range(0, 12))
        @(posedge cfg_clk);
    end
  endtask

  task automatic stop_poller();
    poller_on = 0;
    wait (poller_idle);
  endtask

  // TILE HELPERS

  task automatic send(cfu_tile tile);
    send_queue.push_back(tile);
  endtask

  function automatic bit unit_idle();
    return send_queue.size() == 0 && !sending_valid && in_unit.size() == 0;
  endfunction

  task automatic wait_idle(input string what, input int limit = 200000);
    int waited;
    waited = 0;
    limit = limit / lanes * 8;
    while (!unit_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: tiles still pending after %0d cycles", what, limit));
    end
    repeat (int'(LEVEL_LAG) + 2)
      @(posedge clk);
    wait_min_pivot_watch(what);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count)
      @(posedge cfg_clk);
  endtask

  task automatic wait_first_beat_out();
    while (!(tout_valid && tout_ready && in_unit.size() > 0))
      @(posedge clk);
  endtask

  function automatic cfu_tile random_tile(string name);
    return maker.mixed(name);
  endfunction

  function automatic cfu_tile failing_tile(string name, int column, bit [31:0] pivot);
    cfu_tile tile;
    tile = maker.failing(name, column, pivot);
    if (tile.error_column != column)
      fail($sformatf("generated tile %s fails at column %0d, meant %0d", name, tile.error_column, column));
    return tile;
  endfunction

  // CASE FILES
  // Every case is also factored by the bench's own model, so that a
  // disagreement between the two references is found before the RTL is blamed.

  task automatic load_cases();
    int manifest;
    string line;
    string name;
    int column;
    cfu_tile tile;

    manifest = $fopen({cases_folder, "/manifest.txt"}, "r");
    if (manifest == 0)
      fail($sformatf("cannot open %s/manifest.txt", cases_folder));
    while ($fgets(line, manifest) > 0) begin
      if ($sscanf(line, "%s %d", name, column) != 2)
        continue;
      tile = new(name);
      read_case_file({cases_folder, "/", name, ".in.hex"});
      for (int k = 0; k < BEATS; k++)
        tile.set_input_beat(k, file_beats[k]);
      tile.factor();
      read_case_file({cases_folder, "/", name, ".out.hex"});
      for (int k = 0; k < BEATS; k++)
        if (file_beats[k] !== tile.expected[k]) begin
          report_beat_mismatch(tile, k, file_beats[k]);
          fail($sformatf("bench model and %s/%s.out.hex differ at beat %0d", cases_folder, name, k));
        end
      if (tile.error_column != column)
        fail($sformatf("bench model puts the first failing pivot of %s at %0d, the manifest at %0d",
                       name, tile.error_column, column));
      case_tiles.push_back(tile);
    end
    $fclose(manifest);
    if (case_tiles.size() == 0)
      fail($sformatf("%s/manifest.txt lists no cases", cases_folder));
    load_min_pivots();
  endtask

  // The reference model's smallest pivot of every case against the bench model's
  task automatic load_min_pivots();
    int file;
    int found;
    int listed;
    string name;
    bit [31:0] value;
    int column;

    file = $fopen({cases_folder, "/min_pivot.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/min_pivot.txt", cases_folder));
      return;
    end
    listed = 0;
    while ($fscanf(file, "%s %h %d", name, value, column) == 3) begin
      listed++;
      found = 0;
      foreach (case_tiles[n])
        if (case_tiles[n].name == name) begin
          found = 1;
          if (case_tiles[n].min_pivot !== value || case_tiles[n].min_column != column)
            fail($sformatf("bench model gives %s MIN_PIVOT %08h at column %0d, min_pivot.txt %08h at %0d",
                           name, case_tiles[n].min_pivot, case_tiles[n].min_column, value, column));
        end
      if (!found)
        fail($sformatf("min_pivot.txt names %s, which the manifest does not list", name));
    end
    $fclose(file);
    if (listed != case_tiles.size())
      fail($sformatf("min_pivot.txt lists %0d cases, the manifest %0d", listed, case_tiles.size()));
  endtask

  function automatic string parent_folder(string path);
    for (int k = path.len() - 1; k > 0; k--)
      if (path[k] == "/")
        return path.substr(0, k - 1);
    return ".";
  endfunction

  task automatic read_case_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(file);
    for (int k = 0; k < BEATS; k++)
      file_beats[k] = {8{32'hDEAD_BEEF}};
    $readmemh(path, file_beats);
    if (file_beats[BEATS - 1] == {8{32'hDEAD_BEEF}})
      fail($sformatf("%s holds fewer than %0d beats", path, BEATS));
  endtask

  function automatic void select_cases(output cfu_tile selected [$], input bit failing);
    selected.delete();
    foreach (case_tiles[n])
      if ((case_tiles[n].error_column >= 0) == failing)
        selected.push_back(case_tiles[n]);
  endfunction

  // TESTS

  // Files first, then the pivots that the arithmetic treats specially
  task automatic test_directed();
    cfu_tile selected [$];
    int columns [$];
    bit [31:0] pivots [$];
    cfu_tile tile;

    load_cases();
    select_cases(selected, 0);
    foreach (selected[n])
      send(selected[n].copy(selected[n].name));

    columns = '{1, 8, 17, 30, 41, 63};
    pivots = '{32'h0080_0000, 32'h00C0_0000, 32'h00FF_FFFF, 32'h7F80_0000, 32'h7F7F_FFFF, 32'h3F80_0000};
    tile = maker.pivots("special_pivots", columns, pivots);
    if (tile.error_column >= 0)
      fail("special_pivots should not fail");
    send(tile);

    tile = maker.flush_product("flush_product");
    send(tile);

    // equal smallest pivots, the lower column kept
    columns = '{3, 22, 47};
    pivots = '{32'h3E80_0001, 32'h3E80_0000, 32'h3E80_0000};
    tile = maker.pivots("tied_pivots", columns, pivots);
    if (tile.min_pivot != 32'h3E80_0000 || tile.min_column != 22)
      fail($sformatf("tied_pivots has its smallest pivot %08h at column %0d", tile.min_pivot, tile.min_column));
    send(tile);

    wait_idle("directed tiles");
    check_settled("after the directed tiles");
  endtask

  task automatic test_random();
    cfu_tile tile;

    load_cases();
    gap_percent = 15;
    gap_longest = 6;
    gap_after_tile = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    poller_on = 1;

    foreach (case_tiles[n])
      if (case_tiles[n].error_column < 0 && random.chance(40)) begin
        tile = case_tiles[n].copy({case_tiles[n].name, "_upper"});
        tile.fill_upper(random);
        send(tile);
      end
    for (int n = 0; n < 4; n++)
      send(random_tile($sformatf("random_%0d", n)));

    wait_idle("random tiles");
    stop_poller();
    check_settled("after the random tiles");
  endtask

  // Different data back to back, then every kind of gap and back-pressure
  task automatic test_stream();
    cfu_tile first;
    cfu_tile second;

    ready_mode = READY_ALWAYS;
    first = maker.spd("large_values", 40, 0.5);
    first.factor();
    second = maker.sparse("sparse_values");
    second.factor();
    send(first);
    send(second);
    send(random_tile("after_sparse"));
    wait_idle("back-to-back tiles");

    ready_mode = READY_TOGGLE;
    gap_percent = 50;
    gap_longest = 3;
    gap_after_tile = 0;
    send(random_tile("toggled_ready"));
    send(random_tile("gapped_input"));
    wait_cycles(3000);
    ready_mode = READY_BURSTS;
    poller_on = 1;
    send(random_tile("burst_ready"));
    wait_first_beat_out();

    // Both buffers full while the output is held
    ready_mode = READY_HOLD;
    stall_expected = 1;
    gap_percent = 0;
    send(random_tile("held_output"));
    wait_cycles(12000);
    stall_expected = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_idle("tiles under back-pressure", 400000);
    stop_poller();
    check_settled("after back-pressure");
  endtask

  task automatic check_error_records(input string what);
    if (error !== error_flag)
      fail($sformatf("%s: error port is %0b, expected %0b", what, error, error_flag));
    reg_expect(ADDR_ERROR_INFO, error_info_model(), {what, ", ERROR_INFO"});
    reg_expect(ADDR_ERROR_LAST, error_last_model(), {what, ", ERROR_LAST"});
    reg_expect(ADDR_STATUS, status_model(), {what, ", STATUS"});
    if (unit_idle())
      check_min_pivot_settled({what, ", MIN_PIVOT"});
  endtask

  // ERROR_INFO read back to back while a failure is recorded. Each read must show
  // the cleared record or the whole new one, never the new FIRST with the old COUNT.
  task automatic watch_first_record(input cfu_tile tile);
    bit [31:0] value;
    bit [31:0] cleared;
    bit [31:0] recorded;
    int latency;
    int reads;

    while (in_unit.size() == 0)
      @(posedge clk);
    cleared = error_info_model();
    recorded = {8'd1, 16'(tile.number), 2'b0, 6'(tile.error_column)};
    reg_access(0, ADDR_ERROR_INFO, 0, value, latency, 0, 1);
    reads = 1;
    while (value !== recorded && reads < 4000) begin
      if (value !== cleared)
        fail($sformatf("%s: ERROR_INFO read %08h while its failure was recorded, expected %08h or %08h",
                       tile.name, value, cleared, recorded));
      reg_access(0, ADDR_ERROR_INFO, 0, value, latency, 1, 1);
      reads++;
    end
    reg_port_busy = 0;
    if (value !== recorded)
      fail($sformatf("%s: ERROR_INFO still %08h after %0d reads, expected %08h", tile.name, value, reads, recorded));
  endtask

  // STATUS read back to back until the failing tile has left. busy and done come
  // from one snapshot, so a read shows busy alone and then done alone.
  task automatic watch_completion(input cfu_tile tile);
    bit [31:0] value;
    int latency;
    int reads_after;

    reg_access(0, ADDR_STATUS, 0, value, latency, 0, 1);
    reads_after = 0;
    while (reads_after < 20) begin
      if (value !== 32'h5 && value !== 32'h6)
        fail($sformatf("%s: STATUS read %08h while the tile left, expected 00000005 or 00000006", tile.name, value));
      if (in_unit.size() == 0)
        reads_after++;
      reg_access(0, ADDR_STATUS, 0, value, latency, 1, 1);
    end
    reg_port_busy = 0;
    if (value !== 32'h6)
      fail($sformatf("%s: STATUS read %08h after the tile left, expected 00000006", tile.name, value));
  endtask

  // Every failing case alone, with its records and the clear that follows
  task automatic test_errors();
    cfu_tile selected [$];
    cfu_tile tile;
    bit [31:0] pivots [$];
    int columns [$];
    bit [31:0] status_after;

    load_cases();
    select_cases(selected, 1);
    pivots = '{32'h8000_0000, 32'h0000_0000, 32'h0000_0001, 32'hBF80_0000, 32'h7FC0_0000, 32'hFF80_0000,
               32'hFFC0_0001, 32'h807F_FFFF};
    columns = '{0, 7, 8, 33, 40, 63, 15, 56};
    foreach (pivots[n])
      selected.push_back(failing_tile($sformatf("pivot_%08h", pivots[n]), columns[n], pivots[n]));

    foreach (selected[n]) begin
      tile = selected[n].copy(selected[n].name);
      send(tile);
      watch_first_record(tile);
      watch_completion(tile);
      wait_idle({"failing tile ", tile.name});
      wait_cfg_cycles(60);
      check_error_records({"after failing tile ", tile.name});
      if (!error_flag)
        fail($sformatf("%s: no error recorded", tile.name));

      // A clear naming another tile has no effect
      clear_error(tile.number + 1, {"stale clear after ", tile.name}, status_after);
      check_error_records({"after a stale clear of ", tile.name});

      clear_error(tile.number, {"clear after ", tile.name}, status_after);
      wait_cycles(4);
      check_error_records({"after the clear of ", tile.name});
    end
    check_settled("after the failing tiles");
  endtask

  // Two failures before one clear, and a clear that meets a later failure
  task automatic test_error_clear();
    cfu_tile early;
    cfu_tile later;
    bit [31:0] status_after;
    int waited;

    // Both failures recorded before the host clears
    send(failing_tile("first_of_two", 3, 32'hBF80_0000));
    send(failing_tile("second_of_two", 9, 32'h0000_0000));
    wait_idle("two failing tiles");
    wait_cfg_cycles(60);
    if (failure_count != 2 || first_tile != 0 || latest_tile != 1)
      fail("bench record model disagrees with itself");
    check_error_records("two failures");
    clear_error(0, "clear of the older failure", status_after);
    if (status_after[2] !== 1 || error !== 1)
      fail("the clear of the older failure also cleared the newer one");
    check_error_records("after the clear of the older failure");
    clear_error(0, "repeated clear of the older failure", status_after);
    check_error_records("after a repeated clear");
    clear_error(1, "clear of the newer failure", status_after);
    check_error_records("after the clear of the newer failure");

    // The clear of tile n is applied while tile n+1 still waits for the engine
    manual_records = 1;
    early = failing_tile("fails_at_40", 40, 32'h8000_0000);
    later = failing_tile("fails_at_3", 3, 32'hBF80_0000);
    send(early);
    send(later);
    waited = 0;
    while (error !== 1) begin
      @(posedge clk);
      waited++;
      if (waited > 30000)
        fail("error did not rise for the failure at column 40");
    end
    if (in_unit.size() != 2 || out_beat != 0)
      fail("the failure at column 40 was seen only after its tile started to leave");
    record_failure(2, 40);
    clear_error(2, "clear during the next tile", status_after, 0);
    apply_clear(2);
    if (status_after[2] !== 0)
      fail("STATUS read right after the clear of tile 2 still shows the error");
    if (error !== 0)
      fail("error port still 1 after the clear of tile 2 was acknowledged");
    wait_idle("tile after the clear");
    record_failure(3, 3);
    manual_records = 0;
    wait_cfg_cycles(60);
    check_error_records("after the failure that followed the clear");

    // Clear and read at many phases of cfg_clk against clk
    for (int n = 0; n < 10; n++) begin
      wait_cfg_cycles(random.range(0, 7));
      clear_error(latest_tile + 100 + n, "stale clear at another phase", status_after);
      if (status_after !== status_model())
        fail($sformatf("STATUS after a stale clear is %08h, expected %08h", status_after, status_model()));
    end
    clear_error(latest_tile, "final clear", status_after);
    check_settled("after the clear sequence");
  endtask

  // A write to a read-only register is acknowledged at once and changes nothing.
  task automatic write_read_only(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    int latency;
    reg_access(1, address, data, ignored, latency);
    if (latency != 1)
      fail($sformatf("write to the read-only address %03h took %0d cycles, expected 1", address, latency));
  endtask

  // Held in the core reset, MIN_PIVOT and MIN_PIVOT_INFO read 0 at once
  task automatic read_min_pivot_in_core_reset();
    bit [31:0] value;
    int latency;
    bit [11:0] addresses [2];

    addresses = '{ADDR_MIN_PIVOT, ADDR_MIN_PIVOT_INFO};
    wait_cfg_cycles(random.range(0, 7));
    @(posedge clk);
    #(random_phase(period_ns));
    assert_core_reset();
    wait_cfg_cycles(6);
    reg_access(0, ADDR_STATUS, 0, value, latency);
    if (value !== STATUS_IN_RESET)
      fail($sformatf("STATUS is %08h six cfg_clk cycles into the core reset", value));
    foreach (addresses[n]) begin
      reg_access(0, addresses[n], 0, value, latency);
      if (value !== 0 || latency != 1)
        fail($sformatf("address %03h read %08h after %0d cycles in the core reset, expected 0 after 1",
                       addresses[n], value, latency));
    end
    release_core_reset();
  endtask

  // INFO and MIN_PIVOT read in turn, back to back, from before the end of the tile's
  // factorization to after it. Each read shows the old or the new factorization whole,
  // never the old one after the new, and a MIN_PIVOT read between two equal INFO reads
  // belongs to the factorization they name.
  task automatic watch_min_pivot_update(input cfu_tile tile, input int phase);
    bit [31:0] old_info;
    bit [31:0] old_value;
    bit [31:0] new_info;
    bit [31:0] new_value;
    bit [31:0] info_before;
    bit [31:0] info_after;
    bit [31:0] value;
    int latency;
    bit new_seen;
    int settled;
    int straddles;
    int reads;

    old_info = settled_min_pivot_info();
    old_value = settled_min_pivot();
    send(tile);
    while (tile.loaded_cycle < 0)
      @(posedge clk);
    new_info = min_pivot_info_of(tile);
    new_value = tile.min_pivot;
    if (new_value == old_value || new_info == old_info)
      fail($sformatf("%s: the tiles read across the update have the same MIN_PIVOT %08h or INFO %08h", tile.name,
                     new_value, new_info));
    wait_cycles(tile_cycles - FACTOR_MARGIN);
    wait_cfg_cycles(phase);

    reg_access(0, ADDR_MIN_PIVOT_INFO, 0, info_before, latency, 0, 1);
    if (info_before !== old_info)
      fail($sformatf("%s: MIN_PIVOT_INFO read %08h before the update, expected %08h", tile.name, info_before, old_info));
    new_seen = 0;
    settled = 0;
    straddles = 0;
    reads = 0;
    while (settled < 3 && reads < 600) begin
      reg_access(0, ADDR_MIN_PIVOT, 0, value, latency, 1, 1);
      reg_access(0, ADDR_MIN_PIVOT_INFO, 0, info_after, latency, 1, 1);
      reads++;
      if (value !== old_value && value !== new_value)
        fail($sformatf("%s: MIN_PIVOT read %08h across the update, expected %08h or %08h", tile.name, value,
                       old_value, new_value));
      if (info_after !== old_info && info_after !== new_info)
        fail($sformatf("%s: MIN_PIVOT_INFO read %08h across the update, expected %08h or %08h", tile.name,
                       info_after, old_info, new_info));
      if (info_before === info_after && value !== (info_after === new_info ? new_value : old_value))
        fail($sformatf("%s: MIN_PIVOT read %08h between two MIN_PIVOT_INFO reads of %08h", tile.name, value,
                       info_after));
      if (new_seen && (value === old_value || info_after === old_info))
        fail($sformatf("%s: MIN_PIVOT %08h, MIN_PIVOT_INFO %08h read after the new values had been seen",
                       tile.name, value, info_after));
      if (info_before !== info_after)
        straddles++;
      if (value === new_value || info_after === new_info)
        new_seen = 1;
      settled = (info_before === new_info && value === new_value && info_after === new_info) ? settled + 1 : 0;
      info_before = info_after;
    end
    reg_port_busy = 0;
    if (settled < 3)
      fail($sformatf("%s: MIN_PIVOT did not settle on %08h within %0d reads", tile.name, new_value, 2 * reads));
    $display("%s: %0d read pairs across the update from phase %0d, %0d with the INFO reads apart",
             tile.name, reads, phase, straddles);
  endtask

  task automatic test_registers();
    bit [11:0] unmapped [$];
    bit [31:0] value;
    int latency;
    cfu_tile tile;

    reg_access(0, ADDR_ID, 0, value, latency);
    if (value !== id_value)
      fail($sformatf("ID is %08h, expected %08h", value, id_value));
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after reset");
    if (value[7:4] !== ID_REVISION || value[3:0] !== 4'(lanes))
      fail($sformatf("ID is %08h, revision %0d and lanes %0d expected", value, ID_REVISION, lanes));
    check_settled("after reset");
    reg_expect(ADDR_TILE_CYCLES, 0, "TILE_CYCLES after reset");
    reg_expect(ADDR_MIN_PIVOT, 0, "MIN_PIVOT after reset");
    reg_expect(ADDR_MIN_PIVOT_INFO, 0, "MIN_PIVOT_INFO after reset");

    unmapped = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00A, 12'h00B,
                 12'h00D, 12'h012, 12'h017, 12'h019, 12'h01B, 12'h01D, 12'h01E, 12'h01F, 12'h021,
                 12'h022, 12'h023, 12'h024, 12'h028, 12'h03C, 12'h040, 12'h05C, 12'h060, 12'h080,
                 12'h104, 12'h11C, 12'h120, 12'h204, 12'h404, 12'h804, 12'h81C, 12'hFFC, 12'hFFF};
    foreach (unmapped[n])
      reg_expect(unmapped[n], 0, "unmapped or misaligned address");
    foreach (unmapped[n])
      reg_write(unmapped[n], 32'h0000_0000);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after writes to other addresses");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_ERROR_INFO, 32'hFFFF_FFFF);
    reg_write(ADDR_ERROR_LAST, 32'hFFFF_FFFF);
    reg_write(ADDR_TILE_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_TILE_CYCLES, 32'hFFFF_FFFF);
    write_read_only(ADDR_MIN_PIVOT, 32'hFFFF_FFFF);
    write_read_only(ADDR_MIN_PIVOT_INFO, 32'hFFFF_FFFF);
    reg_expect(ADDR_MIN_PIVOT, 0, "MIN_PIVOT after a write");
    reg_expect(ADDR_MIN_PIVOT_INFO, 0, "MIN_PIVOT_INFO after a write");
    reg_expect(ADDR_ID, id_value, "ID after a write");
    foreach (unmapped[n])
      reg_expect(unmapped[n], 0, "unmapped address after writes");

    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing ENABLE = 0");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after writing all ones");

    // Requests back to back, each starting in the cycle after the last acknowledge
    reg_access(0, ADDR_ID, 0, value, latency, 0, 1);
    for (int n = 0; n < 12; n++) begin
      reg_access(0, n % 2 == 1 ? ADDR_CONTROL : ADDR_ID, 0, value, latency, 1, 1);
      if (value !== (n % 2 == 1 ? 32'h1 : id_value) || latency != 1)
        fail($sformatf("back-to-back read %0d returned %08h after %0d cycles", n, value, latency));
    end
    reg_access(0, ADDR_TILE_COUNT, 0, value, latency, 1, 0);

    send(random_tile("count_first"));
    send(random_tile("count_second"));
    wait_idle("counted tiles");
    check_settled("after two tiles");
    reg_expect(ADDR_TILE_COUNT, 2, "TILE_COUNT");

    // Writes to MIN_PIVOT and MIN_PIVOT_INFO, and reads while the core is in reset
    write_read_only(ADDR_MIN_PIVOT, 32'h0000_0000);
    write_read_only(ADDR_MIN_PIVOT_INFO, 32'h0000_0000);
    write_read_only(ADDR_MIN_PIVOT, random.word());
    write_read_only(ADDR_MIN_PIVOT_INFO, random.word());
    check_min_pivot_settled("after writes to MIN_PIVOT and MIN_PIVOT_INFO");
    read_min_pivot_in_core_reset();
    first_read_after_core_reset("after the reads in the core reset", 0);

    // Reads across the update, one cfg_clk phase at a time, and in a core reset after
    // every other tile
    for (int phase = 0; phase < 4; phase++) begin
      if (phase % 2 == 1) begin
        read_min_pivot_in_core_reset();
        first_read_after_core_reset($sformatf("after the reads in the core reset, phase %0d", phase), 0);
      end
      case (phase)
        0: tile = maker.pivots("update_min_normal", '{6}, '{32'h0080_0000});
        1: tile = maker.pivots("update_tie", '{13, 50}, '{32'h3E80_0000, 32'h3E80_0000});
        2: tile = failing_tile("update_fails_at_0", 0, 32'h8000_0000);
        default: tile = maker.pivots("update_eighth", '{40}, '{32'h3E00_0000});
      endcase
      watch_min_pivot_update(tile, phase);
      wait_idle("tile read across its update");
    end
    check_settled("after the reads across the update");
    for (int n = 0; n < 40; n++) begin
      value = random.word();
      reg_write(12'(random.word()) | 12'h020, value);
    end
    check_settled("after random writes to unmapped addresses");

    // Snapshot order. Snapshots come every 16 ns and the error leads the last write by about
    // 6 ns, so of three tiles started 5 ns apart at least one has no snapshot between the two.
    for (int n = 0; n < 3; n++)
      watch_snapshot_order($sformatf("order_%0d", n), 6 * n);
    pulse_core_reset(random_phase(period_ns));
    first_read_after_core_reset("after the snapshot order tiles", 0);
    check_settled("after the snapshot order tiles");
  endtask

  // Every snapshot that holds the first TILE_CYCLES after a core reset also holds the error
  // of a tile that fails at column 63, because that error rises before the factorization
  // ends. TILE_CYCLES and STATUS are read in turn across the end, so a STATUS read that
  // follows the new TILE_CYCLES and still shows no error has gone back to an older snapshot.
  task automatic watch_snapshot_order(input string name, input int offset);
    cfu_tile tile;
    bit [31:0] value;
    bit [31:0] ignored;
    int latency;
    bit cycles_seen;
    int reads_after;

    // Snapshots are captured every fourth cfg_clk cycle, and a clear is acknowledged in the
    // cycle after the capture that confirms it. The tile starts offset clk cycles after
    // such an acknowledge, which sets where the snapshots fall against its error and its
    // last write. The clears name no tile in the unit and have no effect.
    pulse_core_reset(random_phase(period_ns));
    first_read_after_core_reset({name, ", core reset"}, 0);
    reg_access(1, ADDR_STATUS, 32'h0000_8000, ignored, latency);
    wait_cycles(offset);
    tile = failing_tile(name, 63, 32'hFF80_0000);
    send(tile);
    while (loaded_tiles == 0)
      @(posedge clk);
    wait_cycles(tile_cycles - 300);

    // A snapshot can first be read early in the cycle of the acknowledge, modulo four, so
    // the TILE_CYCLES reads are placed there.
    reg_access(1, ADDR_STATUS, 32'h0000_8000, ignored, latency, 0, 1);
    repeat (4)
      @(posedge cfg_clk);
    cycles_seen = 0;
    reads_after = 0;
    for (int pair = 0; pair < 400 && reads_after < 8; pair++) begin
      reg_access(0, ADDR_TILE_CYCLES, 0, value, latency, 1, 1);
      if (value == tile_cycles)
        cycles_seen = 1;
      else if (value != 0)
        fail($sformatf("%s: TILE_CYCLES read %0d during the first factorization", name, value));
      reg_access(0, ADDR_STATUS, 0, value, latency, 1, 1);
      if (cycles_seen) begin
        reads_after++;
        if (value[2] !== 1)
          fail($sformatf("%s: STATUS read %08h after TILE_CYCLES had read %0d", name, value, tile_cycles));
      end
    end
    reg_port_busy = 0;
    if (!cycles_seen)
      fail($sformatf("%s: TILE_CYCLES did not change at the end of the factorization", name));
  endtask

  // ENABLE = 0 stops only the next tile's first beat
  task automatic test_enable();
    cfu_tile held;

    send(random_tile("enable_running"));
    held = random_tile("enable_held");
    send(held);
    while (!(sending_valid && tiles_started == 1 && send_beat >= 200))
      @(posedge clk);
    reg_write(ADDR_CONTROL, 0);
    wait_cycles(8);
    enable_hold_check = 1;
    stall_expected = 1;
    while (in_unit.size() > 0)
      @(posedge clk);
    if (tiles_completed != 1)
      fail("the tile running when ENABLE fell did not complete");
    wait_cycles(3000);
    if (in_unit.size() != 0 || !sending_valid || send_beat != 0 || send_queue.size() != 0)
      fail("the held tile moved while ENABLE was 0");
    check_settled("while ENABLE holds a tile");
    enable_hold_check = 0;
    stall_expected = 0;
    reg_write(ADDR_CONTROL, 1);
    wait_idle("tile released by ENABLE");

    // Cleared while results leave under back-pressure
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send(random_tile("enable_unload"));
    wait_first_beat_out();
    reg_write(ADDR_CONTROL, 0);
    wait_cycles(8);
    enable_hold_check = 1;
    stall_expected = 1;
    while (in_unit.size() > 0)
      @(posedge clk);
    send(random_tile("enable_idle"));
    wait_cycles(1000);
    if (in_unit.size() != 0)
      fail("a tile started while ENABLE was 0");
    enable_hold_check = 0;
    stall_expected = 0;
    reg_write(ADDR_CONTROL, 1);
    wait_idle("tile after ENABLE returned");
    check_settled("after the ENABLE test");
  endtask

  // Reads right after a reset ends, either reset values or fresh ones
  task automatic first_read_after_core_reset(input string what, input bit busy_allowed = 1);
    bit [31:0] value;
    bit [31:0] ignored_bits;
    int waited;
    ignored_bits = busy_allowed ? 32'h1 : 32'h0;
    reg_read(ADDR_STATUS, value);
    if (value !== STATUS_IN_RESET && (value & ~ignored_bits) !== 0)
      fail($sformatf("%s: STATUS right after the core reset is %08h", what, value));
    waited = 0;
    while (value[3]) begin
      reg_read(ADDR_STATUS, value);
      waited++;
      if (waited > 100)
        fail($sformatf("%s: STATUS shows the core in reset long after rst_n rose", what));
    end
    if ((value & ~ignored_bits) !== 0)
      fail($sformatf("%s: STATUS after the core left reset is %08h", what, value));
    reg_expect(ADDR_ERROR_INFO, 0, {what, ", ERROR_INFO"});
    reg_expect(ADDR_ERROR_LAST, 0, {what, ", ERROR_LAST"});
    reg_expect(ADDR_TILE_COUNT, 0, {what, ", TILE_COUNT"});
    reg_expect(ADDR_MIN_PIVOT, 0, {what, ", MIN_PIVOT"});
    reg_expect(ADDR_MIN_PIVOT_INFO, 0, {what, ", MIN_PIVOT_INFO"});
  endtask

  // After a core reset the registers read 0 until the next factorization ends, and
  // then that tile's values. Reads go on through the first tile's load and factorization.
  task automatic watch_first_factorization(input string what);
    bit done;
    bit exact;
    int checks;
    int waited;

    checks = 0;
    waited = 0;
    while (min_pivot_oldest(cycle) < 0) begin
      check_min_pivot({what, ", MIN_PIVOT before the first factorization"}, 0, done, exact);
      if (!done)
        fail($sformatf("%s: MIN_PIVOT reads cut by a reset", what));
      checks++;

      // back to back once the factorization may be ending
      if (min_pivot_newest(cycle) < 0)
        wait_cfg_cycles(random.range(0, 12));
      waited++;
      if (waited > 20000)
        fail($sformatf("%s: no factorization ended after the core reset", what));
    end
    if (checks == 0)
      fail($sformatf("%s: MIN_PIVOT not read before the first factorization ended", what));
    check_min_pivot_settled({what, ", MIN_PIVOT after the first factorization"});
    $display("%s: %0d MIN_PIVOT checks before the first factorization", what, checks);
  endtask

  // Reads and a clear while rst_n is low, answered at once
  task automatic access_during_core_reset(input string what);
    bit [31:0] value;
    int latency;
    wait_cfg_cycles(4);
    reg_access(0, ADDR_STATUS, 0, value, latency, 0, 1);
    if (value !== STATUS_IN_RESET || latency != 1)
      fail($sformatf("%s: STATUS during the core reset is %08h after %0d cycles", what, value, latency));
    reg_access(1, ADDR_STATUS, 0, value, latency, 1, 0);
    if (latency != 1)
      fail($sformatf("%s: clear during the core reset took %0d cycles", what, latency));

    // 0 in the reset, and 0 after it until a factorization ends
    reg_expect(ADDR_MIN_PIVOT, 0, {what, ", MIN_PIVOT in or right after the core reset"});
    reg_expect(ADDR_MIN_PIVOT_INFO, 0, {what, ", MIN_PIVOT_INFO in or right after the core reset"});
  endtask

  task automatic core_reset_in_traffic(input string point, input cfu_tile after);
    real phase;
    phase = random_phase(period_ns);
    $display("core reset %s, phase %0.3f ns", point, phase);
    fork
      pulse_core_reset(phase);
      begin
        wait (!rst_n);
        send(after);
        access_during_core_reset(point);
      end
    join
    first_read_after_core_reset(point);
    watch_first_factorization({"after the core reset ", point});
    wait_idle({"first tile after the core reset ", point});
    check_settled({"after the core reset ", point});
  endtask

  task automatic test_reset_core();
    cfu_tile after;
    int target;

    ready_mode = READY_RANDOM;
    ready_percent = 80;

    send(random_tile("cut_in_load"));
    target = random.range(20, 480);
    while (!(sending_valid && send_beat >= target))
      @(posedge clk);
    core_reset_in_traffic("in load", random_tile("after_load_reset"));

    send(random_tile("cut_in_factor_early"));
    send(random_tile("queued_behind"));
    while (loaded_tiles == 0)
      @(posedge clk);
    wait_cycles(random.range(100, 400));
    core_reset_in_traffic("early in factorization", random_tile("after_early_reset"));

    send(random_tile("cut_in_factor_late"));
    while (loaded_tiles == 0)
      @(posedge clk);
    wait_cycles(random.range(5000, 7000));
    core_reset_in_traffic("late in factorization", failing_tile("failing_after_reset", 5, 32'h0000_0000));
    if (first_tile != 0)
      fail("tile numbers did not restart after the core reset");

    ready_mode = READY_BURSTS;
    send(random_tile("cut_in_unload"));
    send(random_tile("loaded_behind"));
    wait_first_beat_out();
    wait_cycles(random.range(50, 400));
    ready_mode = READY_RANDOM;
    core_reset_in_traffic("in unload", random_tile("after_unload_reset"));

    // Sweep across a snapshot transfer, with a busy unit before each reset
    for (int step = 0; step < 32; step++) begin
      after = random_tile($sformatf("partial_%0d", step));
      send(after);
      while (in_unit.size() == 0)
        @(posedge clk);
      send_queue.delete();
      wait_cycles(step);
      pulse_core_reset(period_ns * (0.1 + 0.8 * step / 32.0));
      first_read_after_core_reset($sformatf("sweep step %0d", step), 0);
    end
    send(random_tile("after_sweep"));
    wait_idle("tile after the sweep");
    check_settled("after the core reset sweep");
  endtask

  // A read driven at the moment cfg_rst_n rises, so it is seen at the first edge
  task automatic first_read_after_cfg_reset(input bit [11:0] address, output bit [31:0] value);
    int latency;
    @(posedge cfg_rst_n);
    reg_access(0, address, 0, value, latency, 0, 0, 1);
  endtask

  // A stale or matching clear is started, and a configuration reset cuts it
  // offset nanoseconds later, in some cases together with a core reset
  task automatic cut_clear(input int tile_number, input real offset, input bit core_too, input bit [11:0] address,
                           output bit [31:0] value);
    fork
      begin
        reg_start(1, ADDR_STATUS, tile_number);
        error_fall_allowed_until = 1.0e12;
        #(offset);
        if (core_too)
          pulse_both_resets(0.0, 0.5 * random.uniform(), 0.5 * random.uniform(), 1);
        else
          pulse_cfg_reset_now(1);
      end
      first_read_after_cfg_reset(address, value);
    join
  endtask

  task automatic test_reset_cfg();
    bit [11:0] addresses [6];
    bit [31:0] expected [6];
    bit [31:0] value;
    int pick;

    // Mid-traffic, with the poller's request held through each reset
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    gap_percent = 10;
    gap_longest = 4;
    poller_on = 1;
    send(failing_tile("cfg_traffic_fails", 20, 32'hBF80_0000));
    send(random_tile("cfg_traffic_second"));
    send(random_tile("cfg_traffic_third"));
    for (int n = 0; n < 6; n++) begin
      wait_cycles(random.range(1500, 3500));
      pulse_cfg_reset(random_phase(CFG_PERIOD_NS), 0);
    end
    wait_idle("tiles across configuration resets");
    stop_poller();
    gap_percent = 0;
    if (error !== 1)
      fail("error lost across configuration resets");
    check_settled("after configuration resets in traffic");

    // ENABLE returns to its reset value
    reg_write(ADDR_CONTROL, 0);
    pulse_cfg_reset(random_phase(CFG_PERIOD_NS), 1);
    reg_expect(ADDR_CONTROL, 1, "CONTROL after the configuration reset");
    send(random_tile("enable_after_cfg_reset"));
    wait_idle("tile after ENABLE was reset");

    // Sweep across a stale clear, one clk cycle a step
    addresses = '{ADDR_STATUS, ADDR_ERROR_INFO, ADDR_ID, ADDR_CONTROL, ADDR_MIN_PIVOT, ADDR_MIN_PIVOT_INFO};
    for (int step = 0; step < 64; step++) begin
      expected[0] = status_model();
      expected[1] = error_info_model();
      expected[2] = id_value;
      expected[3] = 32'h1;
      expected[4] = settled_min_pivot();
      expected[5] = settled_min_pivot_info();
      pick = step % 6;
      cut_clear(latest_tile + 7, period_ns * step + 0.3 * random.uniform(), 0, addresses[pick], value);
      if (value !== expected[pick])
        fail($sformatf("clear sweep step %0d: address %03h read %08h in the first cycle after the reset, expected %08h",
                       step, addresses[pick], value, expected[pick]));
      if (error !== 1)
        fail("a stale clear cut by a configuration reset cleared the error");
      error_fall_allowed_until = $realtime;
    end
    check_settled("after the clear sweep");

    // Matching clears cut by the reset: either outcome, but a consistent one
    for (int n = 0; n < 3; n++) begin
      cut_clear(latest_tile, CFG_PERIOD_NS * (1 + 5 * n) + random.uniform(), 0, ADDR_STATUS, value);
      wait_cfg_cycles(20);
      if (value[2] !== error)
        fail($sformatf("STATUS %08h and the error port disagree after a clear cut by a reset", value));
      if (value[2] === 0) begin
        apply_clear(latest_tile);
        check_error_records("after a clear that completed across a reset");
        send(failing_tile($sformatf("refail_%0d", n), 11, 32'h0000_0000));
        wait_idle("failing tile for the next cut clear");
        wait_cfg_cycles(60);
      end else begin
        check_error_records("after a clear lost to a reset");
      end
      error_fall_allowed_until = $realtime;
    end
    clear_error(latest_tile, "clear after the configuration resets", value);
    check_settled("after the configuration reset test");
  endtask

  task automatic test_reset_both();
    bit [31:0] value;
    cfu_tile after;

    ready_mode = READY_RANDOM;
    ready_percent = 75;
    for (int n = 0; n < 3; n++) begin
      send(random_tile($sformatf("both_cut_%0d", n)));
      send(random_tile($sformatf("both_behind_%0d", n)));
      while (loaded_tiles == 0)
        @(posedge clk);
      wait_cycles(random.range(10, 6000));
      after = random_tile($sformatf("after_both_%0d", n));
      fork
        pulse_both_resets(random_phase(period_ns), 2.0 * random.uniform(), 2.0 * random.uniform(), 0);
        begin
          wait (!rst_n);
          send(after);
        end
        begin
          first_read_after_cfg_reset(ADDR_ID, value);
          if (value !== id_value)
            fail($sformatf("ID read %08h in the first cycle after both resets", value));
        end
      join
      first_read_after_core_reset("after both resets");
      wait_idle("tile after both resets");
      check_settled("after both resets");
    end

    // Sweep across a clear transfer
    send(failing_tile("both_sweep_fails", 2, 32'h0000_0000));
    wait_idle("failing tile before the sweep");
    for (int step = 0; step < 24; step++) begin
      cut_clear(latest_tile, 2.0 * period_ns * step + 0.4 * random.uniform(), 1, ADDR_STATUS, value);
      if (value !== STATUS_IN_RESET && value !== 0)
        fail($sformatf("both resets, sweep step %0d: STATUS read %08h in the first cycle after the reset", step, value));
      error_fall_allowed_until = $realtime;
      first_read_after_core_reset($sformatf("both resets, sweep step %0d", step), 0);
      if (step % 8 == 7) begin
        send(failing_tile($sformatf("both_sweep_refail_%0d", step), 4, 32'h8000_0000));
        wait_idle("failing tile in the sweep");
      end
    end
    send(random_tile("after_both_sweep"));
    wait_idle("tile after the sweep of both resets");
    check_settled("after the reset test");
  endtask

  // Back-to-back tiles at full rate; the steady interval between last result beats
  task automatic test_workload();
    int tiles;
    longint interval;
    longint total;
    longint intervals;
    bit [31:0] value;

    tiles = 5;
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    for (int n = 0; n < tiles; n++)
      send(random_tile($sformatf("workload_%0d", n)));
    wait_idle("workload", 400000);
    if (completion_cycles.size() != tiles)
      fail("workload tiles missing");

    // The first interval still holds the first load, so it is left out
    total = 0;
    intervals = 0;
    for (int n = 2; n < tiles; n++) begin
      interval = completion_cycles[n] - completion_cycles[n - 1];
      $display("interval between tiles %0d and %0d: %0d cycles", n - 1, n, interval);
      total += interval;
      intervals++;
    end
    $display("FIGURE cycles_per_tile %0d", (total + intervals / 2) / intervals);
    check_settled("after the workload");
    reg_read(ADDR_TILE_CYCLES, value);
    $display("TILE_CYCLES %0d at LANES = %0d", value, lanes);
  endtask

  // WATCHDOG

  initial begin : watchdog
    #400_000;
    fail("watchdog: the run took longer than 400 us of simulated time");
  end

  // Every variable gets its value here, because gate-level runs start the
  // bench's own variables at random too.
  function automatic void init_bench_state();
    failed = 0;
    cycle = 0;
    monitors_on = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_flush = 0;
    sending = null;
    sending_valid = 0;
    send_beat = 0;
    offer_held = 0;
    gap_percent = 0;
    gap_longest = 1;
    gap_left = 0;
    gap_after_tile = 0;
    loaded_tiles = 0;
    out_beat = 0;
    tiles_started = 0;
    tiles_completed = 0;
    tiles_total = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    burst_left = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_data = 0;
    done_model = 0;
    done_changed = 0;
    previous_error = 0;
    failing_in_unit = 0;
    failing_completed = -1000;
    error_fall_allowed_until = 0;
    stall_count = 0;
    stall_expected = 0;
    enable_hold_check = 0;
    enable_model = 1;
    enable_changed = 0;
    macros_armed = 0;
    foreach (macro_buffer[m]) begin
      macro_buffer[m] = 0;
      macro_edges[m] = 0;
      macro_edge_due[m] = 0;
      macro_idle[m] = 0;
    end
    buffer_used = '{0, 0};
    error_flag = 0;
    first_tile = 0;
    first_column = 0;
    latest_tile = 0;
    latest_column = 0;
    failure_count = 0;
    manual_records = 0;
    cfg_fall_edges = 0;
    cfg_rise_edges = 0;
    previous_ack = 0;
    reg_port_busy = 0;
    poller_on = 0;
    poller_idle = 1;
    request_pending = 0;
    request_write = 0;
    request_address = 0;
    request_data = 0;
    response_data = 0;
    response_latency = 0;
    port_active = 0;
    port_acknowledged = 0;
    port_timed = 0;
    request_abandoned = 0;
    next_core_edge = 0;
    next_cfg_edge = 0;
    numbered.delete();
    min_watch_queue.delete();
    min_watch_busy = 0;
    min_watch_queued = 0;
    min_checks = 0;
    min_checks_exact = 0;
    min_checks_cut = 0;
    core_generation = 0;
    core_reset_at = -1.0e9;
    min_pivot_lag = 0;
  endfunction

  // MAIN

  initial begin : main
    init_bench_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 8;

    // The cases beside this copy of the bench, since a patched copy comes with its own
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = {parent_folder(parent_folder(`__FILE__)), "/tests/cases"};
    if (lanes != 8 && lanes != 4)
      fail($sformatf("+lanes=%0d names no size of the unit", lanes));
    id_value = {ID_NAME, ID_REVISION, 4'(lanes)};

    tile_cycles = lanes == 8 ? TILE_CYCLES_LANES8 : TILE_CYCLES_LANES4;
    min_pivot_lag = longint'($ceil(SNAPSHOT_AGE_NS / period_ns));
    random = new(longint'(seed));
    maker = new(random);
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns))
      cfg_phase_ns = random_phase(CFG_PERIOD_NS);
    reset_ns = 8.0 * CFG_PERIOD_NS > 16.0 * period_ns ? 8.0 * CFG_PERIOD_NS : 16.0 * period_ns;
    $display("test %s, seed %0d, clk %0.3f ns, cfg_clk phase %0.3f ns, resets %0.1f ns",
             test_name, seed, period_ns, cfg_phase_ns, reset_ns);

    clk = 0;
    cfg_clk = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    tin_valid = 0;
    tin_data = 0;
    tout_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;

    fork
      run_core_clock();
      run_cfg_clock();
      run_poller();
      run_min_pivot_watch();
    join_none

    // Power-on reset, both domains from time 0, judged once it has acted
    #(reset_ns / 2.0);
    monitors_on = 1;
    #(reset_ns / 2.0);
    release_cfg_reset();
    #(random_phase(period_ns));
    release_core_reset();
    wait_cfg_cycles(20);

    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "stream": test_stream();
      "errors": test_errors();
      "error_clear": test_error_clear();
      "registers": test_registers();
      "enable": test_enable();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!unit_idle())
      fail("tiles still pending at the end of the run");
    if (min_watch_queue.size() > 0 || min_watch_busy)
      fail("MIN_PIVOT reads still pending at the end of the run");
    if (min_checks + min_checks_cut != min_watch_queued)
      fail($sformatf("%0d factorizations ended, but %0d had their MIN_PIVOT read and %0d were cut by a reset",
                     min_watch_queued, min_checks, min_checks_cut));
    $display("%0d tiles checked, %0d clk cycles", tiles_total, cycle);
    $display("MIN_PIVOT read after %0d of %0d factorizations, %0d of them with one possible value, %0d cut by a core reset",
             min_checks, min_watch_queued, min_checks_exact, min_checks_cut);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
