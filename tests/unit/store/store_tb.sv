`timescale 1ps/1ps

module store_tb;

  import store_bench_pkg::*;

  localparam int CLK_HIGH = 416;
  localparam int CLK_LOW = 417;
  localparam int CFG_HALF = 2000;
  localparam int MIN_RESET = 32000;        // 8 cfg_clk cycles, longer than 16 clk cycles

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CONTROL     = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] ERROR_INFO  = 12'h00c;
  localparam logic [11:0] ERROR_LAST  = 12'h010;
  localparam logic [11:0] TILE_COUNT  = 12'h014;
  localparam logic [11:0] TILE_CYCLES = 12'h018;

  // CLOCKS AND PORTS
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         tin_valid = 1'b0;
  logic [255:0] tin_data = '0;
  logic         tin_ready;
  logic         tout_valid;
  logic [255:0] tout_data;
  logic         tout_ready = 1'b0;
  logic         done;
  logic         error;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;

  int cfg_phase;

  initial begin
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    cfg_phase = $urandom_range(3999);
    #cfg_phase;
    forever begin
      #CFG_HALF cfg_clk = ~cfg_clk;
    end
  end

  cfu #(
    .LANES(8)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .tin_valid (tin_valid),
    .tin_data  (tin_data),
    .tin_ready (tin_ready),
    .tout_valid(tout_valid),
    .tout_data (tout_data),
    .tout_ready(tout_ready),
    .done      (done),
    .error     (error),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // TILE STREAMS
  // Beats wait in tin_queue; every beat expected at the output waits in tout_queue.
  logic [255:0] tin_queue [$];
  logic [255:0] tout_queue [$];
  int           tin_gap = 0;               // percent of cycles without a new beat
  int           tout_stall = 0;            // percent of cycles with tout_ready low
  int           beats_in = 0;
  int           beats_out = 0;
  int           tiles_in = 0;
  int           tiles_out = 0;

  task automatic queue_tile(input int seed);
    logic [31:0] value;
    for (int beat = 0; beat < 512; beat++) begin
      automatic logic [255:0] data;
      automatic logic [255:0] result;
      automatic int row = beat / 8;
      for (int lane = 0; lane < 8; lane++) begin
        automatic int column = 8 * (beat % 8) + lane;
        value = $urandom;
        value = value ^ 32'(seed * 7919);
        data[32*lane +: 32] = value;
        result[32*lane +: 32] = (column <= row) ? value : 32'h0;
      end
      tin_queue.push_back(data);
      tout_queue.push_back(result);
    end
  endtask

  always @(negedge clk) begin
    if (tin_queue.size() == 0 || !rst_n) begin
      tin_valid = 1'b0;
    end else if (tin_valid || $urandom_range(99) >= tin_gap) begin
      tin_valid = 1'b1;
      tin_data = tin_queue[0];
    end else begin
      tin_valid = 1'b0;
    end
    tout_ready = ($urandom_range(99) >= tout_stall);
  end

  // PORT MONITOR
  // done follows the port events one cycle later: high after a tile's last beat left while
  // no other tile's first beat has been taken.
  logic         held_valid = 1'b0;
  logic [255:0] held_data;
  int           in_unit = 0;
  bit           completed = 1'b0;
  bit           expected_done = 1'b0;
  int           stalled_cycles = 0;

  always @(posedge clk) begin
    if (dut.rst) begin
      in_unit = 0;
      completed = 1'b0;
      expected_done = 1'b0;
      beats_in = 0;
      beats_out = 0;
      held_valid = 1'b0;
    end else begin
      if ($isunknown({tin_ready, tout_valid, done, error})) begin
        fail("unknown control output after the core reset");
      end
      if (done !== expected_done) begin
        fail($sformatf("done %b, expected %b", done, expected_done));
      end
      if (held_valid && (!tout_valid || tout_data !== held_data)) begin
        fail("tout changed while stalled");
      end
      held_valid = tout_valid && !tout_ready;
      held_data = tout_data;

      // Input beats
      if (tin_valid && !tin_ready) begin
        stalled_cycles++;
      end
      if (tin_valid && tin_ready) begin
        if (tin_queue.size() == 0) begin
          fail("beat accepted with an empty queue");
        end else begin
          void'(tin_queue.pop_front());
        end
        if (beats_in % 512 == 0) begin
          tiles_in++;
          in_unit++;
        end
        beats_in++;
      end

      // Output beats
      if (tout_valid && tout_ready) begin
        if (tout_queue.size() == 0) begin
          fail("unexpected output beat");
        end else begin
          if (tout_data !== tout_queue[0]) begin
            fail($sformatf("beat %0d of tile %0d: %h, expected %h", beats_out % 512, tiles_out,
                           tout_data, tout_queue[0]));
          end
          void'(tout_queue.pop_front());
        end
        if (beats_out % 512 == 511) begin
          tiles_out++;
          in_unit--;
          completed = 1'b1;
        end
        beats_out++;
      end
      expected_done = completed && (in_unit == 0);
    end
  end

  always @(clk or rst_n) begin
    #1;
    if (dut.rst || !rst_n) begin
      if (tin_ready !== 1'b0 || tout_valid !== 1'b0 || done !== 1'b0 || error !== 1'b0) begin
        fail("a core port is active in reset");
      end
    end
    if (scan_out !== 16'h0) begin
      fail("scan_out is not tied low");
    end
  end

  logic previous_ack = 1'b0;

  always @(posedge cfg_clk) begin
    if (!dut.cfg_rst && $isunknown(reg_ack)) begin
      fail("unknown reg_ack after the configuration reset");
    end
    if (reg_ack && previous_ack) begin
      fail("reg_ack in two consecutive cycles");
    end
    if (!reg_ack && reg_rdata !== 32'h0) begin
      fail("reg_rdata is not zero without reg_ack");
    end
    previous_ack = reg_ack;
  end

  always @(cfg_clk or cfg_rst_n) begin
    #1;
    if ((dut.cfg_rst || !cfg_rst_n) && reg_ack !== 1'b0) begin
      fail("reg_ack in configuration reset");
    end
  end

  // REGISTER PORT
  int last_latency;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    last_latency = 0;
    do begin
      @(posedge cfg_clk);
      last_latency++;
      if (last_latency > 2000) begin
        fail($sformatf("no reg_ack for address %h", address));
        break;
      end
    end while (!reg_ack);
    value = reg_rdata;
    last_latency--;
  endtask

  task automatic release_port();
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    access(1'b0, address, 32'h0, value);
    release_port();
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
    release_port();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, value, expected));
    end
  endtask

  task automatic expect_latency(input int expected);
    if (last_latency != expected) begin
      fail($sformatf("latency %0d, expected %0d", last_latency, expected));
    end
  endtask

  // SEQUENCES
  task automatic clock_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained();
    int limit = 0;
    while ((tin_queue.size() != 0 || tout_queue.size() != 0) && limit < 2000000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 2000000) begin
      fail($sformatf("streams did not drain: %0d in, %0d out", tin_queue.size(),
                     tout_queue.size()));
    end
    clock_cycles(4);
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    wait_drained();
    // Busy must fall once the streams have drained.
    for (int attempt = 0; attempt < 50; attempt++) begin
      read(STATUS, value);
      if (value[0] == 1'b0) begin
        break;
      end
    end
    if (value[0] !== 1'b0 || value[1] !== 1'b1) begin
      fail($sformatf("STATUS %h when idle", value));
    end
  endtask

  task automatic flush_streams();
    tin_queue.delete();
    tout_queue.delete();
    held_valid = 1'b0;
  endtask

  // Resets are asserted between clock edges, so that no transfer meets the assertion.
  task automatic start_both();
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #MIN_RESET;
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait (!dut.rst && !dut.cfg_rst);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #200;
    rst_n = 1'b0;
    flush_streams();
    #MIN_RESET;
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset();
    @(posedge cfg_clk);
    #($urandom_range(100, 3900));
    cfg_rst_n = 1'b0;
    #MIN_RESET;
    cfg_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_stream();
    logic [31:0] value;
    tin_gap = 30;
    tout_stall = 40;
    for (int tile = 0; tile < 6; tile++) begin
      standin_words = (tile % 2 == 0) ? 256 : $urandom_range(1, 40);
      queue_tile(tile);
      wait_drained();
    end
    wait_idle();
    expect_read(TILE_COUNT, 32'd6);
    read(TILE_CYCLES, value);
    if (value != 32'((2 * standin_words - 1) * 18 + 17)) begin
      fail($sformatf("TILE_CYCLES %0d for %0d words", value, standin_words));
    end
  endtask

  task automatic test_pingpong();
    longint start;
    longint cycles;
    tin_gap = 0;
    tout_stall = 0;
    // Short factorizations: the unload and reload of one buffer run under the other.
    standin_words = 8;
    for (int tile = 0; tile < 6; tile++) begin
      queue_tile(100 + tile);
    end
    stalled_cycles = 0;
    start = $time;
    wait_drained();
    cycles = ($time - start) / (CLK_HIGH + CLK_LOW);
    $display("pingpong: 6 tiles in %0d cycles, tin stalled %0d cycles", cycles, stalled_cycles);
    // Full-length factorizations with both streams at full rate: the input must never wait
    // for a buffer while the factorization is longer than unload plus reload.
    standin_words = 256;
    for (int tile = 0; tile < 4; tile++) begin
      queue_tile(200 + tile);
    end
    stalled_cycles = 0;
    start = $time;
    wait_drained();
    cycles = ($time - start) / (CLK_HIGH + CLK_LOW);
    $display("pingpong: 4 long tiles in %0d cycles, tin stalled %0d cycles", cycles,
             stalled_cycles);
    if (cycles > 4 * 9216 + 3000) begin
      fail("loads and unloads are not hidden");
    end
    wait_idle();
    expect_read(TILE_COUNT, 32'd10);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    read(ID, value);
    expect_latency(1);
    if (value !== 32'h43465528) begin
      fail($sformatf("ID %h", value));
    end
    expect_read(CONTROL, 32'h1);
    expect_latency(1);
    write(CONTROL, 32'hffff_fff0);
    expect_latency(1);
    expect_read(CONTROL, 32'h0);
    write(CONTROL, 32'h1);
    expect_read(CONTROL, 32'h1);
    expect_read(12'h024, 32'h0);
    expect_latency(1);
    expect_read(12'hffc, 32'h0);
    expect_read(12'h005, 32'h0);
    write(12'h005, 32'h0);
    expect_latency(1);
    expect_read(CONTROL, 32'h1);
    write(ID, 32'h0);
    expect_read(ID, 32'h43465528);
    write(TILE_COUNT, 32'h55);
    expect_latency(1);
    expect_read(TILE_COUNT, 32'h0);
    expect_latency(1);
    expect_read(STATUS, 32'h0);

    // Requests held high through reg_ack follow each other every second cycle.
    access(1'b0, ID, 32'h0, value);
    access(1'b0, CONTROL, 32'h0, value);
    expect_latency(1);
    access(1'b0, STATUS, 32'h0, value);
    expect_latency(1);
    access(1'b1, CONTROL, 32'h0, value);
    access(1'b0, CONTROL, 32'h0, value);
    expect_latency(1);
    if (value !== 32'h0) begin
      fail("CONTROL write in a held request lost");
    end
    release_port();
    write(CONTROL, 32'h1);

    // Snapshot refresh
    queue_tile(7);
    wait_drained();
    read(STATUS, value);
    for (int attempt = 0; attempt < 20 && value[0]; attempt++) begin
      read(STATUS, value);
    end
    if (value !== 32'h2) begin
      fail($sformatf("STATUS %h after one tile", value));
    end
    expect_read(TILE_COUNT, 32'd1);
  endtask

  // A STATUS read held right behind the clearing write must see the clear.
  task automatic clear(input int tile, input bit expected_flag);
    logic [31:0] value;
    repeat ($urandom_range(3)) @(posedge cfg_clk);
    #($urandom_range(3999));
    access(1'b1, STATUS, 32'(tile), value);
    access(1'b0, STATUS, 32'h0, value);
    release_port();
    if (value[2] !== expected_flag) begin
      fail($sformatf("STATUS %h right after clearing tile %0d", value, tile));
    end
  endtask

  task automatic expect_errors(input bit flag, input int first_tile, input int first_column,
                               input int count, input int latest_tile, input int latest_column);
    logic [31:0] value;
    read(STATUS, value);
    if (value[2] !== flag || error !== flag) begin
      fail($sformatf("error flag %b, port %b, expected %b", value[2], error, flag));
    end
    expect_read(ERROR_INFO, {8'(count), 16'(first_tile), 2'b0, 6'(first_column)});
    expect_read(ERROR_LAST, {8'h0, 16'(latest_tile), 2'b0, 6'(latest_column)});
  endtask

  task automatic test_errors();
    logic [31:0] value;
    tin_gap = 10;
    tout_stall = 10;
    standin_words = 4;
    standin_fail.delete();
    standin_fail[5] = 3;
    standin_fail[6] = 9;
    for (int tile = 0; tile < 7; tile++) begin
      queue_tile(300 + tile);
    end
    wait_idle();
    expect_errors(1'b1, 5, 3, 2, 6, 9);

    // A clear naming an older tile moves the latest record up.
    clear(2, 1'b1);
    expect_errors(1'b1, 5, 3, 2, 6, 9);
    clear(5, 1'b1);
    expect_errors(1'b1, 6, 9, 2, 6, 9);
    clear(6, 1'b0);
    expect_errors(1'b0, 0, 0, 0, 0, 0);

    // Failures in tile 7 (column 40) and tile 8 (column 3), with the clear naming tile 7
    // issued during tile 8, once after and once before tile 8 fails.
    standin_words = 256;
    standin_fail[7] = 40;
    standin_fail[8] = 3;
    standin_fail_cycle = 10;
    queue_tile(307);
    queue_tile(308);
    wait (dut.u_engine.busy && dut.u_engine.index == 8 && dut.u_engine.count > 100);
    clear(7, 1'b1);
    wait_idle();
    expect_errors(1'b1, 8, 3, 2, 8, 3);
    clear(8, 1'b0);

    standin_fail[9] = 40;
    standin_fail[10] = 3;
    standin_fail_cycle = 3000;
    queue_tile(309);
    queue_tile(310);
    wait (dut.u_status.error_q && dut.u_engine.busy && dut.u_engine.index == 10);
    clear(9, 1'b0);
    if (dut.u_engine.count > 2900) begin
      fail("clear applied too late for this case");
    end
    wait_idle();
    expect_errors(1'b1, 10, 3, 1, 10, 3);
    clear(10, 1'b0);
    standin_fail_cycle = 10;

    // The count saturates and the clear of the latest tile removes everything.
    standin_words = 1;
    for (int tile = 11; tile < 11 + 260; tile++) begin
      standin_fail[tile] = tile % 64;
    end
    for (int tile = 11; tile < 11 + 260; tile++) begin
      queue_tile(tile);
    end
    wait_idle();
    expect_errors(1'b1, 11, 11, 255, 270, 270 % 64);
    clear(270, 1'b0);
    expect_errors(1'b0, 0, 0, 0, 0, 0);
    standin_fail.delete();
  endtask

  task automatic test_enable();
    logic [31:0] value;
    int tiles_before;
    tin_gap = 0;
    tout_stall = 20;
    standin_words = 16;
    queue_tile(400);
    queue_tile(401);
    wait (beats_in >= 200);
    write(CONTROL, 32'h0);
    tiles_before = tiles_in;
    // The current tile finishes, the next one is not started.
    for (int attempt = 0; attempt < 400; attempt++) begin
      read(STATUS, value);
      if (value[0] == 1'b0) begin
        break;
      end
    end
    if (value[1:0] !== 2'b10) begin
      fail($sformatf("STATUS %h with ENABLE cleared", value));
    end
    if (tiles_in != tiles_before || tin_queue.size() != 512) begin
      fail("a tile started while ENABLE was 0");
    end
    write(CONTROL, 32'h1);
    wait_idle();
    expect_read(TILE_COUNT, 32'd2);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    tin_gap = 20;
    tout_stall = 30;
    for (int round = 0; round < 8; round++) begin
      standin_words = $urandom_range(1, 64);
      standin_fail.delete();
      for (int index = 0; index < 4; index++) begin
        standin_fail[index] = 12;
      end
      queue_tile(500 + round);
      queue_tile(600 + round);
      queue_tile(700 + round);
      wait (dut.u_status.error_q == 1'b1);
      clock_cycles($urandom_range(1, 1500));
      fork
        begin
          // Beats are offered from the release of rst_n on, through the release cycles.
          core_reset();
          queue_tile(800 + round);
        end
        begin
          // While the core is in reset its status answers at once.
          wait (dut.u_regs.core_in_reset);
          read(STATUS, value);
          expect_latency(1);
          if (value !== 32'h8) begin
            fail($sformatf("STATUS %h during core reset", value));
          end
          write(STATUS, 32'h0);
          expect_latency(1);
        end
      join
      wait (!dut.rst);
      // Polling until the core is out of reset never shows the old error.
      for (int attempt = 0; attempt < 20; attempt++) begin
        read(STATUS, value);
        if (value[2] !== 1'b0) begin
          fail($sformatf("STATUS %h after core reset", value));
        end
        if (value[3] == 1'b0) begin
          break;
        end
      end
      if (value[3] !== 1'b0) begin
        fail("core still in reset");
      end
      read(TILE_COUNT, value);
      if (value > 1) begin
        fail($sformatf("TILE_COUNT %0d after core reset", value));
      end
      wait_idle();
      expect_read(TILE_COUNT, 32'd1);
      expect_errors(1'b1, 0, 12, 1, 0, 12);
      clear(0, 1'b0);
    end
    standin_fail.delete();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    tin_gap = 20;
    tout_stall = 30;
    standin_words = 8;
    standin_fail.delete();
    standin_fail[0] = 5;
    for (int tile = 0; tile < 2; tile++) begin
      queue_tile(900 + tile);
    end
    wait_idle();
    for (int round = 0; round < 8; round++) begin
      for (int tile = 0; tile < 2; tile++) begin
        queue_tile(1000 + 2 * round + tile);
      end
      clock_cycles($urandom_range(1, 1200));
      // ENABLE cleared before the reset is set again by it, so the traffic goes on.
      if (round % 2 == 1) begin
        write(CONTROL, 32'h0);
      end
      clock_cycles($urandom_range(1, 800));
      cfg_reset();
      @(negedge dut.cfg_rst);
      read(STATUS, value);
      if (value[2] !== 1'b1) begin
        fail($sformatf("STATUS %h after configuration reset, error lost", value));
      end
      expect_read(CONTROL, 32'h1);
      expect_read(ERROR_INFO, {8'd1, 16'd0, 2'b0, 6'd5});
    end
    wait_idle();
    expect_read(TILE_COUNT, 32'd18);
    standin_fail.delete();
  endtask

  task automatic test_both_reset();
    logic [31:0] value;
    tin_gap = 20;
    tout_stall = 30;
    for (int round = 0; round < 6; round++) begin
      standin_words = $urandom_range(1, 64);
      queue_tile(1100 + round);
      queue_tile(1200 + round);
      clock_cycles($urandom_range(1, 2500));
      fork
        core_reset();
        begin
          #($urandom_range(0, 8000));
          cfg_reset();
        end
      join
      wait (!dut.rst && !dut.cfg_rst);
      read(STATUS, value);
      if (value !== 32'h0) begin
        fail($sformatf("STATUS %h after both resets", value));
      end
      queue_tile(1300 + round);
      wait_idle();
      expect_read(TILE_COUNT, 32'd1);
    end
  endtask

  initial begin
    longint limit = 20_000_000_000;
    void'($value$plusargs("limit=%d", limit));
    #limit;
    fail("time limit reached");
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "stream";
    end
    $display("store_tb: test %s, cfg_clk phase %0d ps", test, cfg_phase);
    if ($test$plusargs("trace")) begin
      $dumpfile("store_tb.fst");
      $dumpvars(0, store_tb);
    end
    start_both();
    case (test)
      "stream": test_stream();
      "pingpong": test_pingpong();
      "registers": test_registers();
      "errors": test_errors();
      "enable": test_enable();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_reset": test_both_reset();
      default: fail({"unknown test ", test});
    endcase
    clock_cycles(10);
    if (errors == 0) begin
      $display("PASS store_tb %s", test);
    end else begin
      $display("FAIL store_tb %s: %0d errors", test, errors);
    end
    $finish;
  end

  final begin
    if (errors != 0) begin
      $fatal(1, "store_tb failed");
    end
  end

endmodule
