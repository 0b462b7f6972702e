--- a/rtl/cfu.sv
+++ b/rtl/cfu.sv
@@ -149,6 +149,9 @@
   // ENGINE
   logic [1:0] err_valid;
   logic [5:0] err_column;
+  logic        min_found;
+  logic [30:0] min_value;
+  logic [5:0]  min_column;
   /* verilator lint_off UNUSEDSIGNAL */
   logic       engine_busy;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -169,6 +172,9 @@
     .fac_done  (fac_done),
     .err_valid (err_valid),
     .err_column(err_column),
+    .min_found (min_found),
+    .min_value (min_value),
+    .min_column(min_column),
     .busy      (engine_busy)
   );
 
@@ -189,6 +195,9 @@
   logic [15:0] snapshot_latest_tile;
   logic [31:0] snapshot_tile_count;
   logic [31:0] snapshot_tile_cycles;
+  logic [30:0] snapshot_min_pivot;
+  logic [5:0]  snapshot_min_column;
+  logic [15:0] snapshot_min_tile;
   logic        snapshot_clear_applied;
 
   cfu_status u_status (
@@ -203,6 +212,9 @@
     .bank_we               (bank_we),
     .err_valid             (err_valid),
     .err_column            (err_column),
+    .min_found             (min_found),
+    .min_value             (min_value),
+    .min_column            (min_column),
     .done                  (done),
     .error                 (error),
     .enable                (enable),
@@ -223,6 +235,9 @@
     .snapshot_latest_tile  (snapshot_latest_tile),
     .snapshot_tile_count   (snapshot_tile_count),
     .snapshot_tile_cycles  (snapshot_tile_cycles),
+    .snapshot_min_pivot    (snapshot_min_pivot),
+    .snapshot_min_column   (snapshot_min_column),
+    .snapshot_min_tile     (snapshot_min_tile),
     .snapshot_clear_applied(snapshot_clear_applied)
   );
 
@@ -254,6 +269,9 @@
     .snapshot_latest_tile  (snapshot_latest_tile),
     .snapshot_tile_count   (snapshot_tile_count),
     .snapshot_tile_cycles  (snapshot_tile_cycles),
+    .snapshot_min_pivot    (snapshot_min_pivot),
+    .snapshot_min_column   (snapshot_min_column),
+    .snapshot_min_tile     (snapshot_min_tile),
     .snapshot_clear_applied(snapshot_clear_applied)
   );
 
--- a/rtl/cfu_engine.sv
+++ b/rtl/cfu_engine.sv
@@ -17,6 +17,9 @@
   output logic         fac_done,
   output logic [1:0]   err_valid,
   output logic [5:0]   err_column,
+  output logic         min_found,
+  output logic [30:0]  min_value,
+  output logic [5:0]   min_column,
   output logic         busy
 );
 
@@ -402,7 +405,10 @@
     .parity_next(parity_even || parity_odd),
     .result     (result),
     .err_valid  (err_valid),
-    .err_column (err_column)
+    .err_column (err_column),
+    .min_found  (min_found),
+    .min_value  (min_value),
+    .min_column (min_column)
   );
 
   // WRITE-BACK
--- a/rtl/cfu_regs.sv
+++ b/rtl/cfu_regs.sv
@@ -35,6 +35,9 @@
   input  logic [15:0] snapshot_latest_tile,
   input  logic [31:0] snapshot_tile_count,
   input  logic [31:0] snapshot_tile_cycles,
+  input  logic [30:0] snapshot_min_pivot,
+  input  logic [5:0]  snapshot_min_column,
+  input  logic [15:0] snapshot_min_tile,
   input  logic        snapshot_clear_applied
 );
 
@@ -45,6 +48,9 @@
   localparam logic [9:0] ERROR_LAST_INDEX  = 10'd4;
   localparam logic [9:0] TILE_COUNT_INDEX  = 10'd5;
   localparam logic [9:0] TILE_CYCLES_INDEX = 10'd6;
+  localparam logic [9:0] MIN_PIVOT_INDEX   = 10'd7;
+  localparam logic [9:0] MIN_INFO_INDEX    = 10'd8;
+  localparam logic [3:0] REVISION          = 4'd1;     // MIN_PIVOT and MIN_PIVOT_INFO present
 
   // SYNCHRONIZERS
   logic core_in_reset;
