diff -ruN a/rtl/lane_expander.sv b/rtl/lane_expander.sv
--- a/rtl/lane_expander.sv
+++ b/rtl/lane_expander.sv
@@ -270,6 +270,17 @@
     end
   end
 
+  // Timeout seen: set when the window timeout fires, cleared only by reset; status item 5 bit 16.
+  logic timeout_seen;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      timeout_seen <= 1'b0;
+    end else if (timeout_fire) begin
+      timeout_seen <= 1'b1;
+    end
+  end
+
   // configuration results
   logic [31:0] status_value;
   logic [31:0] table_value;
@@ -283,7 +294,7 @@
       4'd2: status_value = {16'd0, ack_error_count};
       4'd3: status_value = {16'd0, timeout_count};
       4'd4: status_value = {16'd0, config_error_count};
-      4'd5: status_value = {16'd0, timeout_setting};
+      4'd5: status_value = {15'd0, timeout_seen, timeout_setting};
       default: status_value = '0;
     endcase
   end
diff -ruN a/rtl/rte_pkg.sv b/rtl/rte_pkg.sv
--- a/rtl/rte_pkg.sv
+++ b/rtl/rte_pkg.sv
@@ -59,6 +59,6 @@
   localparam int CE_ROUTE_HI = 26;
   localparam int CE_ROUTE_LO = 0;
 
-  localparam logic [15:0] TIMEOUT_RESET = 16'd4096;
+  localparam logic [15:0] TIMEOUT_RESET = 16'd8192;
 
 endpackage
