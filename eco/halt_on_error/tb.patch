diff -ruN a/tb/cfu_tb.sv b/tb/cfu_tb.sv
--- a/tb/cfu_tb.sv
+++ b/tb/cfu_tb.sv
@@ -19,7 +19,7 @@
   localparam bit [11:0] ADDR_MIN_PIVOT = 12'h01C;
   localparam bit [11:0] ADDR_MIN_PIVOT_INFO = 12'h020;
   localparam bit [23:0] ID_NAME = 24'h434655;
-  localparam bit [3:0] ID_REVISION = 4'h2;
+  localparam bit [3:0] ID_REVISION = 4'h3;
   localparam bit [31:0] STATUS_IN_RESET = 32'h0000_0008;
 
   // LIMITS OF THE CHECKS
@@ -35,6 +35,7 @@
   localparam int MACROS = 16;
   localparam longint GATE_CLOSE = 4;       // clk cycles for a macro gate to close after its buffer empties
   localparam longint FACTOR_MARGIN = 300;  // clk cycles a factorization may end before its load plus TILE_CYCLES
+  localparam int HALT_READS = 4000;        // CONTROL reads while waiting for a halt
 
   // PORTS
   logic clk;
@@ -140,8 +141,20 @@
   longint stall_count;
   bit stall_expected;
   bit enable_hold_check;
-  bit enable_model;             // CONTROL.ENABLE as last written or reset
+  bit enable_model;             // CONTROL.ENABLE as last written, read or reset
+  bit enable_known;             // 0 after a write that a halt may have overruled
   realtime enable_changed;
+  bit halt_model;               // CONTROL.HALT_ON_ERROR as last written or reset
+
+  // HALTS
+  realtime error_rose_at;       // clk edge of the newest rise of the error port
+  longint error_rose_cycle;
+  int error_rises;
+  int rise_tiles_started;       // tile numbers taken when the error rose
+  int rise_send_beat;           // beat of the tile being sent then, -1 for none
+  int halt_count;
+  real halt_worst_ns;           // from the rise to the read that first showed ENABLE at 0
+  real halt_worst_low_ns;       // from the rise to the read before it
 
   // MACRO CLOCKS
   bit macros_armed;
@@ -295,6 +308,8 @@
     cfg_fall_edges = 0;
     cfg_rise_edges = 0;
     set_enable_model(1, $realtime + CFG_PERIOD_NS);
+    enable_known = 1;
+    halt_model = 0;
     if (abandon)
       abandon_request();
   endtask
@@ -544,9 +559,10 @@
     enable_model = value;
   endfunction
 
-  // ENABLE has reached the core through its synchronizer
+  // ENABLE has reached the core through its synchronizer. With HALT_ON_ERROR set it may
+  // fall at any snapshot, so the tests read it back instead.
   function automatic bit enable_settled();
-    return enable_model && $realtime - enable_changed > 4.0 * CFG_PERIOD_NS;
+    return enable_known && !halt_model && enable_model && $realtime - enable_changed > 4.0 * CFG_PERIOD_NS;
   endfunction
 
   // Counting the first clk edge after rst_n rises as edge 1, tin_ready must be
@@ -573,6 +589,13 @@
 
     if (error === 1 && !previous_error && failing_in_unit == 0 && cycle - failing_completed > LEVEL_LAG)
       fail("error rose with no failing tile in the unit");
