--- a/tb/shader_slice_tb.sv
+++ b/tb/shader_slice_tb.sv
@@ -10,6 +10,9 @@
     localparam real RING_PERIOD = 5.03;
     localparam real RING_PHASE = 0.37;
 
+    // A flit on ring_in at one ring edge leaves on ring_out at the next.
+    localparam int RING_STAGE_CYCLES = 1;
+
     localparam int PARAM_RING_WRITES = 0;
     localparam int PARAM_WAVES = 1;
     localparam int PARAM_BEATS = 2;
@@ -236,14 +239,20 @@
     bit last_acked_valid = 1'b0;
     longint last_acked_cycle = -1000;
 
-    // In-flight flits: {lossy, ours, ack, hop, addr, data}
-    logic [48:0] flight [$];
+    // In-flight flits: {ours, ack, hop, addr, data}
+    logic [47:0] flight [$];
     longint flight_cycle [$];
-    int ring_low_cycles = 0;
-    int ring_high_cycles = 0;
-    bit ring_released = 1'b0;
     bit ring_reset_acted = 1'b0;
-    longint ring_lossy_until = 0;
+    int ring_dropped = 0;
+    int ring_stage_cycles = -1;
+
+    // ring_rst_n low at the last ring edges, bit k for k edges ago
+    logic [7:0] ring_low_history = '0;
+
+    // Release at which the master offers a write in the first ring cycle
+    bit offer_after_reset = 1'b0;
+    real ring_offer_time = -1.0;
+    int ring_offers = 0;
 
     // Utilities
     function automatic int unsigned next_random();
@@ -460,7 +469,7 @@
 
     // Forget the flit in flight and queue again what a ring reset can lose
     task automatic ring_master_reset();
