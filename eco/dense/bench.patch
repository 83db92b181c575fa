--- a/tb/cfi_tb_pkg.sv
+++ b/tb/cfi_tb_pkg.sv
@@ -47,7 +47,8 @@
   localparam logic [7:0] REG_WINDOW = 8'h20;
   localparam int COEF_REGS = 8;
   localparam int WINDOW_REGS = 16;
-  localparam logic [31:0] ID_VALUE = 32'h4346_4901;
+  localparam logic [31:0] ID_VALUE = 32'h4346_4902;
+  localparam int DROPPED_STOP = 65535;
 
   localparam logic [7:0] CMD_READ = 8'h01;
   localparam logic [7:0] CMD_WRITE = 8'h02;
--- a/tb/imphal_cfi_tb.sv
+++ b/tb/imphal_cfi_tb.sv
@@ -830,7 +830,7 @@
     core_cycles(300);
     ring_cycles(20);
     expect_register(REG_TILES_ACCEPTED, 32'(tiles_framed) & 32'hFFFF, what);
-    expect_register(REG_TILES_DROPPED, 32'(tiles_misframed) & 32'hFFFF, what);
+    expect_register(REG_TILES_DROPPED, 32'(tiles_misframed > DROPPED_STOP ? DROPPED_STOP : tiles_misframed), what);
     expect_register(REG_GATES_SENT, 32'(gates_received) & 32'hFFFF, what);
   endtask
 
@@ -1119,7 +1119,7 @@
 
   // Misframed tiles are dropped and counted; framing recovers
   task automatic run_malformed();
-    watchdog_cycles = 50000;
+    watchdog_cycles = 120000;
     valid_percent = 85;
     power_up();
     send(TILE_WEATHER);
@@ -1137,6 +1137,20 @@
     send(TILE_WIDE_CLUTTER);
     wait_drained("malformed tiles", 80000);
     check_counters("malformed tiles");
+
+    // One-beat misframed tiles, one a cycle, carry the drop count past its
+    // stop. A framed tile follows to show that framing and the other counters
+    // go on while the drop count holds.
+    valid_percent = 100;
+    repeat (DROPPED_STOP + 5 - tiles_misframed) begin
+      send(TILE_ZERO, MISFRAMED, 1, 0);
+    end
+    send(TILE_WEATHER);
+    wait_drained("drop count at its stop", 80000);
+    if (tiles_misframed <= DROPPED_STOP) begin
+      fail($sformatf("only %0d misframed tiles were sent", tiles_misframed));
+    end
+    check_counters("drop count at its stop");
   endtask
 
   // Wide clutter against the W clamp, saturation and extremes, then the low
