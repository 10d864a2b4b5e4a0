Credit reserve of revision B, in the ring manager.

head_previous_q becomes the credit pointer and trails the ring head by the
withheld credits. While more than 240 slots are in use after an advance,
the passed slots are withheld up to 8, and the return of the advance that
brings the slots in use to 240 or fewer carries them all. free_q then
counts withheld credits as taken, which gives protocol error code 1 and
the ring-head cause of host mode their revision B meaning. No flop is
added.

--- a/rtl/tmu_ring_manager.sv
+++ b/rtl/tmu_ring_manager.sv
@@ -52,9 +52,31 @@
 
   assign tail = tail_q[7:0];
   assign free_slots = free_q;
-  assign returned = head_q - head_previous_q;
   assign free_base = free_q + returned;
 
+  // credit reserve
+  // head_previous_q is the credit pointer: it trails the head by the withheld
+  // credits, at most 8, so free_q counts withheld credits as taken
+  logic [8:0] passed;
+  logic [8:0] in_use;
+  logic reserve;
+  logic beyond_reserve;
+
+  assign passed = head_q - head_previous_q;
+  assign in_use = tail_q - head_q;
+  assign reserve = in_use > 9'd240;
+  assign beyond_reserve = passed > 9'd8;
+
+  always_comb begin
+    if (!reserve) begin
+      returned = passed;
+    end else if (beyond_reserve) begin
+      returned = passed - 9'd8;
+    end else begin
+      returned = 9'd0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       tail_q <= '0;
@@ -184,7 +206,11 @@
       head_previous_q <= '0;
     end else begin
       head_q <= head_next;
-      head_previous_q <= head_q;
+      if (!reserve) begin
+        head_previous_q <= head_q;
+      end else if (beyond_reserve) begin
+        head_previous_q <= head_q - 9'd8;
+      end
     end
   end
 
@@ -221,16 +247,14 @@
   assign crd_valid = crd_valid_q;
 
   // the head message holds the ring while it is unmatched and space is short
-  logic [8:0] occupied;
+  // the free count takes withheld credits as in use, so they never count as free
   logic ring_stalled_q;
 
-  assign occupied = tail_q - head_q;
-
   always_ff @(posedge clk) begin
     if (reset) begin
       ring_stalled_q <= 1'b0;
     end else begin
-      ring_stalled_q <= used_q[head_q[7:0]] && !claimed_q[head_q[7:0]] && occupied > 9'd252;
+      ring_stalled_q <= used_q[head_q[7:0]] && !claimed_q[head_q[7:0]] && free_q < 9'd4;
     end
   end
 