-        mark_flight_lossy(1'b1);
+        forget_flight();
         ring_outstanding = 1'b0;
         ring_attempts = 0;
 
@@ -477,36 +486,40 @@
     endtask
 
     // Drive flits between ring edges
+    // The master leaves a reset with the slice. For a release that falls
+    // before the next edge it offers its write now, while ring_rst_n is still
+    // low or the master is held, so that the write enters in the first ring
+    // cycle after the reset ends.
     always @(negedge ring_clk) begin
+        bit offer;
         ring_in_valid = 1'b0;
         ring_in_hop = 5'(next_random());
         ring_in_addr = 9'(next_random());
         ring_in_data = next_random();
         ring_in_ack = 1'(next_random());
 
-        if (ring_rst_n === 1'b1) begin
-            if (!ring_outstanding && ring_queue.size() > 0 && !ring_hold) begin
+        offer = ring_offer_time > $realtime && ring_offer_time < $realtime + RING_PERIOD / 2.0;
+        if (ring_rst_n === 1'b1 || offer) begin
+            if (!ring_outstanding && ring_queue.size() > 0 && (!ring_hold || offer)) begin
                 ring_in_valid = 1'b1;
                 ring_in_hop = 5'd0;
                 ring_in_ack = 1'b0;
                 {ring_in_addr, ring_in_data} = ring_queue[0];
                 ring_outstanding = 1'b1;
                 ring_attempts++;
-                flight.push_back({1'b0, 1'b1, 1'b0, 5'd0, ring_queue[0]});
+                flight.push_back({1'b1, 1'b0, 5'd0, ring_queue[0]});
                 flight_cycle.push_back(ring_cycle + 1);
             end else if (passthrough_percent > 0 && chance(passthrough_percent)) begin
                 ring_in_valid = 1'b1;
                 ring_in_hop = 5'(pick(1, 31));
-                flight.push_back({1'b0, 1'b0, ring_in_ack, ring_in_hop, ring_in_addr, ring_in_data});
+                flight.push_back({1'b0, ring_in_ack, ring_in_hop, ring_in_addr, ring_in_data});
                 flight_cycle.push_back(ring_cycle + 1);
             end
-            if (ring_in_valid && ring_cycle + 1 <= ring_lossy_until)
-                mark_flight_lossy(1'b0);
         end
     end
 
     // Handle a returned flit of the master
-    task automatic ring_returned(input logic [48:0] entry, input logic ack);
+    task automatic ring_returned(input logic [47:0] entry, input logic ack);
         ring_outstanding = 1'b0;
         if (ack) begin
             ring_acked++;
@@ -534,81 +547,106 @@
             ring_first_result = RESULT_LOST;
     endtask
 
-    task automatic mark_flight_lossy(input bit forget);
+    task automatic forget_flight();
         for (int index = 0; index < flight.size(); index++) begin
-            logic [48:0] entry;
+            logic [47:0] entry;
             entry = flight[index];
-            entry[48] = 1'b1;
-            if (forget)
-                entry[47] = 1'b0;
+            entry[47] = 1'b0;
             flight[index] = entry;
         end
     endtask
 
+    // Find where a ring reset holds the stage
+    // ring_rst_n reaches the stage through the two edges of its synchronizer,
+    // so the stage's register is reset at an edge when the pin was low two
+    // edges before. A flit is lost if that happens while it is in the stage,
+    // and ring_out shows the reset one edge after its register took it.
+    function automatic bit ring_stage_drops();
+        bit drops;
+        drops = 1'b0;
+        for (int stage = 0; stage < RING_STAGE_CYCLES; stage++)
+            drops |= ring_low_history[2 - stage];
+        return drops;
+    endfunction
+
+    function automatic bit ring_out_reset();
+        bit reset;
+        reset = 1'b0;
+        for (int stage = 0; stage < RING_STAGE_CYCLES; stage++)
+            reset |= ring_low_history[3 + stage];
+        return reset;
+    endfunction
+
+    // Record the stage latency of a flit
+    task automatic ring_stage_seen(input longint cycles);
+        if (ring_stage_cycles < 0)
+            ring_stage_cycles = int'(cycles);
+        else if (cycles != longint'(ring_stage_cycles))
+            fail($sformatf("a ring flit left the stage after %0d ring cycles, earlier ones after %0d",
+                           cycles, ring_stage_cycles));
+    endtask
+
     // Check the ring output
     always @(posedge ring_clk) begin
         ring_cycle++;
+        ring_low_history = {ring_low_history[6:0], ring_rst_n !== 1'b1};
 
-        if (ring_rst_n !== 1'b1) begin
-            if (ring_released) begin
-                ring_low_cycles = 0;
-                ring_released = 1'b0;
+        // The write offered for the first ring cycle after a reset
+        if (ring_offer_time >= 0.0 && ring_offer_time < $realtime) begin
+            if (flight.size() == 0 || flight_cycle[flight.size() - 1] != ring_cycle || !flight[flight.size() - 1][47])
+                fail("no ring write entered in the first ring cycle after the reset");
+            ring_offers++;
+            ring_offer_time = -1.0;
+        end
+
+        // The flit entering at this edge
+        // A write that enters while the reset is in the synchronizer can still
+        // be accepted, and the reset then clears its held even half, so the
+        // master forgets it and sends it again.
+        if (flight.size() > 0 && flight_cycle[flight.size() - 1] == ring_cycle) begin
+            if (ring_stage_drops()) begin
+                logic [47:0] entry;
+                entry = flight.pop_back();
+                void'(flight_cycle.pop_back());
+                ring_dropped++;
+                if (entry[47])
+                    ring_flit_lost();
+            end else if (ring_low_history[1] && flight[flight.size() - 1][47]) begin
+                forget_flight();
+                ring_outstanding = 1'b0;
+                ring_attempts = 0;
             end
-            ring_low_cycles++;
-            ring_high_cycles = 0;
-            ring_lossy_until = ring_cycle + 4;
-            mark_flight_lossy(1'b0);
-        end else begin
-            ring_released = 1'b1;
-            ring_high_cycles++;
         end
 
         // Nothing leaves the stage during a ring reset
-        if (ring_low_cycles >= 4 && (ring_rst_n !== 1'b1 || ring_high_cycles <= 2)) begin
+        if (ring_out_reset()) begin
             ring_reset_acted = 1'b1;
             if (ring_out_valid !== 1'b0)
                 fail("ring_out_valid is not low during the ring reset");
         end else if (ring_reset_acted && ring_out_valid === 1'b1) begin
-            bit found;
-            found = 1'b0;
-            while (flight.size() > 0 && !found) begin
-                logic [48:0] entry;
-                bit same;
-                entry = flight.pop_front();
-                void'(flight_cycle.pop_front());
-                same = ring_out_hop === entry[45:41] - 5'd1 && ring_out_addr === entry[40:32]
-                       && ring_out_data === entry[31:0];
-                if (same) begin
-                    found = 1'b1;
-                    if (entry[45:41] != 5'd0) begin
-                        ring_forwarded++;
-                        if (ring_out_ack !== entry[46])
-                            fail("ring flit for another slice changed its ack");
-                    end else if (entry[47]) begin
-                        ring_returned(entry, ring_out_ack === 1'b1);
-                    end
-                end else if (!entry[48]) begin
-                    fail($sformatf("ring_out flit hop %0d addr %03h data %08h does not follow the input flit hop %0d addr %03h data %08h",
-                                   ring_out_hop, ring_out_addr, ring_out_data,
-                                   entry[45:41], entry[40:32], entry[31:0]));
-                end else if (entry[47]) begin
-                    ring_flit_lost();
-                end
-            end
-            if (!found)
+            logic [47:0] entry;
+            longint entered;
+            if (flight.size() == 0)
                 fail("ring_out carries a flit that nobody sent");
+            entry = flight.pop_front();
+            entered = flight_cycle.pop_front();
+            if (ring_out_hop !== entry[45:41] - 5'd1 || ring_out_addr !== entry[40:32] || ring_out_data !== entry[31:0])
+                fail($sformatf("ring_out flit hop %0d addr %03h data %08h does not follow the input flit hop %0d addr %03h data %08h",
+                               ring_out_hop, ring_out_addr, ring_out_data,
+                               entry[45:41], entry[40:32], entry[31:0]));
+            ring_stage_seen(ring_cycle - entered);
+            if (entry[45:41] != 5'd0) begin
+                ring_forwarded++;
+                if (ring_out_ack !== entry[46])
+                    fail("ring flit for another slice changed its ack");
+            end else if (entry[47]) begin
+                ring_returned(entry, ring_out_ack === 1'b1);
+            end
         end
 
         // Flits that never came out
-        while (flight.size() > 0 && flight_cycle[0] + 4 < ring_cycle) begin
-            logic [48:0] entry;
-            entry = flight.pop_front();
-            void'(flight_cycle.pop_front());
-            if (!entry[48])
-                fail($sformatf("ring flit addr %03h data %08h never left the stage", entry[40:32], entry[31:0]));
-            if (entry[47])
-                ring_flit_lost();
-        end
+        if (flight.size() > 0 && flight_cycle[0] + RING_STAGE_CYCLES < ring_cycle)
+            fail($sformatf("ring flit addr %03h data %08h never left the stage", flight[0][40:32], flight[0][31:0]));
     end
 
     // Drive attribute beats between clk edges
@@ -792,6 +830,16 @@
                  waves_launched, quads_exported, requests_seen, texture.returned);
         $display("ring: %0d writes acknowledged, %0d refused, %0d lost in a ring reset, %0d forwarded",
                  ring_acked, ring_refused, ring_lost, ring_forwarded);
+        $display("ring: %0d flits dropped in a ring reset, %0d writes in the first ring cycle after a reset",
+                 ring_dropped, ring_offers);
+
+        // Stage latency
+        if (ring_stage_cycles < 0)
+            fail("no flit left the ring stage");
+        $display("FIGURE ring_stage_cycles %0d", ring_stage_cycles);
+        if (ring_stage_cycles != RING_STAGE_CYCLES)
+            fail($sformatf("ring flits leave the stage after %0d ring cycles, not %0d", ring_stage_cycles,
+                           RING_STAGE_CYCLES));
         $display("run %s done at %0.1f ns", test_name, $realtime);
         $display("BENCH PASS");
         $finish(0);
@@ -823,6 +871,9 @@
         rst_n = 1'b0;
         reset_neighbours();
         rise = clear_of_edges($realtime + width);
+        if (offer_after_reset)
+            ring_offer_time = rise;
+        offer_after_reset = 1'b0;
         #(rise - $realtime);
         rst_n = 1'b1;
     endtask
@@ -836,6 +887,9 @@
         ring_rst_n = 1'b0;
         ring_master_reset();
         rise = clear_of_edges($realtime + width);
+        if (offer_after_reset)
+            ring_offer_time = rise;
+        offer_after_reset = 1'b0;
         #(rise - $realtime);
         ring_rst_n = 1'b1;
     endtask
@@ -1087,20 +1141,26 @@
                  quads_exported, texture.pending_count);
 
         // Start a ring write and reset the core inside its transfer
+        // The next segment waits in the queue, and the master's next write
+        // enters in the first ring cycle after the reset.
         ring_write(params[PARAM_CASE + 2][8:0], 32'h3f80_0000);
         while (!ring_outstanding)
             @(posedge ring_clk);
         ring_hold = 1'b1;
+        ring_segment(1);
+        offer_after_reset = 1'b1;
         pulse_core_reset(0.6 * RING_PERIOD, 24.0 * clock_period);
         texture.latency_min = 16;
         texture.latency_max = 60;
 
-        // Offer a beat and a ring write right after the reset
+        // Offer a beat right after the reset
         attr_limit = 1;
         send_wave(first_after);
-        ring_segment(1);
         ring_hold = 1'b0;
         ring_wait_idle();
+        if (ring_offers != 1)
+            fail("no ring write entered in the first ring cycle after the core reset");
+        $display("core_reset: a ring write entered in the first ring cycle after the reset");
         if (tag_wave[wave_tag(first_after)] != first_after || attr_beat != 1)
             fail("the first beat after the reset was not taken");
         attr_limit = 1 << 30;
@@ -1197,13 +1257,18 @@
                 @(posedge ring_clk);
 
             // Sweep the reset across the transfer
+            // The master's write enters in the first ring cycle after each one.
             delay = real'((index * 7) % 24) * clock_period + 0.4;
             width = real'(1 + index % 4) * RING_PERIOD + 0.3;
+            offer_after_reset = 1'b1;
             pulse_ring_reset(delay, width);
             $display("ring reset %0d: %s ns into a transfer for %s ns, %0d writes left",
                      index, fixed2(delay), fixed2(width), ring_queue.size());
         end
         ring_wait_idle();
+        if (ring_offers != resets)
+            fail($sformatf("a ring write entered in the first ring cycle after %0d of %0d ring resets", ring_offers, resets));
+        $display("ring_reset: a ring write entered in the first ring cycle after each of %0d resets", resets);
 
         // Hold an even half across a quiet ring reset, then send its odd half
         ring_segment(3);
