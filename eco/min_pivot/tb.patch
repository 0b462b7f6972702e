--- a/tb/cfu_tb.sv
+++ b/tb/cfu_tb.sv
@@ -16,7 +16,10 @@
   localparam bit [11:0] ADDR_ERROR_LAST = 12'h010;
   localparam bit [11:0] ADDR_TILE_COUNT = 12'h014;
   localparam bit [11:0] ADDR_TILE_CYCLES = 12'h018;
+  localparam bit [11:0] ADDR_MIN_PIVOT = 12'h01C;
+  localparam bit [11:0] ADDR_MIN_PIVOT_INFO = 12'h020;
   localparam bit [23:0] ID_NAME = 24'h434655;
+  localparam bit [3:0] ID_REVISION = 4'h1;
   localparam bit [31:0] STATUS_IN_RESET = 32'h0000_0008;
 
   // LIMITS OF THE CHECKS
@@ -31,6 +34,7 @@
   localparam int TILE_CYCLES_LANES4 = 14959;
   localparam int MACROS = 16;
   localparam longint GATE_CLOSE = 4;       // clk cycles for a macro gate to close after its buffer empties
+  localparam longint FACTOR_MARGIN = 300;  // clk cycles a factorization may end before its load plus TILE_CYCLES
 
   // PORTS
   logic clk;
@@ -156,6 +160,18 @@
   int failure_count;
   bit manual_records;
 
+  // SMALLEST PIVOT
+  cfu_tile numbered [int];      // tiles since rst_n by tile number
+  cfu_tile min_watch_queue [$]; // factored tiles whose registers are still to be read
+  bit min_watch_busy;
+  int min_watch_queued;
+  int min_checks;
+  int min_checks_exact;
+  int min_checks_cut;
+  int core_generation;          // core resets asserted so far
+  realtime core_reset_at;
+  longint min_pivot_lag;        // clk cycles for a factorization's end to reach the shadows
+
   // BENCH STATE, CONFIGURATION SIDE
   int cfg_fall_edges;
   int cfg_rise_edges;
@@ -172,6 +188,7 @@
   core_state_t state_log [$];
 
   // CASE FILES
+  string cases_folder;
   cfu_tile case_tiles [$];
   bit [255:0] file_beats [512];
 
@@ -251,11 +268,16 @@
     latest_tile = 0;
     latest_column = 0;
     failure_count = 0;
+    numbered.delete();
+    min_checks_cut += min_watch_queue.size();
+    min_watch_queue.delete();
   endfunction
 
   task automatic assert_core_reset();
     clear_of_sampling();
     rst_n = 0;
+    core_generation++;
+    core_reset_at = $realtime;
     core_fall_edges = 0;
     core_rise_edges = 0;
     flush_core_model();
@@ -339,6 +361,9 @@
       fail("tile in accepted a beat that was not offered");
     if (send_beat == 0) begin
       sending.number = tiles_started;
+      sending.loaded_cycle = -1;
+      sending.first_out_cycle = -1;
+      numbered[sending.number] = sending;
       tiles_started = (tiles_started + 1) % 65536;
       in_unit.push_back(sending);
       if (sending.error_column >= 0)
@@ -350,6 +375,7 @@
     send_beat++;
     if (send_beat == BEATS) begin
       loaded_tiles++;
+      sending.loaded_cycle = cycle;
       sending = null;
       sending_valid = 0;
       send_beat = 0;
@@ -412,6 +438,15 @@
       fail("tout_valid is 1 with no tile in the unit");
     if (tout_valid && loaded_tiles == 0)
       fail("tout_valid is 1 before the tile's last input beat was accepted");
+    // Nested, because the simulator evaluates every term of a conjunction
+    if (tout_valid === 1 && in_unit.size() > 0 && out_beat == 0) begin
+      tile = in_unit[0];
+      if (tile.first_out_cycle < 0) begin
+        tile.first_out_cycle = cycle;
+        min_watch_queue.push_back(tile);
+        min_watch_queued++;
+      end
+    end
     if (!(tout_valid && tout_ready))
       return;
 
@@ -764,6 +799,13 @@
       cfg_rise_edges++;
   endfunction
 
+  // The port is marked busy before the edge, in the same step as the test that found it
+  // free, because the smallest-pivot reads run beside the tests and the poller.
+  task automatic claim_port();
+    reg_port_busy = 1;
+    @(posedge cfg_clk);
+  endtask
+
   // With back_to_back the request follows the last acknowledge at once, and
   // with immediate it is driven now rather than after the next edge.
   task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
@@ -772,7 +814,7 @@
     if (!back_to_back && !immediate) begin
       while (reg_port_busy || port_active)
         @(posedge cfg_clk);