+    if (error === 1 && !previous_error) begin
+      error_rose_at = next_core_edge - period_ns;
+      error_rose_cycle = cycle;
+      error_rises++;
+      rise_tiles_started = tiles_started;
+      rise_send_beat = sending_valid ? send_beat : -1;
+    end
     if (error === 0 && previous_error && $realtime > error_fall_allowed_until)
       fail("error fell without a clear");
     if (!manual_records && error_flag && error !== 1 && cycle - failing_completed > LEVEL_LAG
@@ -714,6 +737,7 @@
   bit [31:0] request_data;
   bit [31:0] response_data;
   int response_latency;
+  realtime response_edge;       // cfg_clk edge that raised the last reg_ack
   bit port_active;
   bit port_acknowledged;
   bit port_timed;
@@ -781,10 +805,18 @@
       response_latency++;
       if (reg_ack === 1 && cfg_rst_n) begin
         response_data = reg_rdata;
+        response_edge = next_cfg_edge - CFG_PERIOD_NS;
         port_acknowledged = 1;
         request_pending = 0;
-        if (request_write && request_address == ADDR_CONTROL)
-          set_enable_model(request_data[0], $realtime);
+        if (request_write && request_address == ADDR_CONTROL) begin
+          enable_known = !(halt_model && request_data[0]);
+          set_enable_model(request_data[0] && !halt_model, $realtime);
+          halt_model = request_data[1];
+        end
+        if (!request_write && request_address == ADDR_CONTROL) begin
+          set_enable_model(reg_rdata[0], $realtime);
+          enable_known = 1;
+        end
         if (port_timed && response_latency != 1)
           fail($sformatf("access to address %03h took %0d cycles, expected 1", request_address, response_latency));
       end else if (response_latency > REG_TIMEOUT) begin
@@ -1686,10 +1718,17 @@
     foreach (unmapped[n])
       reg_expect(unmapped[n], 0, "unmapped address after writes");
 
+    // HALT_ON_ERROR and ENABLE in every combination, with no error to halt on
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
-    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing ENABLE = 0");
+    reg_expect(ADDR_CONTROL, 32'h2, "CONTROL after writing ENABLE = 0 and the upper bits 1");
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
-    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after writing all ones");
+    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after writing all ones");
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
+    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing both fields 0 and the upper bits 1");
+    reg_write(ADDR_CONTROL, 32'h0000_0002);
+    reg_expect(ADDR_CONTROL, 32'h2, "CONTROL after writing HALT_ON_ERROR alone");
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFD);
+    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after writing all ones but HALT_ON_ERROR");
 
     // Requests back to back, each starting in the cycle after the last acknowledge
     reg_access(0, ADDR_ID, 0, value, latency, 0, 1);
@@ -2167,6 +2206,517 @@
     $display("TILE_CYCLES %0d at LANES = %0d", value, lanes);
   endtask
 
+  // HALT ON ERROR
+
+  // An error that rises just after a sample waits for that capture, the next sample, its
+  // capture and the edge that clears ENABLE.
+  function automatic real halt_bound_ns();
+    return 11.0 * CFG_PERIOD_NS + 5.0 * period_ns;
+  endfunction
+
+  function automatic cfu_tile case_named(string name, string copy_name);
+    foreach (case_tiles[n])
+      if (case_tiles[n].name == name)
+        return case_tiles[n].copy(copy_name);
+    fail($sformatf("no case %s in the manifest", name));
+    return maker.mixed(copy_name);
+  endfunction
+
+  // ENABLE read 1 in the acknowledge raised at low and 0 in the one raised at high, so it
+  // fell at an edge between them, both included.
+  function automatic void note_halt(string what, realtime low, realtime high);
+    real early;
+    real late;
+    if (error_rises == 0 || error_rose_at < core_reset_at) begin
+      fail($sformatf("%s: ENABLE fell with no error since the core reset", what));
+      return;
+    end
+    early = low - error_rose_at;
+    late = high - error_rose_at;
+    if (late < 0.0)
+      fail($sformatf("%s: ENABLE fell %0.2f ns before the error rose", what, -late));
+    if (early > halt_bound_ns())
+      fail($sformatf("%s: ENABLE still read 1 %0.2f ns after the error rose, bound %0.2f ns", what, early,
+                     halt_bound_ns()));
+    halt_count++;
+    if (late > halt_worst_ns)
+      halt_worst_ns = late;
+    if (early > halt_worst_low_ns)
+      halt_worst_low_ns = early;
+    $display("%s: ENABLE fell %0.2f to %0.2f ns after the error rose", what, early, late);
+  endfunction
+
+  task automatic control_write_read(input bit [31:0] data, output bit [31:0] value);
+    bit [31:0] ignored;
+    int latency;
+    reg_access(1, ADDR_CONTROL, data, ignored, latency, 0, 1);
+    reg_access(0, ADDR_CONTROL, 0, value, latency, 1, 0);
+  endtask
+
+  task automatic control_expect_after_write(input bit [31:0] data, input bit [31:0] expected, input string what);
+    bit [31:0] value;
+    control_write_read(data, value);
+    if (value !== expected)
+      fail($sformatf("%s: CONTROL read %08h right after writing %08h, expected %08h", what, value, data, expected));
+  endtask
+
+  // CONTROL read back to back until ENABLE falls
+  task automatic watch_halt(input string what, input bit [31:0] running, output realtime fell);
+    bit [31:0] value;
+    int latency;
+    int reads;
+    realtime low;
+
+    reg_access(0, ADDR_CONTROL, 0, value, latency, 0, 1);
+    reads = 1;
+    low = response_edge;
+    while (value === running && reads < HALT_READS) begin
+      low = response_edge;
+      reg_access(0, ADDR_CONTROL, 0, value, latency, 1, 1);
+      reads++;
+    end
+    reg_port_busy = 0;
+    fell = response_edge;
+    if (reads == 1 || value !== (running & ~32'h1)) begin
+      fail($sformatf("%s: CONTROL read %08h after %0d reads, expected %08h until the halt and then %08h", what,
+                     value, reads, running, running & ~32'h1));
+      return;
+    end
+    note_halt(what, low, fell);
+  endtask
+
+  task automatic wait_port_idle();
+    while (reg_port_busy || port_active || min_watch_busy)
+      @(posedge cfg_clk);
+  endtask
+
+  // Driven at once, so that it is seen in the first cfg_clk cycle after a reset
+  task automatic access_at_release(input bit write, input bit [11:0] address, input bit [31:0] data,
+                                   output bit [31:0] value, input bit keep_port = 0);
+    int latency;
+    if (reg_port_busy || port_active)
+      fail("register port still busy when the reset ended");
+    reg_access(write, address, data, value, latency, 0, keep_port, 1);
+  endtask
+
+  // Core reset alone, the tile offered from the reset on and CONTROL written in the first
+  // cfg_clk cycle after it and read back
+  task automatic restart_core(input cfu_tile tile, input bit [31:0] control, output bit [31:0] value);
+    int latency;
+    wait_port_idle();
+    fork
+      pulse_core_reset(random_phase(period_ns));
+      begin
+        wait (!rst_n);
+        send(tile);
+        @(posedge rst_n);
+        access_at_release(1, ADDR_CONTROL, control, value, 1);
+        reg_access(0, ADDR_CONTROL, 0, value, latency, 1, 0);
+      end
+    join
+  endtask
+
+  // One step of the write sweep. CONTROL is read back to back until offset cfg_clk cycles
+  // after the error rose, and then 0x1 is written. Once ENABLE has read 0 the write must
+  // leave it 0, and before that either outcome is allowed.
+  task automatic sweep_halt_write(input int offset, inout int before_halt, inout int after_halt);
+    cfu_tile tile;
+    bit [31:0] value;
+    bit [31:0] ignored;
+    int latency;
+    int reads;
+    int rises;
+    bit halted;
+    realtime low;
+    string what;
+
+    what = $sformatf("write %0d cfg_clk cycles after the rise", offset);
+    tile = case_named("error_col0", $sformatf("sweep_%0d", offset));
+    rises = error_rises;
+    restart_core(tile, 32'h3, value);
+    if (value !== 32'h3)
+      fail($sformatf("%s: CONTROL read %08h after the core reset, expected 00000003 (stale shadow)", what, value));
+
+    reg_access(0, ADDR_CONTROL, 0, value, latency, 0, 1);
+    if (value !== 32'h3)
+      fail($sformatf("%s: CONTROL read %08h before the error rose, expected 00000003", what, value));
+    low = response_edge;
+    halted = 0;
+    reads = 1;
+    while (!(error_rises > rises && $realtime - error_rose_at >= offset * CFG_PERIOD_NS) && reads < HALT_READS) begin
+      if (!halted)
+        low = response_edge;
+      reg_access(0, ADDR_CONTROL, 0, value, latency, 1, 1);
+      reads++;
+      if (value === 32'h2 && !halted) begin
+        halted = 1;
+        note_halt(what, low, response_edge);
+      end else if (value !== (halted ? 32'h2 : 32'h3)) begin
+        fail($sformatf("%s: CONTROL read %08h while waiting to write", what, value));
+      end
+    end
+    if (reads >= HALT_READS)
+      fail($sformatf("%s: the error did not rise", what));
+
+    // Odd offsets leave one idle cycle before the write, to move it against the reads
+    if (offset % 2 == 1)
+      @(posedge cfg_clk);
+    reg_access(1, ADDR_CONTROL, 32'h1, ignored, latency, 1, 1);
+    reg_access(0, ADDR_CONTROL, 0, value, latency, 1, 0);
+    // The write clears HALT_ON_ERROR in its own cycle, so the halt never overrules its ENABLE
+    if (halted)
+      after_halt++;
+    else
+      before_halt++;
+    if (value !== 32'h1)
+      fail($sformatf("%s: CONTROL read %08h after writing 00000001%s, expected 00000001", what, value,
+                     halted ? " to a halted unit" : ""));
+
+    // With HALT_ON_ERROR at 0 the error shown by the shadow halts nothing
+    wait_cfg_cycles(24);
+    if (error !== 1)
+      fail($sformatf("%s: error port fell", what));
+    reg_expect(ADDR_CONTROL, 32'h1, {what, ", CONTROL with HALT_ON_ERROR 0 and the error shown"});
+
+    // HALT_ON_ERROR set while the shadow shows the error clears ENABLE at the write's edge
+    control_expect_after_write(32'h3, 32'h2, {what, ", HALT_ON_ERROR set with the error shown"});
+    wait_cfg_cycles(8);
+    reg_expect(ADDR_CONTROL, 32'h2, {what, ", CONTROL after HALT_ON_ERROR was set"});
+  endtask
+
+  // A failure with HALT_ON_ERROR set holds back the next tile until the host clears it
+  task automatic test_halt();
+    cfu_tile failing;
+    cfu_tile second;
+    cfu_tile held;
+    bit [31:0] value;
+    bit [31:0] ignored;
+    int latency;
+    int waited;
+    realtime fell;
+    int before_halt;
+    int after_halt;
+    int completed;
+
+    load_cases();
+    reg_write(ADDR_CONTROL, 32'h3);
+    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL with HALT_ON_ERROR set and no error");
+    completed = tiles_completed;
+
+    // Tile n fails at column 0 while tile n+1 loads
+    failing = case_named("error_col0", "halt_fails");
+    second = case_named("error_col40", "halt_loading");
+    held = case_named("spd_a", "halt_held");
+    send(failing);
+    send(second);
+    send(held);
+    while (in_unit.size() == 0)
+      @(posedge clk);
+    watch_halt("failure while the next tile loads", 32'h3, fell);
+    wait_cycles(2);
+    enable_hold_check = 1;
+    stall_expected = 1;
+    if (rise_tiles_started != failing.number + 2 || rise_send_beat <= 0)
+      fail($sformatf("error rose with %0d tiles taken and beat %0d in flight, expected tile %0d loading",
+                     rise_tiles_started, rise_send_beat, failing.number + 1));
+
+    // Tiles n and n+1 leave whole, n+2 waits
+    while (in_unit.size() > 0)
+      @(posedge clk);
+    wait_cycles(1000);
+    if (tiles_completed != completed + 2 || !sending_valid || send_beat != 0 || tiles_started != failing.number + 2)
+      fail("the tiles around the failure did not complete, or the next one moved while halted");
+    check_error_records("halted after two failures");
+    reg_expect(ADDR_CONTROL, 32'h2, "CONTROL after the halt");
+
+    // ENABLE written 1 while the error shows
+    for (int n = 0; n < 6; n++) begin
+      wait_cfg_cycles(random.range(0, 3));
+      control_expect_after_write(32'h3, 32'h2, "ENABLE written while the error shows");
+    end
+    wait_cycles(500);
+    if (tiles_started != failing.number + 2)
+      fail("the held tile started after ENABLE was written while the error showed");
+
+    // A clear naming FIRST leaves the error, and ENABLE still cannot be set
+    clear_error(failing.number, "clear of FIRST while halted", value);
+    control_expect_after_write(32'h3, 32'h2, "ENABLE written after the clear of FIRST");
+    wait_cycles(500);
+    if (tiles_started != failing.number + 2)
+      fail("the held tile started after the clear of FIRST");
+    check_error_records("after the clear of FIRST");
+
+    // Clear naming LATEST, and ENABLE written in the cycle after its acknowledge
+    error_fall_allowed_until = 1.0e12;
+    reg_access(1, ADDR_STATUS, second.number, ignored, latency, 0, 1);
+    apply_clear(second.number);
+    enable_hold_check = 0;
+    stall_expected = 0;
+    reg_access(1, ADDR_CONTROL, 32'h3, ignored, latency, 1, 1);
+    reg_access(0, ADDR_CONTROL, 0, value, latency, 1, 0);
+    error_fall_allowed_until = $realtime + 4.0 * period_ns;
+    if (value !== 32'h3)
+      fail($sformatf("CONTROL read %08h after the clear of LATEST and the write of ENABLE, expected 00000003", value));
+    waited = 0;
+    while (tiles_started != failing.number + 3 && waited < 100) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 100)
+      fail("the held tile did not start after the resume");
+    wait_idle("tile released after the clear");
+    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after the released tile");
+    check_settled("after the resume");
+
+    // Write swept across the halt, each step after a core reset that leaves the last error in the shadow
+    before_halt = 0;
+    after_halt = 0;
+    for (int step = 0; step < 16; step++)
+      sweep_halt_write(step + 1, before_halt, after_halt);
+    $display("write sweep: %0d writes before the halt, %0d after it", before_halt, after_halt);
+    if (before_halt == 0 || after_halt == 0)
+      fail("the write sweep did not reach both sides of the halt");
+
+    restart_core(case_named("spd_b", "after_sweep"), 32'h3, value);
+    if (value !== 32'h3)
+      fail($sformatf("CONTROL read %08h after the last core reset, expected 00000003", value));
+    wait_idle("tile after the write sweep");
+    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after the write sweep");
+    check_settled("after the write sweep");
+  endtask
+
+  // Configuration reset at offset clk cycles from the error's rise, with HALT_ON_ERROR set
+  task automatic cfg_reset_near_halt(input int offset, input longint delta);
+    cfu_tile failing;
+    cfu_tile after;
+    bit [31:0] value;
+    int started;
+    string what;
+
+    what = $sformatf("configuration reset %0d clk cycles from the rise", offset);
+    failing = case_named("error_col0", $sformatf("cfg_reset_%0d", offset));
+    restart_core(failing, 32'h3, value);
+    if (value !== 32'h3)
+      fail($sformatf("%s: CONTROL read %08h after the core reset, expected 00000003", what, value));
+    while (failing.loaded_cycle < 0)
+      @(posedge clk);
+    while (cycle < failing.loaded_cycle + delta + offset)
+      @(posedge clk);
+
+    after = case_named("spd_b", $sformatf("after_cfg_reset_%0d", offset));
+    wait_port_idle();
+    fork
+      pulse_cfg_reset(random_phase(CFG_PERIOD_NS), 1);
+      first_read_after_cfg_reset(ADDR_CONTROL, value);
+      begin
+        @(posedge cfg_rst_n);
+        started = tiles_started;
+        send(after);
+      end
+    join
+    if (value !== 32'h1)
+      fail($sformatf("%s: CONTROL read %08h in the first cycle after it, expected 00000001", what, value));
+    wait_cycles(3);
+    if (tiles_started != started + 1)
+      fail($sformatf("%s: the tile offered in the first cycle after it was not taken", what));
+
+    wait_cfg_cycles(30);
+    if (error !== 1)
+      fail($sformatf("%s: error port is 0", what));
+    reg_expect(ADDR_CONTROL, 32'h1, {what, ", CONTROL with the error shown"});
+    control_expect_after_write(32'h3, 32'h2, {what, ", HALT_ON_ERROR set again"});
+  endtask
+
+  // Core reset at offset clk cycles from the rise of the failing tile's error. The next tile
+  // is offered from the reset on.
+  task automatic core_reset_near_halt(input cfu_tile failing, input cfu_tile next, input int offset, input longint delta);
+    bit [31:0] value;
+    realtime since;
+    bit rose;
+    string what;
+
+    what = $sformatf("core reset %0d clk cycles from the rise", offset);
+    since = core_reset_at;
+    while (failing.loaded_cycle < 0)
+      @(posedge clk);
+    while (cycle < failing.loaded_cycle + delta + offset)
+      @(posedge clk);
+    wait_port_idle();
+    fork
+      pulse_core_reset(random_phase(period_ns));
+      begin
+        wait (!rst_n);
+        send(next);
+        @(posedge rst_n);
+        access_at_release(0, ADDR_CONTROL, 0, value);
+      end
+    join
+
+    rose = error_rose_at > since && error_rose_at < core_reset_at;
+    if (rose != (offset >= 0))
+      fail($sformatf("%s: error %0s before the reset, the bench expected otherwise", what, rose ? "rose" : "did not rise"));
+    if (!rose && value !== 32'h3)
+      fail($sformatf("%s: CONTROL read %08h with no error before the reset, expected 00000003", what, value));
+    if (rose && core_reset_at - error_rose_at > halt_bound_ns() && value !== 32'h2)
+      fail($sformatf("%s: CONTROL read %08h, expected the halt (00000002) %0.2f ns after the error rose", what, value,
+                     core_reset_at - error_rose_at));
+    if (value !== 32'h2 && value !== 32'h3)
+      fail($sformatf("%s: CONTROL read %08h in the first cycle after it", what, value));
+    $display("%s: CONTROL %08h after the reset", what, value);
+
+    // ENABLE written at once, while the shadow may still hold the error from before the reset
+    if (value === 32'h2) begin
+      if (tiles_started != 0)
+        fail($sformatf("%s: a tile started while the unit stayed halted", what));
+      control_expect_after_write(32'h3, 32'h3, {what, ", ENABLE written right after the core reset"});
+    end
+    wait_cfg_cycles(30);
+    reg_expect(ADDR_CONTROL, 32'h3, {what, ", CONTROL once the shadow is refilled"});
+  endtask
+
+  task automatic test_halt_reset();
+    cfu_tile failing;
+    cfu_tile next;
+    cfu_tile held;
+    bit [31:0] value;
+    realtime fell;
+    longint delta;
+    int offsets [$];
+    int started;
+
+    load_cases();
+    reg_write(ADDR_CONTROL, 32'h3);
+    started = tiles_started;
+
+    // Halted, with a tile waiting at the boundary
+    failing = case_named("error_col0", "reset_fails");
+    send(failing);
+    while (in_unit.size() == 0)
+      @(posedge clk);
+    watch_halt("failure before the resets", 32'h3, fell);
+    delta = error_rose_cycle - failing.loaded_cycle;
+    $display("error rises %0d clk cycles after the last beat of a tile failing at column 0", delta);
+    held = case_named("spd_a", "held_over_cfg_reset");
+    send(held);
+    wait_cycles(2);
+    enable_hold_check = 1;
+    stall_expected = 1;
+    wait_cycles(300);
+    if (tiles_started != started + 1)
+      fail("a tile started while the unit was halted");
+
+    // Configuration reset while halted. ENABLE is 1 from its first edge, so the tile starts
+    // during the reset.
+    wait_port_idle();
+    fork
+      pulse_cfg_reset(random_phase(CFG_PERIOD_NS), 1);
+      first_read_after_cfg_reset(ADDR_CONTROL, value);
+      begin
+        wait (!cfg_rst_n);
+        enable_hold_check = 0;
+        stall_expected = 0;
+        @(posedge cfg_rst_n);
+        if (tiles_started != started + 2)
+          fail("the held tile did not start during the configuration reset");
+      end
+    join
+    if (value !== 32'h1)
+      fail($sformatf("CONTROL read %08h in the first cycle after the configuration reset of a halted unit", value));
+    wait_cfg_cycles(30);
+    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after the configuration reset, with the error shown");
+
+    // Configuration resets around the rise
+    offsets = '{-60, 4, 24, 62};
+    foreach (offsets[n])
+      cfg_reset_near_halt(offsets[n], delta);
+
+    // Core reset while halted, with a tile offered from the reset on
+    held = case_named("spd_a", "held_over_core_reset");
+    wait_cycles(2);
+    enable_hold_check = 1;
+    stall_expected = 1;
+    wait_port_idle();
+    fork
+      pulse_core_reset(random_phase(period_ns));
+      begin
+        wait (!rst_n);
+        send(held);
+        wait_cfg_cycles(2);
+        reg_expect(ADDR_CONTROL, 32'h2, "CONTROL during the core reset of a halted unit");
+      end
+      begin
+        @(posedge rst_n);
+        access_at_release(0, ADDR_CONTROL, 0, value);
+        if (value !== 32'h2)
+          fail($sformatf("CONTROL read %08h in the first cycle after the core reset of a halted unit", value));
+      end
+    join
+    wait_cfg_cycles(40);
+    first_read_after_core_reset("core reset of a halted unit", 0);
+    reg_expect(ADDR_CONTROL, 32'h2, "CONTROL after the core reset of a halted unit");
+    if (tiles_started != 0)
+      fail("a tile started after the core reset of a halted unit");
+    enable_hold_check = 0;
+    stall_expected = 0;
+    control_expect_after_write(32'h3, 32'h3, "ENABLE written after the core reset");
+    wait_idle("tile held over the core reset");
+    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after the tile held over the core reset");
+
+    // The stale shadow halts nothing, and the first failure after the reset halts as usual
+    failing = case_named("error_col0", "stale_before");
+    send(failing);
+    while (in_unit.size() == 0)
+      @(posedge clk);
+    watch_halt("failure before the stale shadow", 32'h3, fell);
+    restart_core(case_named("error_col0", "stale_after"), 32'h3, value);
+    if (value !== 32'h3)
+      fail($sformatf("CONTROL read %08h right after ENABLE was written behind the core reset, expected 00000003", value));
+    watch_halt("first failure after the core reset", 32'h3, fell);
+
+    // ENABLE written during the core reset, with the error still in the shadow
+    next = case_named("spd_a", "flows_after_reset");
+    wait_port_idle();
+    fork
+      pulse_core_reset(random_phase(period_ns));
+      begin
+        wait (!rst_n);
+        send(next);
+        send(case_named("spd_b", "flows_second"));
+        // The shadow stops being live one cycle after the core reset is seen, which takes
+        // up to four cfg_clk edges, so the write lands at the sixth edge or later.
+        wait_cfg_cycles(5);
+        reg_write(ADDR_CONTROL, 32'h3);
+      end
+      begin
+        @(posedge rst_n);
+        access_at_release(0, ADDR_CONTROL, 0, value);
+        if (value !== 32'h3)
+          fail($sformatf("CONTROL read %08h in the first cycle after the core reset, expected 00000003", value));
+      end
+    join
+    while (in_unit.size() > 0 || send_queue.size() > 0 || sending_valid) begin
+      reg_expect(ADDR_CONTROL, 32'h3, "CONTROL while tiles flow after the core reset");
+      wait_cfg_cycles(random.range(20, 200));
+    end
+    wait_idle("tiles after the core reset");
+
+    // Core resets around the rise
+    offsets = '{-60, -3, 3, 10, 20, 35, 62};
+    failing = case_named("error_col0", "core_reset_first");
+    send(failing);
+    foreach (offsets[n]) begin
+      if (n + 1 < offsets.size())
+        next = case_named("error_col0", $sformatf("core_reset_%0d", n));
+      else
+        next = case_named("spd_b", "after_core_resets");
+      core_reset_near_halt(failing, next, offsets[n], delta);
+      failing = next;
+    end
+    wait_idle("tile after the core resets");
+    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after the core resets");
+    check_settled("after the reset test");
+  endtask
+
   // WATCHDOG
 
   initial begin : watchdog
@@ -2212,7 +2762,17 @@
     stall_expected = 0;
     enable_hold_check = 0;
     enable_model = 1;
+    enable_known = 1;
     enable_changed = 0;
+    halt_model = 0;
+    error_rose_at = -1.0e9;
+    error_rose_cycle = 0;
+    error_rises = 0;
+    rise_tiles_started = 0;
+    rise_send_beat = -1;
+    halt_count = 0;
+    halt_worst_ns = 0.0;
+    halt_worst_low_ns = 0.0;
     macros_armed = 0;
     foreach (macro_buffer[m]) begin
       macro_buffer[m] = 0;
@@ -2240,6 +2800,7 @@
     request_data = 0;
     response_data = 0;
     response_latency = 0;
+    response_edge = 0;
     port_active = 0;
     port_acknowledged = 0;
     port_timed = 0;
@@ -2330,6 +2891,17 @@
       "reset_cfg": test_reset_cfg();
       "reset_both": test_reset_both();
       "workload": test_workload();
+      "halt": test_halt();
+      "halt_reset": test_halt_reset();
+      // Two tests a run, since the sign-off bench takes at most twelve runs
+      "enable_halt_reset": begin
+        test_enable();
+        test_halt_reset();
+      end
+      "registers_halt": begin
+        test_registers();
+        test_halt();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2343,6 +2915,12 @@
     $display("%0d tiles checked, %0d clk cycles", tiles_total, cycle);
     $display("MIN_PIVOT read after %0d of %0d factorizations, %0d of them with one possible value, %0d cut by a core reset",
              min_checks, min_watch_queued, min_checks_exact, min_checks_cut);
+    if (halt_count > 0) begin
+      $display("halt latency over %0d halts: ENABLE read 0 at most %0.2f ns (%0.2f cfg_clk, %0.2f clk cycles) after the rise",
+               halt_count, halt_worst_ns, halt_worst_ns / CFG_PERIOD_NS, halt_worst_ns / period_ns);
+      $display("halt latency: ENABLE read 1 up to %0.2f ns after the rise, bound %0.2f ns", halt_worst_low_ns,
+               halt_bound_ns());
+    end
     if (!failed)
       $display("BENCH PASS");
     $finish;
