--- a/rtl/spa_tile.sv
+++ b/rtl/spa_tile.sv
@@ -285,10 +285,19 @@
     .gated_clk   (request_clk)
   );
 
+  // The gate also opens in reset, when the tile field has not been read yet.
+  // The write flag is cleared then, so that it is never unknown after reset.
   always_ff @(posedge request_clk) begin
-    state_req_write <= state_write;
-    state_req_bank  <= state_bank;
-    state_req_addr  <= address;
+    if (!core_rst_n) begin
+      state_req_write <= 1'b0;
+    end else begin
+      state_req_write <= state_write;
+    end
+  end
+
+  always_ff @(posedge request_clk) begin
+    state_req_bank <= state_bank;
+    state_req_addr <= address;
   end
 
   // Read requests leave the data register alone.
