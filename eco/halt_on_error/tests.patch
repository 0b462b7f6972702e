diff -ruN a/tests/unit/store/store_tb.sv b/tests/unit/store/store_tb.sv
--- a/tests/unit/store/store_tb.sv
+++ b/tests/unit/store/store_tb.sv
@@ -412,7 +412,7 @@
     logic [31:0] value;
     read(ID, value);
     expect_latency(1);
-    if (value !== 32'h43465528) begin
+    if (value !== 32'h43465538) begin
       fail($sformatf("ID %h", value));
     end
     expect_read(CONTROL, 32'h1);
@@ -422,6 +422,12 @@
     expect_read(CONTROL, 32'h0);
     write(CONTROL, 32'h1);
     expect_read(CONTROL, 32'h1);
+    write(CONTROL, 32'hffff_fffe);
+    expect_read(CONTROL, 32'h2);
+    write(CONTROL, 32'hffff_ffff);
+    expect_read(CONTROL, 32'h3);
+    write(CONTROL, 32'h1);
+    expect_read(CONTROL, 32'h1);
     expect_read(12'h024, 32'h0);
     expect_latency(1);
     expect_read(12'hffc, 32'h0);
@@ -430,7 +436,7 @@
     expect_latency(1);
     expect_read(CONTROL, 32'h1);
     write(ID, 32'h0);
-    expect_read(ID, 32'h43465528);
+    expect_read(ID, 32'h43465538);
     write(TILE_COUNT, 32'h55);
     expect_latency(1);
     expect_read(TILE_COUNT, 32'h0);