-      @(posedge cfg_clk);
+      claim_port();
     end
     reg_port_busy = 1;
     request_write = write;
@@ -798,7 +840,7 @@
   task automatic reg_start(input bit write, input bit [11:0] address, input bit [31:0] data);
     while (reg_port_busy || port_active)
       @(posedge cfg_clk);
-    @(posedge cfg_clk);
+    claim_port();
     reg_port_busy = 1;
     request_write = write;
     request_address = address;
@@ -849,6 +891,191 @@
     return {8'b0, 16'(latest_tile), 2'b0, 6'(latest_column)};
   endfunction
 
+  // SMALLEST PIVOT CHECKS
+
+  function automatic bit [31:0] min_pivot_info_of(cfu_tile tile);
+    return {8'b0, 16'(tile.number), 2'b0, 6'(tile.min_column)};
+  endfunction
+
+  // Values of the newest tile in an idle unit, 0 with none since rst_n
+  function automatic bit [31:0] settled_min_pivot();
+    cfu_tile tile;
+    if (!numbered.exists(tiles_started - 1))
+      return 0;
+    tile = numbered[tiles_started - 1];
+    return tile.min_pivot;
+  endfunction
+
+  function automatic bit [31:0] settled_min_pivot_info();
+    cfu_tile tile;
+    if (!numbered.exists(tiles_started - 1))
+      return 0;
+    tile = numbered[tiles_started - 1];
+    return min_pivot_info_of(tile);
+  endfunction
+
+  // Newest tile that the shadows must show by the given cycle, -1 for the reset value
+  function automatic int min_pivot_oldest(longint at);
+    cfu_tile tile;
+    for (int n = tiles_started - 1; n >= 0; n--)
+      if (numbered.exists(n)) begin
+        tile = numbered[n];
+        if (tile.first_out_cycle >= 0 && tile.first_out_cycle <= at - min_pivot_lag)
+          return n;
+      end
+    return -1;
+  endfunction
+
+  // Newest tile whose factorization may have ended by the given cycle, -1 for none. A
+  // factorization starts once the tile is loaded and the one before has ended, which is
+  // before that one's first result beat.
+  function automatic int min_pivot_newest(longint at);
+    cfu_tile tile;
+    cfu_tile previous;
+    longint start;
+    for (int n = tiles_started - 1; n >= 0; n--)
+      if (numbered.exists(n)) begin
+        tile = numbered[n];
+        if (tile.first_out_cycle >= 0)
+          return n;
+        if (tile.loaded_cycle >= 0) begin
+          start = tile.loaded_cycle;
+          if (numbered.exists(n - 1)) begin
+            previous = numbered[n - 1];
+            if (previous.first_out_cycle < 0)
+              continue;
+            if (previous.first_out_cycle > start)
+              start = previous.first_out_cycle;
+          end
+          if (at - start >= tile_cycles - FACTOR_MARGIN)
+            return n;
+        end
+      end
+    return -1;
+  endfunction
+
+  // One register, or with both set the INFO and MIN_PIVOT of one factorization, against
+  // the tiles from low to high and the reset value when low is -1
+  function automatic bit min_pivot_allowed(bit check_info, bit [31:0] info, bit check_value, bit [31:0] value,
+                                           int low, int high);
+    cfu_tile tile;
+    if (low < 0 && (!check_info || info == 0) && (!check_value || value == 0))
+      return 1;
+    for (int n = (low < 0 ? 0 : low); n <= high; n++)
+      if (numbered.exists(n)) begin
+        tile = numbered[n];
+        if ((!check_info || info == min_pivot_info_of(tile)) && (!check_value || value == tile.min_pivot))
+          return 1;
+      end
+    return 0;
+  endfunction
+
+  function automatic string min_pivot_choices(int low, int high);
+    cfu_tile tile;
+    string text;
+    text = low < 0 ? "00000000/00000000 (reset)" : "";
+    for (int n = (low < 0 ? 0 : low); n <= high; n++)
+      if (numbered.exists(n)) begin
+        tile = numbered[n];
+        text = {text, text.len() > 0 ? " or " : "",
+                $sformatf("%08h/%08h (tile %0d, %s)", min_pivot_info_of(tile), tile.min_pivot, n, tile.name)};
+      end
+    return text;
+  endfunction
+
+  // MIN_PIVOT_INFO, MIN_PIVOT and MIN_PIVOT_INFO back to back. Each read must show a
+  // factorization that the shadows may hold, and with equal INFO reads MIN_PIVOT must
+  // belong to that one. done is 0 when a reset cut the reads, and exact is 1 when only
+  // one factorization was possible.
+  task automatic check_min_pivot(input string what, input bit require_exact, output bit done, output bit exact);
+    bit [11:0] addresses [3];
+    bit [31:0] values [3];
+    int low [3];
+    int high [3];
+    int latency;
+    int generation;
+    realtime start;
+
+    addresses = '{ADDR_MIN_PIVOT_INFO, ADDR_MIN_PIVOT, ADDR_MIN_PIVOT_INFO};
+    generation = core_generation;
+    start = $realtime;
+    done = 0;
+    exact = 1;
+    for (int k = 0; k < 3; k++) begin
+      low[k] = min_pivot_oldest(cycle);
+      reg_access(0, addresses[k], 0, values[k], latency, k > 0, k < 2);
+      high[k] = min_pivot_newest(cycle);
+      if (latency < 0)
+        return;
+    end
+
+    // A read soon after rst_n falls may still show the state before the reset.
+    if (core_generation != generation || start - core_reset_at < 5.0 * CFG_PERIOD_NS)
+      return;
+    done = 1;
+
+    for (int k = 0; k < 3; k++) begin
+      if (low[k] != high[k])
+        exact = 0;
+      if (!min_pivot_allowed(k != 1, values[k], k == 1, values[k], low[k], high[k]))
+        fail($sformatf("%s: %s read %08h, expected INFO/MIN_PIVOT of %s", what,
+                       k == 1 ? "MIN_PIVOT" : "MIN_PIVOT_INFO", values[k], min_pivot_choices(low[k], high[k])));
+    end
+    if (values[0] == values[2] && !min_pivot_allowed(1, values[0], 1, values[1], low[0], high[2]))
+      fail($sformatf("%s: MIN_PIVOT read %08h between two MIN_PIVOT_INFO reads of %08h, expected %s", what,
+                     values[1], values[0], min_pivot_choices(low[0], high[2])));
+    if (require_exact && !exact)
+      fail($sformatf("%s: MIN_PIVOT checked while a factorization was still ending", what));
+  endtask
+
+  // After each factorization the registers are read once the snapshot has had time to
+  // reach the shadows, in the tests' traffic.
+  task automatic run_min_pivot_watch();
+    cfu_tile tile;
+    bit done;
+    bit exact;
+    int generation;
+    forever begin
+      min_watch_busy = 0;
+      while (min_watch_queue.size() == 0)
+        @(posedge cfg_clk);
+      min_watch_busy = 1;
+      tile = min_watch_queue.pop_front();
+      generation = core_generation;
+      while (cycle < tile.first_out_cycle + min_pivot_lag && core_generation == generation)
+        @(posedge clk);
+      done = 0;
+      exact = 0;
+      if (core_generation == generation)
+        check_min_pivot($sformatf("after the factorization of tile %0d (%s)", tile.number, tile.name), 0, done, exact);
+      if (!done)
+        min_checks_cut++;
+      else
+        min_checks++;
+      if (done && exact)
+        min_checks_exact++;
+    end
+  endtask
+
+  task automatic wait_min_pivot_watch(input string what);
+    int waited;
+    waited = 0;
+    while (min_watch_queue.size() > 0 || min_watch_busy) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 100000)
+        fail($sformatf("%s: MIN_PIVOT reads still pending after %0d cycles", what, waited));
+    end
+  endtask
+
+  task automatic check_min_pivot_settled(input string what);
+    bit done;
+    bit exact;
+    check_min_pivot(what, 1, done, exact);
+    if (!done)
+      fail($sformatf("%s: MIN_PIVOT reads cut by a reset", what));
+  endtask
+
   // Registers of a unit that has been idle long enough for its snapshot to settle
   task automatic check_settled(input string what);
     bit [31:0] value;