@@ -78,6 +84,9 @@
   logic [15:0] latest_tile_q;
   logic [31:0] tile_count_q;
   logic [31:0] tile_cycles_q;
+  logic [30:0] min_pivot_q;
+  logic [5:0]  min_column_q;
+  logic [15:0] min_tile_q;
   logic        clear_applied_q;
   logic        capture;
 
@@ -105,6 +114,9 @@
       latest_tile_q <= snapshot_latest_tile;
       tile_count_q <= snapshot_tile_count;
       tile_cycles_q <= snapshot_tile_cycles;
+      min_pivot_q <= snapshot_min_pivot;
+      min_column_q <= snapshot_min_column;
+      min_tile_q <= snapshot_min_tile;
       clear_applied_q <= snapshot_clear_applied;
     end
   end
@@ -124,7 +136,7 @@
   assign pending = reg_req & ~reg_ack_q;
   assign aligned = (reg_addr[1:0] == 2'b00);
   assign index = reg_addr[11:2];
-  assign core_status = aligned & (index >= STATUS_INDEX) & (index <= TILE_CYCLES_INDEX);
+  assign core_status = aligned & (index >= STATUS_INDEX) & (index <= MIN_INFO_INDEX);
   assign status_write = pending & reg_we & aligned & (index == STATUS_INDEX);
   assign control_write = pending & reg_we & aligned & (index == CONTROL_INDEX);
 
@@ -205,7 +217,7 @@
     if (aligned) begin
       case (index)
         ID_INDEX: begin
-          read_value = {24'h434655, 8'(LANES)};
+          read_value = {24'h434655, REVISION, 4'(LANES)};
         end
         CONTROL_INDEX: begin
           read_value = {31'd0, enable_q};
@@ -225,6 +237,12 @@
         TILE_CYCLES_INDEX: begin
           read_value = tile_cycles_q;
         end
+        MIN_PIVOT_INDEX: begin
+          read_value = {1'b0, min_pivot_q};
+        end
+        MIN_INFO_INDEX: begin
+          read_value = {8'd0, min_tile_q, 2'd0, min_column_q};
+        end
         default: begin
           read_value = '0;
         end
--- a/rtl/cfu_row_tail.sv
+++ b/rtl/cfu_row_tail.sv
@@ -11,7 +11,10 @@
   input  logic        parity_next,     // column parity of the row entering the scaler next cycle
   output logic [31:0] result,
   output logic [1:0]  err_valid,       // two copies for the status records
-  output logic [5:0]  err_column
+  output logic [5:0]  err_column,
+  output logic        min_found,       // a pivot of the factorization has passed
+  output logic [30:0] min_value,       // smallest passing pivot, sign bit left off
+  output logic [5:0]  min_column
 );
 
   // ENTRY DELAY
@@ -129,6 +132,77 @@
     end
   end
 
+  // SMALLEST PIVOT
+  // The pivot is taken from the subtractor's copy for the reciprocal square root one cycle
+  // after it starts, so that pivot_start only loads three registers. A passing pivot is
+  // positive and normal or +inf, so its bit patterns order like its values. Column 0 loads
+  // the tracker whatever it holds, which keeps the last factorization's minimum until the
+  // next one's first pivot. A failing pivot makes every later one NaN, so once column 0
+  // has failed nothing loads again. Every factorization has 64 pivots, so the column count
+  // wraps to 0 at its end and needs only the reset.
+  logic [30:0] pivot_value;
+  logic        pivot_passes;
+  logic [2:0]  pivot_taken;            // copies of the start, one for each third of the tracker
+  logic [5:0]  start_column;
+  logic        below_high;             // compare with the tracker, by halves
+  logic        equal_high;
+  logic        below_low;
+  logic        pivot_smaller;
+
+  // The compare is registered with the pivot, in two halves that are joined in the next
+  // cycle. The tracker loads only at a pivot, and pivots start at least 24 cycles apart, so
+  // min_value is settled in the cycle of the compare.
+  always_ff @(posedge clk) begin
+    pivot_value <= reduced[0][30:0];
+    pivot_passes <= !reduced[0][31] && (reduced[0][30:23] != 8'd0) &&
+                    !((reduced[0][30:23] == 8'hff) && (reduced[0][22:0] != 23'd0));
+    below_high <= reduced[0][30:16] < min_value[30:16];
+    equal_high <= reduced[0][30:16] == min_value[30:16];
+    below_low <= reduced[0][15:0] < min_value[15:0];
+  end
+
+  assign pivot_smaller = below_high || (equal_high && below_low);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pivot_taken <= '0;
+    end else begin
+      pivot_taken <= {3{pivot_start}};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      start_column <= 6'd0;
+    end else if (pivot_taken[0]) begin
+      start_column <= start_column + 6'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pivot_taken[0]) begin
+      if (start_column == 6'd0) begin
+        min_found <= pivot_passes;
+        min_column <= 6'd0;
+      end else if (pivot_passes && pivot_smaller) begin
+        min_found <= 1'b1;
+        min_column <= start_column;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pivot_taken[1] && ((start_column == 6'd0) || (pivot_passes && pivot_smaller))) begin
+      min_value[15:0] <= pivot_value[15:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pivot_taken[2] && ((start_column == 6'd0) || (pivot_passes && pivot_smaller))) begin
+      min_value[30:16] <= pivot_value[30:16];
+    end
+  end
+
   // SCALE
 
   // The first row of a column reaches the scaler in the cycle r(j) appears, so the factor
--- a/rtl/cfu_status.sv
+++ b/rtl/cfu_status.sv
@@ -15,6 +15,9 @@
   input  logic [7:0]  bank_we,
   input  logic [1:0]  err_valid,       // two copies, one for each record
   input  logic [5:0]  err_column,
+  input  logic        min_found,
+  input  logic [30:0] min_value,
+  input  logic [5:0]  min_column,
 
   // Ports
   output logic        done,
@@ -41,6 +44,9 @@
   output logic [15:0] snapshot_latest_tile,
   output logic [31:0] snapshot_tile_count,
   output logic [31:0] snapshot_tile_cycles,
+  output logic [30:0] snapshot_min_pivot,
+  output logic [5:0]  snapshot_min_column,
+  output logic [15:0] snapshot_min_tile,
   output logic        snapshot_clear_applied
 );
 
@@ -51,12 +57,14 @@
   logic [1:0] count_reset;                 // TILE_COUNT
   logic [1:0] cycles_reset;                // TILE_CYCLES
   logic [2:0] record_reset;                // FIRST tile, LATEST tile, both columns
+  logic [2:0] min_reset;                   // MIN_PIVOT low and high half, MIN_PIVOT_INFO
 
   always_ff @(posedge clk) begin
     level_reset <= rst;
     count_reset <= {2{rst}};
     cycles_reset <= {2{rst}};
     record_reset <= {3{rst}};
+    min_reset <= {3{rst}};
   end
 
   // SYNCHRONIZERS
@@ -186,6 +194,50 @@
     end
   end
 
+  // SMALLEST PIVOT
+  // Published at the same edge as TILE_CYCLES, from copies of its enable. The row tail
+  // keeps the finished factorization's minimum until the next one's first pivot, and the
+  // tile number stays until the next start, both well after this edge. With no passing
+  // pivot the value is the canonical NaN, which no passing pivot can be.
+  logic [2:0]  publish_q;                  // copies of fac_done_q
+  logic [30:0] min_pivot_q;
+  logic [5:0]  min_column_q;
+  logic [15:0] min_tile_q;
+
+  always_ff @(posedge clk) begin
+    if (level_reset) begin
+      publish_q <= '0;
+    end else begin
+      publish_q <= {3{fac_done}};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (min_reset[0]) begin
+      min_pivot_q[15:0] <= '0;
+    end else if (publish_q[0]) begin
+      min_pivot_q[15:0] <= min_found ? min_value[15:0] : 16'h0000;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (min_reset[1]) begin
+      min_pivot_q[30:16] <= '0;
+    end else if (publish_q[1]) begin
+      min_pivot_q[30:16] <= min_found ? min_value[30:16] : 15'h7fc0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (min_reset[2]) begin
+      min_column_q <= '0;
+      min_tile_q <= '0;
+    end else if (publish_q[2]) begin
+      min_column_q <= min_found ? min_column : 6'd0;
+      min_tile_q <= fac_tile;
+    end
+  end
+
   // ERROR RECORDS
   // A clear is applied before a failure recorded at the same edge.
   logic        error_q;
@@ -309,6 +361,9 @@
   logic [15:0] latest_tile_s_q;
   logic [31:0] tile_count_s_q;
   logic [31:0] tile_cycles_s_q;
+  logic [30:0] min_pivot_s_q;
+  logic [5:0]  min_column_s_q;
+  logic [15:0] min_tile_s_q;
   logic        clear_applied_s_q;
   logic        take_snapshot;
 
@@ -338,6 +393,9 @@
       latest_tile_s_q <= latest_tile_q;
       tile_count_s_q <= tile_count_q;
       tile_cycles_s_q <= tile_cycles_q;
+      min_pivot_s_q <= min_pivot_q;
+      min_column_s_q <= min_column_q;
+      min_tile_s_q <= min_tile_q;
       clear_applied_s_q <= clear_applied_q;
     end
   end
@@ -354,6 +412,9 @@
   assign snapshot_latest_tile = latest_tile_s_q;
   assign snapshot_tile_count = tile_count_s_q;
   assign snapshot_tile_cycles = tile_cycles_s_q;
+  assign snapshot_min_pivot = min_pivot_s_q;
+  assign snapshot_min_column = min_column_s_q;
+  assign snapshot_min_tile = min_tile_s_q;
   assign snapshot_clear_applied = clear_applied_s_q;
 
   // CHECKS
--- a/rtl/lanes4/cfu_lanes4.sv
+++ b/rtl/lanes4/cfu_lanes4.sv
@@ -149,6 +149,9 @@
   // ENGINE
   logic [1:0] err_valid;
   logic [5:0] err_column;
+  logic        min_found;
+  logic [30:0] min_value;
+  logic [5:0]  min_column;
   /* verilator lint_off UNUSEDSIGNAL */
   logic       engine_busy;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -169,6 +172,9 @@
     .fac_done  (fac_done),
     .err_valid (err_valid),
     .err_column(err_column),
+    .min_found (min_found),
+    .min_value (min_value),
+    .min_column(min_column),
     .busy      (engine_busy)
   );
 
@@ -189,6 +195,9 @@
   logic [15:0] snapshot_latest_tile;
   logic [31:0] snapshot_tile_count;
   logic [31:0] snapshot_tile_cycles;
+  logic [30:0] snapshot_min_pivot;
+  logic [5:0]  snapshot_min_column;
+  logic [15:0] snapshot_min_tile;
   logic        snapshot_clear_applied;
 
   cfu_status u_status (
@@ -203,6 +212,9 @@
     .bank_we               (bank_we),
     .err_valid             (err_valid),
     .err_column            (err_column),
+    .min_found             (min_found),
+    .min_value             (min_value),
+    .min_column            (min_column),
     .done                  (done),
     .error                 (error),
     .enable                (enable),
@@ -223,6 +235,9 @@
     .snapshot_latest_tile  (snapshot_latest_tile),
     .snapshot_tile_count   (snapshot_tile_count),
     .snapshot_tile_cycles  (snapshot_tile_cycles),
+    .snapshot_min_pivot    (snapshot_min_pivot),
+    .snapshot_min_column   (snapshot_min_column),
+    .snapshot_min_tile     (snapshot_min_tile),
     .snapshot_clear_applied(snapshot_clear_applied)
   );
 
@@ -254,6 +269,9 @@
     .snapshot_latest_tile  (snapshot_latest_tile),
     .snapshot_tile_count   (snapshot_tile_count),
     .snapshot_tile_cycles  (snapshot_tile_cycles),
+    .snapshot_min_pivot    (snapshot_min_pivot),
+    .snapshot_min_column   (snapshot_min_column),
+    .snapshot_min_tile     (snapshot_min_tile),
     .snapshot_clear_applied(snapshot_clear_applied)
   );
 
