--- a/rtl/cfi_ring.sv
+++ b/rtl/cfi_ring.sv
@@ -42,7 +42,7 @@
   localparam logic [7:0] ADDR_COEF = 8'h10;
   localparam logic [7:0] ADDR_WINDOW = 8'h20;
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4346_4901;
+  localparam logic [31:0] IDENTIFICATION = 32'h4346_4902;
 
   // Command byte
   localparam logic [1:0] OP_READ = 2'b01;
--- a/rtl/cfi_sequencer.sv
+++ b/rtl/cfi_sequencer.sv
@@ -209,10 +209,11 @@
     end
   end
 
+  // The error count holds at its maximum, so that a long fault never reads as a small count
   always_ff @(posedge clk) begin
     if (rst) begin
       tiles_dropped <= 16'd0;
-    end else if (tile_error) begin
+    end else if (tile_error && tiles_dropped != 16'hffff) begin
       tiles_dropped <= tiles_dropped + 16'd1;
     end
   end
