Reserved contexts of revision B, in header ingress and the match engine.

CONTROL bit 1 (reserve_contexts, hdr_data[17]) is loaded into one new flop
at a configuration write, like age_limit. It reaches the engine as context
bit 9 of the configuration operation, because the header queue keeps no
register for the other value bits. While it is set, an operation whose
context is 0xFFF0 to 0xFFFF takes no list entry as a candidate, its store
finds no room in the list, and a wildcard receive in such a context drops
its sweep's best entry and late candidate at its final operation.

--- a/rtl/tmu_hdr_ingress.sv
+++ b/rtl/tmu_hdr_ingress.sv
@@ -131,6 +131,9 @@
         op.op = HOP_CONFIG;
         op.config_address = config_address;
         op.config_value = config_value;
+        // reserve_contexts (hdr_data[17]) travels as context bit 9, the same
+        // input bit, since the queue keeps no other register for it
+        op.key.context_id[9] = header[17];
       end else begin
         op.op = HOP_ERROR;
         op.error_code = ERR_CONFIG_ADDRESS;
--- a/rtl/tmu_match_list.sv
+++ b/rtl/tmu_match_list.sv
@@ -14,6 +14,7 @@
   input  logic [15:0]          prq_count_next,
   input  logic [15:0]          umq_count_next,
   input  logic [15:0]          age_mask,
+  input  logic                 reserve_contexts,
 
   output logic                 winner_hit,
   output logic [4:0]           winner_index,
@@ -42,7 +43,8 @@
   output logic [4:0]           free_index,
   output logic                 used_any,
   output logic [4:0]           used_index,
-  output logic                 aged
+  output logic                 aged,
+  output logic                 search_reserved
 );
 
   import tmu_pkg::*;
@@ -211,6 +213,10 @@
     end
   end
 
+  // a search in a reserved context takes no list entry; the search key stays
+  // registered until the next search, which covers the search's decision too
+  assign search_reserved = reserve_contexts && search_key_q.context_id[15:4] == 12'hFFF;
+
   // oldest match, with the change that lands on the next edge applied
   logic [ENTRIES-1:0]   candidate;
   logic [ENTRIES-1:0]   oldest;
@@ -253,7 +259,7 @@
     if (reset) begin
       winner_hit <= 1'b0;
     end else begin
-      winner_hit <= active_q && hit;
+      winner_hit <= active_q && hit && !search_reserved;
     end
   end
 
--- a/rtl/tmu_match_engine.sv
+++ b/rtl/tmu_match_engine.sv
@@ -87,6 +87,7 @@
   logic [4:0]   stall_count;
   logic [1:0]   flush_phase;
   logic [1:0]   next_flush_phase;
+  logic         reserve_contexts;
 
   // pipeline
   logic         issue_valid;
@@ -185,6 +186,8 @@
   logic         list_used_any;
   logic [4:0]   list_used_index;
   logic         list_aged;
+  logic         list_reserved;
+  logic         list_space;
 
   logic [15:0]  prq_count_next;
   logic [15:0]  umq_count_next;
@@ -523,6 +526,7 @@
     .prq_count_next    (prq_count_next),
     .umq_count_next    (umq_count_next),
     .age_mask          (age_mask),
+    .reserve_contexts  (reserve_contexts),
     .winner_hit        (list_hit),
     .winner_index      (list_index),
     .winner_table      (list_table),
@@ -548,9 +552,13 @@
     .free_index        (list_free_index),
     .used_any          (list_used_any),
     .used_index        (list_used_index),
-    .aged              (list_aged)
+    .aged              (list_aged),
+    .search_reserved   (list_reserved)
   );
 
+  // a store in a reserved context finds no room in the list
+  assign list_space = list_free_any && !list_reserved;
+
   // candidates: both ways (or sweep best and late candidate) and the list winner
   logic [2:0]         candidate_hit;
   logic [2:0][15:0]   candidate_age;
@@ -833,8 +841,8 @@
     // fails and the operation is handed to the host
     insert_way = store && !(&store_occupied);
     insert_way_index = store_occupied[0];
-    insert_list = store && &store_occupied && list_free_any;
-    store_fail = store && &store_occupied && !list_free_any;
+    insert_list = store && &store_occupied && list_space;
+    store_fail = store && &store_occupied && !list_space;
     if (store_fail) make_completion = 1'b1;
     late_spill = late_store && store_fail;
     late_store = late_store && !store_fail;
@@ -951,6 +959,14 @@
         if (decision_late) late_valid <= 1'b1;
         if (decision_late_spill) late_spilled <= 1'b1;
       end
+
+      // a wildcard receive in a reserved context drops its sweep's best entry
+      // and its late candidate at the E2 of its final operation, after the
+      // last of them has been set
+      if (stage1_valid && stage1.slot == SLOT_FINAL && list_reserved) begin
+        best_valid <= 1'b0;
+        late_valid <= 1'b0;
+      end
     end
   end
 
@@ -1108,6 +1124,15 @@
     end
   end
 
+  // reserve_contexts comes as context bit 9 of the configuration operation
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reserve_contexts <= 1'b0;
+    end else if (config_write) begin
+      reserve_contexts <= issue.key.context_id[9];
+    end
+  end
+
   // ring stall filter
   logic header_busy;
 
