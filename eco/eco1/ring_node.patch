--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -21,35 +21,12 @@
     output logic [31:0] write_data
 );
 
-    logic        in_valid;
-    logic [4:0]  in_hop;
-    logic [8:0]  in_addr;
-    logic [31:0] in_data;
-    logic        in_ack;
-
-    // Register the incoming flit
-    always_ff @(posedge ring_clk) begin
-        if (reset) begin
-            in_valid <= 1'b0;
-            in_hop <= '0;
-            in_addr <= '0;
-            in_data <= '0;
-            in_ack <= 1'b0;
-        end else begin
-            in_valid <= ring_in_valid;
-            in_hop <= ring_in_hop;
-            in_addr <= ring_in_addr;
-            in_data <= ring_in_data;
-            in_ack <= ring_in_ack;
-        end
-    end
-
     // Take a flit addressed here
-    // The write strobe is decoded from the input register so that the transfer
-    // captures the word at the same edge that sets ack and clears accept_allowed.
-    assign write_valid = in_valid && (in_hop == 5'd0) && accept_allowed;
-    assign write_address = in_addr;
-    assign write_data = in_data;
+    // The write strobe and the next hop are decoded from the ring input
+    // directly, so that a flit spends one ring cycle in the slice.
+    assign write_valid = ring_in_valid && (ring_in_hop == 5'd0) && accept_allowed;
+    assign write_address = ring_in_addr;
+    assign write_data = ring_in_data;
 
     // Forward every flit one hop on
     always_ff @(posedge ring_clk) begin
@@ -60,11 +37,11 @@
             ring_out_data <= '0;
             ring_out_ack <= 1'b0;
         end else begin
-            ring_out_valid <= in_valid;
-            ring_out_hop <= in_hop - 5'd1;
-            ring_out_addr <= in_addr;
-            ring_out_data <= in_data;
-            ring_out_ack <= in_ack || write_valid;
+            ring_out_valid <= ring_in_valid;
+            ring_out_hop <= ring_in_hop - 5'd1;
+            ring_out_addr <= ring_in_addr;
+            ring_out_data <= ring_in_data;
+            ring_out_ack <= ring_in_ack || write_valid;
         end
     end
 