@@ -865,6 +1092,7 @@
       fail($sformatf("%s: TILE_CYCLES is %0d with no tile since the core reset", what, value));
     if (tiles_completed > 0 && value !== tile_cycles)
       fail($sformatf("%s: TILE_CYCLES is %0d, expected %0d", what, value, tile_cycles));
+    check_min_pivot_settled({what, ", MIN_PIVOT"});
   endtask
 
   // A shadow register may lag the core, but only by one snapshot
@@ -928,6 +1156,7 @@
     end
     repeat (int'(LEVEL_LAG) + 2)
       @(posedge clk);
+    wait_min_pivot_watch(what);
   endtask
 
   task automatic wait_cycles(int count);
@@ -968,22 +1197,22 @@
     int column;
     cfu_tile tile;
 
-    manifest = $fopen("tests/cases/manifest.txt", "r");
+    manifest = $fopen({cases_folder, "/manifest.txt"}, "r");
     if (manifest == 0)
-      fail("cannot open tests/cases/manifest.txt");
+      fail($sformatf("cannot open %s/manifest.txt", cases_folder));
     while ($fgets(line, manifest) > 0) begin
       if ($sscanf(line, "%s %d", name, column) != 2)
         continue;
       tile = new(name);
-      read_case_file({"tests/cases/", name, ".in.hex"});
+      read_case_file({cases_folder, "/", name, ".in.hex"});
       for (int k = 0; k < BEATS; k++)
         tile.set_input_beat(k, file_beats[k]);
       tile.factor();
-      read_case_file({"tests/cases/", name, ".out.hex"});
+      read_case_file({cases_folder, "/", name, ".out.hex"});
       for (int k = 0; k < BEATS; k++)
         if (file_beats[k] !== tile.expected[k]) begin
           report_beat_mismatch(tile, k, file_beats[k]);
-          fail($sformatf("bench model and tests/cases/%s.out.hex differ at beat %0d", name, k));
+          fail($sformatf("bench model and %s/%s.out.hex differ at beat %0d", cases_folder, name, k));
         end
       if (tile.error_column != column)
         fail($sformatf("bench model puts the first failing pivot of %s at %0d, the manifest at %0d",
@@ -992,9 +1221,50 @@
     end
     $fclose(manifest);
     if (case_tiles.size() == 0)
-      fail("tests/cases/manifest.txt lists no cases");
+      fail($sformatf("%s/manifest.txt lists no cases", cases_folder));
+    load_min_pivots();
   endtask
 
+  // The reference model's smallest pivot of every case against the bench model's
+  task automatic load_min_pivots();
+    int file;
+    int found;
+    int listed;
+    string name;
+    bit [31:0] value;
+    int column;
+
+    file = $fopen({cases_folder, "/min_pivot.txt"}, "r");
+    if (file == 0) begin
+      fail($sformatf("cannot open %s/min_pivot.txt", cases_folder));
+      return;
+    end
+    listed = 0;
+    while ($fscanf(file, "%s %h %d", name, value, column) == 3) begin
+      listed++;
+      found = 0;
+      foreach (case_tiles[n])
+        if (case_tiles[n].name == name) begin
+          found = 1;
+          if (case_tiles[n].min_pivot !== value || case_tiles[n].min_column != column)
+            fail($sformatf("bench model gives %s MIN_PIVOT %08h at column %0d, min_pivot.txt %08h at %0d",
+                           name, case_tiles[n].min_pivot, case_tiles[n].min_column, value, column));
+        end
+      if (!found)
+        fail($sformatf("min_pivot.txt names %s, which the manifest does not list", name));
+    end
+    $fclose(file);
+    if (listed != case_tiles.size())
+      fail($sformatf("min_pivot.txt lists %0d cases, the manifest %0d", listed, case_tiles.size()));
+  endtask
+
+  function automatic string parent_folder(string path);
+    for (int k = path.len() - 1; k > 0; k--)
+      if (path[k] == "/")
+        return path.substr(0, k - 1);
+    return ".";
+  endfunction
+
   task automatic read_case_file(input string path);
     int file;
     file = $fopen(path, "r");
@@ -1039,6 +1309,14 @@
     tile = maker.flush_product("flush_product");
     send(tile);
 
+    // equal smallest pivots, the lower column kept
+    columns = '{3, 22, 47};
+    pivots = '{32'h3E80_0001, 32'h3E80_0000, 32'h3E80_0000};
+    tile = maker.pivots("tied_pivots", columns, pivots);
+    if (tile.min_pivot != 32'h3E80_0000 || tile.min_column != 22)
+      fail($sformatf("tied_pivots has its smallest pivot %08h at column %0d", tile.min_pivot, tile.min_column));
+    send(tile);
+
     wait_idle("directed tiles");
     check_settled("after the directed tiles");
   endtask
@@ -1115,6 +1393,8 @@
     reg_expect(ADDR_ERROR_INFO, error_info_model(), {what, ", ERROR_INFO"});
     reg_expect(ADDR_ERROR_LAST, error_last_model(), {what, ", ERROR_LAST"});
     reg_expect(ADDR_STATUS, status_model(), {what, ", STATUS"});
+    if (unit_idle())
+      check_min_pivot_settled({what, ", MIN_PIVOT"});
   endtask
 
   // ERROR_INFO read back to back while a failure is recorded. Each read must show
@@ -1266,21 +1546,128 @@
     check_settled("after the clear sequence");
   endtask
 
+  // A write to a read-only register is acknowledged at once and changes nothing.
+  task automatic write_read_only(input bit [11:0] address, input bit [31:0] data);
+    bit [31:0] ignored;
+    int latency;
+    reg_access(1, address, data, ignored, latency);
+    if (latency != 1)
+      fail($sformatf("write to the read-only address %03h took %0d cycles, expected 1", address, latency));
+  endtask
+
+  // Held in the core reset, MIN_PIVOT and MIN_PIVOT_INFO read 0 at once
+  task automatic read_min_pivot_in_core_reset();
+    bit [31:0] value;
+    int latency;
+    bit [11:0] addresses [2];
+
+    addresses = '{ADDR_MIN_PIVOT, ADDR_MIN_PIVOT_INFO};
+    wait_cfg_cycles(random.range(0, 7));
+    @(posedge clk);
+    #(random_phase(period_ns));
+    assert_core_reset();
+    wait_cfg_cycles(6);
+    reg_access(0, ADDR_STATUS, 0, value, latency);
+    if (value !== STATUS_IN_RESET)
+      fail($sformatf("STATUS is %08h six cfg_clk cycles into the core reset", value));
+    foreach (addresses[n]) begin
+      reg_access(0, addresses[n], 0, value, latency);
+      if (value !== 0 || latency != 1)
+        fail($sformatf("address %03h read %08h after %0d cycles in the core reset, expected 0 after 1",
+                       addresses[n], value, latency));
+    end
+    release_core_reset();
+  endtask
+
+  // INFO and MIN_PIVOT read in turn, back to back, from before the end of the tile's
+  // factorization to after it. Each read shows the old or the new factorization whole,
+  // never the old one after the new, and a MIN_PIVOT read between two equal INFO reads
+  // belongs to the factorization they name.
+  task automatic watch_min_pivot_update(input cfu_tile tile, input int phase);
+    bit [31:0] old_info;
+    bit [31:0] old_value;
+    bit [31:0] new_info;
+    bit [31:0] new_value;
+    bit [31:0] info_before;
+    bit [31:0] info_after;
+    bit [31:0] value;
+    int latency;
+    bit new_seen;
+    int settled;
+    int straddles;
+    int reads;
+
+    old_info = settled_min_pivot_info();
+    old_value = settled_min_pivot();
+    send(tile);
+    while (tile.loaded_cycle < 0)
+      @(posedge clk);
+    new_info = min_pivot_info_of(tile);
+    new_value = tile.min_pivot;
+    if (new_value == old_value || new_info == old_info)
+      fail($sformatf("%s: the tiles read across the update have the same MIN_PIVOT %08h or INFO %08h", tile.name,
+                     new_value, new_info));
+    wait_cycles(tile_cycles - FACTOR_MARGIN);
+    wait_cfg_cycles(phase);
+
+    reg_access(0, ADDR_MIN_PIVOT_INFO, 0, info_before, latency, 0, 1);
+    if (info_before !== old_info)
+      fail($sformatf("%s: MIN_PIVOT_INFO read %08h before the update, expected %08h", tile.name, info_before, old_info));
+    new_seen = 0;
+    settled = 0;
+    straddles = 0;
+    reads = 0;
+    while (settled < 3 && reads < 600) begin
+      reg_access(0, ADDR_MIN_PIVOT, 0, value, latency, 1, 1);
+      reg_access(0, ADDR_MIN_PIVOT_INFO, 0, info_after, latency, 1, 1);
+      reads++;
+      if (value !== old_value && value !== new_value)
+        fail($sformatf("%s: MIN_PIVOT read %08h across the update, expected %08h or %08h", tile.name, value,
+                       old_value, new_value));
+      if (info_after !== old_info && info_after !== new_info)
+        fail($sformatf("%s: MIN_PIVOT_INFO read %08h across the update, expected %08h or %08h", tile.name,
+                       info_after, old_info, new_info));
+      if (info_before === info_after && value !== (info_after === new_info ? new_value : old_value))
+        fail($sformatf("%s: MIN_PIVOT read %08h between two MIN_PIVOT_INFO reads of %08h", tile.name, value,
+                       info_after));
+      if (new_seen && (value === old_value || info_after === old_info))
+        fail($sformatf("%s: MIN_PIVOT %08h, MIN_PIVOT_INFO %08h read after the new values had been seen",
+                       tile.name, value, info_after));
+      if (info_before !== info_after)
+        straddles++;
+      if (value === new_value || info_after === new_info)
+        new_seen = 1;
+      settled = (info_before === new_info && value === new_value && info_after === new_info) ? settled + 1 : 0;
+      info_before = info_after;
+    end
+    reg_port_busy = 0;
+    if (settled < 3)
+      fail($sformatf("%s: MIN_PIVOT did not settle on %08h within %0d reads", tile.name, new_value, 2 * reads));
+    $display("%s: %0d read pairs across the update from phase %0d, %0d with the INFO reads apart",
+             tile.name, reads, phase, straddles);
+  endtask
+
   task automatic test_registers();
     bit [11:0] unmapped [$];
     bit [31:0] value;
     int latency;
+    cfu_tile tile;
 
     reg_access(0, ADDR_ID, 0, value, latency);
     if (value !== id_value)
       fail($sformatf("ID is %08h, expected %08h", value, id_value));
     reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after reset");
+    if (value[7:4] !== ID_REVISION || value[3:0] !== 4'(lanes))
+      fail($sformatf("ID is %08h, revision %0d and lanes %0d expected", value, ID_REVISION, lanes));
     check_settled("after reset");
     reg_expect(ADDR_TILE_CYCLES, 0, "TILE_CYCLES after reset");
+    reg_expect(ADDR_MIN_PIVOT, 0, "MIN_PIVOT after reset");
+    reg_expect(ADDR_MIN_PIVOT_INFO, 0, "MIN_PIVOT_INFO after reset");
 
     unmapped = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00A, 12'h00B,
-                 12'h00D, 12'h012, 12'h017, 12'h019, 12'h01B, 12'h01C, 12'h020, 12'h024, 12'h040,
-                 12'h080, 12'h104, 12'h204, 12'h404, 12'h804, 12'hFFC, 12'hFFF};
+                 12'h00D, 12'h012, 12'h017, 12'h019, 12'h01B, 12'h01D, 12'h01E, 12'h01F, 12'h021,
+                 12'h022, 12'h023, 12'h024, 12'h028, 12'h03C, 12'h040, 12'h05C, 12'h060, 12'h080,
+                 12'h104, 12'h11C, 12'h120, 12'h204, 12'h404, 12'h804, 12'h81C, 12'hFFC, 12'hFFF};
     foreach (unmapped[n])
       reg_expect(unmapped[n], 0, "unmapped or misaligned address");
     foreach (unmapped[n])
@@ -1291,6 +1678,10 @@
     reg_write(ADDR_ERROR_LAST, 32'hFFFF_FFFF);
     reg_write(ADDR_TILE_COUNT, 32'hFFFF_FFFF);
     reg_write(ADDR_TILE_CYCLES, 32'hFFFF_FFFF);
+    write_read_only(ADDR_MIN_PIVOT, 32'hFFFF_FFFF);
+    write_read_only(ADDR_MIN_PIVOT_INFO, 32'hFFFF_FFFF);
+    reg_expect(ADDR_MIN_PIVOT, 0, "MIN_PIVOT after a write");
+    reg_expect(ADDR_MIN_PIVOT_INFO, 0, "MIN_PIVOT_INFO after a write");
     reg_expect(ADDR_ID, id_value, "ID after a write");
     foreach (unmapped[n])
       reg_expect(unmapped[n], 0, "unmapped address after writes");
@@ -1314,6 +1705,33 @@
     wait_idle("counted tiles");
     check_settled("after two tiles");
     reg_expect(ADDR_TILE_COUNT, 2, "TILE_COUNT");
+
+    // Writes to MIN_PIVOT and MIN_PIVOT_INFO, and reads while the core is in reset
+    write_read_only(ADDR_MIN_PIVOT, 32'h0000_0000);
+    write_read_only(ADDR_MIN_PIVOT_INFO, 32'h0000_0000);
+    write_read_only(ADDR_MIN_PIVOT, random.word());
+    write_read_only(ADDR_MIN_PIVOT_INFO, random.word());
+    check_min_pivot_settled("after writes to MIN_PIVOT and MIN_PIVOT_INFO");
+    read_min_pivot_in_core_reset();
+    first_read_after_core_reset("after the reads in the core reset", 0);
+
+    // Reads across the update, one cfg_clk phase at a time, and in a core reset after
+    // every other tile
+    for (int phase = 0; phase < 4; phase++) begin
+      if (phase % 2 == 1) begin
+        read_min_pivot_in_core_reset();
+        first_read_after_core_reset($sformatf("after the reads in the core reset, phase %0d", phase), 0);
+      end
+      case (phase)
+        0: tile = maker.pivots("update_min_normal", '{6}, '{32'h0080_0000});
+        1: tile = maker.pivots("update_tie", '{13, 50}, '{32'h3E80_0000, 32'h3E80_0000});
+        2: tile = failing_tile("update_fails_at_0", 0, 32'h8000_0000);
+        default: tile = maker.pivots("update_eighth", '{40}, '{32'h3E00_0000});
+      endcase
+      watch_min_pivot_update(tile, phase);
+      wait_idle("tile read across its update");
+    end
+    check_settled("after the reads across the update");
     for (int n = 0; n < 40; n++) begin
       value = random.word();
       reg_write(12'(random.word()) | 12'h020, value);
@@ -1449,6 +1867,37 @@
     reg_expect(ADDR_ERROR_INFO, 0, {what, ", ERROR_INFO"});
     reg_expect(ADDR_ERROR_LAST, 0, {what, ", ERROR_LAST"});
     reg_expect(ADDR_TILE_COUNT, 0, {what, ", TILE_COUNT"});
+    reg_expect(ADDR_MIN_PIVOT, 0, {what, ", MIN_PIVOT"});
+    reg_expect(ADDR_MIN_PIVOT_INFO, 0, {what, ", MIN_PIVOT_INFO"});
+  endtask
+
+  // After a core reset the registers read 0 until the next factorization ends, and
+  // then that tile's values. Reads go on through the first tile's load and factorization.
+  task automatic watch_first_factorization(input string what);
+    bit done;
+    bit exact;
+    int checks;
+    int waited;
+
+    checks = 0;
+    waited = 0;
+    while (min_pivot_oldest(cycle) < 0) begin
+      check_min_pivot({what, ", MIN_PIVOT before the first factorization"}, 0, done, exact);
+      if (!done)
+        fail($sformatf("%s: MIN_PIVOT reads cut by a reset", what));
+      checks++;
+
+      // back to back once the factorization may be ending
+      if (min_pivot_newest(cycle) < 0)
+        wait_cfg_cycles(random.range(0, 12));
+      waited++;
+      if (waited > 20000)
+        fail($sformatf("%s: no factorization ended after the core reset", what));
+    end
+    if (checks == 0)
+      fail($sformatf("%s: MIN_PIVOT not read before the first factorization ended", what));
+    check_min_pivot_settled({what, ", MIN_PIVOT after the first factorization"});
+    $display("%s: %0d MIN_PIVOT checks before the first factorization", what, checks);
   endtask
 
   // Reads and a clear while rst_n is low, answered at once
@@ -1462,6 +1911,10 @@
     reg_access(1, ADDR_STATUS, 0, value, latency, 1, 0);
     if (latency != 1)
       fail($sformatf("%s: clear during the core reset took %0d cycles", what, latency));
+
+    // 0 in the reset, and 0 after it until a factorization ends
+    reg_expect(ADDR_MIN_PIVOT, 0, {what, ", MIN_PIVOT in or right after the core reset"});
+    reg_expect(ADDR_MIN_PIVOT_INFO, 0, {what, ", MIN_PIVOT_INFO in or right after the core reset"});
   endtask
 
   task automatic core_reset_in_traffic(input string point, input cfu_tile after);
@@ -1477,6 +1930,7 @@
       end
     join
     first_read_after_core_reset(point);
+    watch_first_factorization({"after the core reset ", point});
     wait_idle({"first tile after the core reset ", point});
     check_settled({"after the core reset ", point});
   endtask
@@ -1559,8 +2013,8 @@
   endtask
 
   task automatic test_reset_cfg();
-    bit [11:0] addresses [4];
-    bit [31:0] expected [4];
+    bit [11:0] addresses [6];
+    bit [31:0] expected [6];
     bit [31:0] value;
     int pick;
 
@@ -1592,13 +2046,15 @@
     wait_idle("tile after ENABLE was reset");
 
     // Sweep across a stale clear, one clk cycle a step
-    addresses = '{ADDR_STATUS, ADDR_ERROR_INFO, ADDR_ID, ADDR_CONTROL};
+    addresses = '{ADDR_STATUS, ADDR_ERROR_INFO, ADDR_ID, ADDR_CONTROL, ADDR_MIN_PIVOT, ADDR_MIN_PIVOT_INFO};
     for (int step = 0; step < 64; step++) begin
       expected[0] = status_model();
       expected[1] = error_info_model();
       expected[2] = id_value;
       expected[3] = 32'h1;
-      pick = step % 4;
+      expected[4] = settled_min_pivot();
+      expected[5] = settled_min_pivot_info();
+      pick = step % 6;
       cut_clear(latest_tile + 7, period_ns * step + 0.3 * random.uniform(), 0, addresses[pick], value);
       if (value !== expected[pick])
         fail($sformatf("clear sweep step %0d: address %03h read %08h in the first cycle after the reset, expected %08h",
@@ -1790,6 +2246,16 @@
     request_abandoned = 0;
     next_core_edge = 0;
     next_cfg_edge = 0;
+    numbered.delete();
+    min_watch_queue.delete();
+    min_watch_busy = 0;
+    min_watch_queued = 0;
+    min_checks = 0;
+    min_checks_exact = 0;
+    min_checks_cut = 0;
+    core_generation = 0;
+    core_reset_at = -1.0e9;
+    min_pivot_lag = 0;
   endfunction
 
   // MAIN
@@ -1804,11 +2270,16 @@
       period_ns = 0.833;
     if (!$value$plusargs("lanes=%d", lanes))
       lanes = 8;
+
+    // The cases beside this copy of the bench, since a patched copy comes with its own
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = {parent_folder(parent_folder(`__FILE__)), "/tests/cases"};
     if (lanes != 8 && lanes != 4)
       fail($sformatf("+lanes=%0d names no size of the unit", lanes));
-    id_value = {ID_NAME, 8'(lanes)};
+    id_value = {ID_NAME, ID_REVISION, 4'(lanes)};
 
     tile_cycles = lanes == 8 ? TILE_CYCLES_LANES8 : TILE_CYCLES_LANES4;
+    min_pivot_lag = longint'($ceil(SNAPSHOT_AGE_NS / period_ns));
     random = new(longint'(seed));
     maker = new(random);
     if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns))
@@ -1835,6 +2306,7 @@
       run_core_clock();
       run_cfg_clock();
       run_poller();
+      run_min_pivot_watch();
     join_none
 
     // Power-on reset, both domains from time 0, judged once it has acted
@@ -1863,7 +2335,14 @@
 
     if (!unit_idle())
       fail("tiles still pending at the end of the run");
+    if (min_watch_queue.size() > 0 || min_watch_busy)
+      fail("MIN_PIVOT reads still pending at the end of the run");
+    if (min_checks + min_checks_cut != min_watch_queued)
+      fail($sformatf("%0d factorizations ended, but %0d had their MIN_PIVOT read and %0d were cut by a reset",
+                     min_watch_queued, min_checks, min_checks_cut));
     $display("%0d tiles checked, %0d clk cycles", tiles_total, cycle);
+    $display("MIN_PIVOT read after %0d of %0d factorizations, %0d of them with one possible value, %0d cut by a core reset",
+             min_checks, min_watch_queued, min_checks_exact, min_checks_cut);
     if (!failed)
       $display("BENCH PASS");
     $finish;
--- a/tb/cfu_tb_model.sv
+++ b/tb/cfu_tb_model.sv
@@ -31,6 +31,13 @@
       return x;
     endfunction
 
+    // Positive and not NaN after the flush, +inf included
+    static function bit pivot_passes(bit [31:0] x_in);
+      bit [31:0] x;
+      x = flush(x_in);
+      return !x[31] && x[30:23] != 0 && !is_nan(x);
+    endfunction
+
     // The value is magnitude * 2^scale, magnitude nonzero. The significand is
     // rounded to 24 bits first, and only then is the exponent range applied.
     static function bit [31:0] round(bit sign, bit [127:0] magnitude, int scale);
@@ -262,14 +269,22 @@
     bit [31:0] l [64][64];
     bit [255:0] expected [512];
     int error_column;
+    bit [31:0] min_pivot;       // MIN_PIVOT after this tile's factorization
+    int min_column;
     int number;
+    longint loaded_cycle;       // cycle of the last input beat, -1 before
+    longint first_out_cycle;    // cycle of the first result beat offered, -1 before
     int size;                   // a variable, so that loops over it are not unrolled
 
     function new(string tile_name);
       name = tile_name;
       size = 64;
       error_column = -1;
+      min_pivot = FP_QNAN;
+      min_column = 0;
       number = -1;
+      loaded_cycle = -1;
+      first_out_cycle = -1;
       for (int i = 0; i < size; i++)
         for (int j = 0; j < size; j++)
           a[i][j] = 0;
@@ -286,6 +301,8 @@
       for (int k = 0; k < 8 * size; k++)
         tile.expected[k] = expected[k];
       tile.error_column = error_column;
+      tile.min_pivot = min_pivot;
+      tile.min_column = min_column;
       return tile;
     endfunction
 
@@ -333,18 +350,31 @@
     endfunction
 
     function void factor();
+      bit [31:0] pivot;
       bit [31:0] scale;
       bit pivot_error;
+      bit passed;
 
       error_column = -1;
+      min_pivot = FP_QNAN;
+      min_column = 0;
+      passed = 0;
       for (int i = 0; i < size; i++)
         for (int j = 0; j < size; j++)
           l[i][j] = 0;
 
       for (int j = 0; j < size; j++) begin
-        scale = cfu_fp::rsqrt(cfu_fp::sub(a[j][j], reduction(j, j)), pivot_error);
+        pivot = cfu_fp::flush(cfu_fp::sub(a[j][j], reduction(j, j)));
+        scale = cfu_fp::rsqrt(pivot, pivot_error);
         if (pivot_error && error_column < 0)
           error_column = j;
+
+        // smallest passing pivot, lowest column on ties
+        if (cfu_fp::pivot_passes(pivot) && (!passed || pivot < min_pivot)) begin
+          min_pivot = pivot;
+          min_column = j;
+          passed = 1;
+        end
         for (int i = j; i < size; i++)
           l[i][j] = cfu_fp::mul(cfu_fp::sub(a[i][j], reduction(i, j)), scale);
       end
