diff -ruN a/rtl/cfu_regs.sv b/rtl/cfu_regs.sv
--- a/rtl/cfu_regs.sv
+++ b/rtl/cfu_regs.sv
@@ -50,7 +50,7 @@
   localparam logic [9:0] TILE_CYCLES_INDEX = 10'd6;
   localparam logic [9:0] MIN_PIVOT_INDEX   = 10'd7;
   localparam logic [9:0] MIN_INFO_INDEX    = 10'd8;
-  localparam logic [3:0] REVISION          = 4'd2;     // 1 was the ECO min_pivot, 3 and up are metal-only changes
+  localparam logic [3:0] REVISION          = 4'd3;     // 3 is the metal-only change halt_on_error
 
   // SYNCHRONIZERS
   logic core_in_reset;
@@ -197,16 +197,36 @@
   assign clear_tile = clear_tile_q;
 
   // CONTROL
+  // A live snapshot with the error flag set clears ENABLE while HALT_ON_ERROR is set. The
+  // halt takes the HALT_ON_ERROR that a CONTROL write in the same cycle sets and wins over
+  // its ENABLE bit, so that ENABLE never rises for one cycle while the unit is halted. A
+  // stale snapshot after a core reset is not live and halts nothing.
   logic enable_q;
+  logic halt_q;
+  logic halt_next;
+  logic halt;
+
+  assign halt_next = control_write ? reg_wdata[1] : halt_q;
+  assign halt = halt_next & fresh_q & error_q;
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
       enable_q <= 1'b1;
+    end else if (halt) begin
+      enable_q <= 1'b0;
     end else if (control_write) begin
       enable_q <= reg_wdata[0];
     end
   end
 
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_rst) begin
+      halt_q <= 1'b0;
+    end else begin
+      halt_q <= halt_next;
+    end
+  end
+
   assign enable = enable_q;
 
   // READ DATA
@@ -227,7 +247,7 @@
           read_value = {24'h434655, revision, 4'(LANES)};
         end
         CONTROL_INDEX: begin
-          read_value = {31'd0, enable_q};
+          read_value = {30'd0, halt_q, enable_q};
         end
         STATUS_INDEX: begin
           read_value = {28'd0, core_in_reset, error_q, done_q, busy_q};
