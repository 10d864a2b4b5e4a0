Credit reserve switch of revision C, in header ingress, the match engine and
the ring manager.

CONTROL bit 2 (credit_reserve, hdr_data[18]) is loaded into one new flop at
a configuration write, like reserve_contexts, and reaches the engine as
context bit 10 of the configuration operation, the same input bit, so that
the header queue needs no register for it. The ring manager takes the flop
as an input and gates the reserve's threshold condition with it. While it
is 0 the reserve is off and every passed slot is returned, and a write
that clears it returns the withheld credits with the next return, as an
advance to 240 slots in use does.

--- a/rtl/tmu_hdr_ingress.sv
+++ b/rtl/tmu_hdr_ingress.sv
@@ -134,6 +134,8 @@
         // reserve_contexts (hdr_data[17]) travels as context bit 9, the same
         // input bit, since the queue keeps no other register for it
         op.key.context_id[9] = header[17];
+        // credit_reserve (hdr_data[18]) likewise as context bit 10
+        op.key.context_id[10] = header[18];
       end else begin
         op.op = HOP_ERROR;
         op.error_code = ERR_CONFIG_ADDRESS;
--- a/rtl/tmu_match_engine.sv
+++ b/rtl/tmu_match_engine.sv
@@ -11,7 +11,8 @@
   output tmu_pkg::completion_t completion,
   output logic                 completion_valid,
   input  logic                 completion_space,
-  input  logic                 ring_stalled
+  input  logic                 ring_stalled,
+  output logic                 credit_reserve
 );
 
   import tmu_pkg::*;
@@ -1133,6 +1134,15 @@
     end
   end
 
+  // credit_reserve comes as context bit 10 of the configuration operation
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      credit_reserve <= 1'b0;
+    end else if (config_write) begin
+      credit_reserve <= issue.key.context_id[10];
+    end
+  end
+
   // ring stall filter
   logic header_busy;
 
--- a/rtl/tmu_ring_manager.sv
+++ b/rtl/tmu_ring_manager.sv
@@ -19,7 +19,8 @@
 
   output logic [8:0] crd_count,
   output logic crd_valid,
-  output logic ring_stalled
+  output logic ring_stalled,
+  input  logic credit_reserve
 );
 
   function automatic logic [255:0] slot_range(input logic [7:0] first, input logic [2:0] count);
@@ -64,7 +65,7 @@
 
   assign passed = head_q - head_previous_q;
   assign in_use = tail_q - head_q;
-  assign reserve = in_use > 9'd240;
+  assign reserve = credit_reserve && in_use > 9'd240;
   assign beyond_reserve = passed > 9'd8;
 
   always_comb begin
--- a/rtl/tmu.sv
+++ b/rtl/tmu.sv
@@ -133,6 +133,7 @@
   logic completion_valid;
   logic completion_space;
   logic ring_stalled;
+  logic credit_reserve;
 
   tmu_match_engine #(.LIST_ENTRIES(LIST_ENTRIES)) u_match_engine (
     .clk(clk),
@@ -147,7 +148,8 @@
     .completion(completion),
     .completion_valid(completion_valid),
     .completion_space(completion_space),
-    .ring_stalled(ring_stalled)
+    .ring_stalled(ring_stalled),
+    .credit_reserve(credit_reserve)
   );
 
   // ring writer and banks
@@ -232,7 +234,8 @@
     .filled(filled),
     .crd_count(crd_count),
     .crd_valid(crd_valid),
-    .ring_stalled(ring_stalled)
+    .ring_stalled(ring_stalled),
+    .credit_reserve(credit_reserve)
   );
 
   // completion and delivery
