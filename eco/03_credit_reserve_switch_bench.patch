Testbench and reference model of revision C: the credit reserve switch.

The model keeps credit_reserve from each CONTROL write and holds the rule
of the reserve, which the bench applies to every return with the value
that acts. A write acts from five edges after its transfer at the
earliest and by the completion of a later header at the latest, and a
return in between that only one value gives shows which. A write that a
directed section sends to an idle block acts from exactly five edges
after its transfer. A header sent beyond the parser's credits is judged
on the free slots at the edge that takes it from the port, with the
returns of that edge and the one before it. Run test=credit_reserve runs
test=reserve with the bit set and adds the bit at 0 from reset, a
clearing write with 8 credits withheld and its bound, writes on both
sides of a return near 240 slots in use, a reset with the bit set, a
write in the first cycle after a reset, and a 4-slot eager header sent
without credits after a clearing write with 8 withheld, rejected when
taken one edge after the write takes effect and accepted one edge later.

The same run holds a clearing write with 8 credits withheld while host
mode drains and flushes, and after a refused resume, behind a
reserved-kind header. Both issue when the hold ends, so the clearing
return must keep the distance from the header's error completion that
the same pair gives on an idle block, and the 8 credits must come back
once. It then sends two clearing writes an odd number of edges apart
while a wildcard receive sweeps the unexpected messages, and exactly one
of them must take effect one edge late. Run test=random sets the bit
first and turns it over at random times, most often near a full ring
or with credits withheld, and its returns are judged in the window
above.

--- a/tb/tmu_model.sv
+++ b/tb/tmu_model.sv
@@ -6,6 +6,10 @@
   localparam int SLOTS = 256;
   localparam int MAX_EAGER_BYTES = 512;
 
+  // credit reserve
+  localparam int RESERVE_THRESHOLD = 240;
+  localparam int RESERVE_CREDITS = 8;
+
   // ops that may still complete normally once a host-mode cause is seen
   localparam int ENTRY_LAG = 3;
 
@@ -78,6 +82,12 @@
     return (length == 0) ? 1 : (offset + length + 63) / 64;
   endfunction
 
+  // credits withheld after a head advance, from the withheld and passed slots together and the slots in use after it
+  function automatic int reserve_kept(bit credit_reserve, int in_use, int total);
+    if (!credit_reserve || in_use <= RESERVE_THRESHOLD) return 0;
+    return (total < RESERVE_CREDITS) ? total : RESERVE_CREDITS;
+  endfunction
+
   function automatic int clamp_age_limit(int value);
     if (value > 14) return 14;
     if (value < 4) return 4;
@@ -346,6 +356,7 @@
     int age_limit;
     int age_seen;
     bit reserve;
+    bit credit;
     entry_t entries[$];
     int list_fill;
     int owed_in_order[$];
@@ -373,6 +384,7 @@
       age_limit = 14;
       age_seen = -1;
       reserve = 0;
+      credit = 0;
       entries.delete();
       list_fill = 0;
       owed_in_order.delete();
@@ -395,6 +407,7 @@
       w.age_limit = age_limit;
       w.age_seen = age_seen;
       w.reserve = reserve;
+      w.credit = credit;
       w.entries = entries;
       w.list_fill = list_fill;
       w.owed_in_order = owed_in_order;
@@ -453,6 +466,7 @@
       h = mix(h, longint'(age_limit));
       h = mix(h, longint'(age_seen));
       h = mix(h, longint'(reserve));
+      h = mix(h, longint'(credit));
       set = 0;
       rank[0] = 0;
       rank[1] = 0;
@@ -605,6 +619,7 @@
       if (h.kind == HEADER_CONFIG) begin
         age_limit = clamp_age_limit(int'(h.value[7:4]));
         reserve = h.value[1];
+        credit = h.value[2];
         // ops already issued behind the write still end normally
         if (mode == MODE_NORMAL) begin
           if (h.value[0]) arm(CAUSE_REQUEST);
@@ -865,7 +880,7 @@
     endfunction
 
     // after a stretch that only the ports judged, the block is idle with empty stores again
-    function void resync(int age_limit, bit reserve);
+    function void resync(int age_limit, bit reserve, bit credit);
       block_state state;
       state = new();
       state.start();
@@ -873,6 +888,7 @@
       state.next_command = log.commands.size();
       state.age_limit = age_limit;
       state.reserve = reserve;
+      state.credit = credit;
       states.delete();
       states.push_back(state);
       log.pool.delete();
@@ -1209,6 +1225,14 @@
         if (states[i].mode != MODE_NORMAL) return 1;
       return 0;
     endfunction
+
+    // whether every state holds the same credit_reserve, and that value
+    function bit credit_agreed(output bit value);
+      value = states[0].credit;
+      foreach (states[i])
+        if (states[i].credit != value) return 0;
+      return 1;
+    endfunction
   endclass
 
   // one header as the ring writer takes it from the header queue
--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -114,8 +114,10 @@
   localparam int DRAIN_LIMIT = 50000;
   localparam bit [15:0] FENCE_CONTEXT = 16'hFFFC;
   localparam int RETURN_EDGES = 4;
-  localparam int RESERVE_THRESHOLD = 240;
-  localparam int RESERVE_CREDITS = 8;
+
+  // a CONTROL write transferred at edge t acts first on the return at edge t + 5, when no header or command is ahead of it
+  localparam int CONTROL_RETURN_EDGES = 5;
+
   localparam int RESET_ENTRY_CYCLES = 3;
   localparam int RESET_EXIT_CYCLES = 4;
   localparam int RESET_RETURN_CYCLES = 64;
@@ -221,6 +223,7 @@
   int withheld;
   int port_slots[$];
   longint port_transfer[$];
+  bit port_ahead[$];
   longint taken_edge[$];
   int taken_slots[$];
   int taken_settled;
@@ -228,6 +231,29 @@
   int fallbacks;
   int reserve_releases;
   int withheld_most;
+  int used_most;
+  int credit_writes;
+  int credit_writes_above;
+  int clearing_returns;
+  int advances_above;
+  int held_distance[2];
+  int sweep_delay[2];
+
+  // credit_reserve: as the parser writes it, as it acts on the returns, and the CONTROL writes not yet known to act
+  bit control_credit;
+  bit first_access_credit;
+  bit credit_applied;
+  bit credit_write_value[$];
+  longint credit_write_cycle[$];
+  int credit_write_header[$];
+  bit credit_write_exact[$];
+  bit control_exact;
+  longint control_write_cycle;
+  longint header_taken_at;
+  longint release_cycle;
+  int release_count;
+  longint delivery_release_cycle;
+  longint error_completed_at;
 
   // payload path model and the port values it steps on, one cycle late
   payload_path path;
@@ -334,6 +360,7 @@
   int control_age_limit;
   bit host_keep_returns;
   int host_think_cycles;
+  int host_notice_cycles;
   bit verbose;
   int low_streak;
   int receives_kept;
@@ -544,7 +571,21 @@
     writer_entry entry;
     int kind;
     int length;
+    int ahead;
+    bit decided;
+    bit judged_ahead;
     h = new();
+
+    // a header beyond the parser's credits is judged on the free slots when the block takes it, one edge on
+    judged_ahead = 0;
+    if (short) begin
+      ahead = credits_ahead(decided);
+      if (!decided) fail("a header beyond the credits meets a return that the bench cannot predict");
+      judged_ahead = ahead != 0;
+      short = slots > credits + ahead;
+      if (!short) credits -= slots;
+    end
+
     kind = int'(item.beat[1:0]);
     length = int'(item.beat[109:80]);
     h.context_id = item.beat[23:8];
@@ -565,6 +606,13 @@
     end else if (kind == 2) begin
       h.kind = (item.beat[15:8] == 8'd0) ? HEADER_CONFIG : HEADER_ERROR;
       h.error = (item.beat[15:8] == 8'd0) ? 0 : 5;
+      if (h.kind == HEADER_CONFIG) begin
+        credit_write_value.push_back(item.beat[18]);
+        credit_write_cycle.push_back(cycle);
+        credit_write_header.push_back(board.log.headers.size());
+        credit_write_exact.push_back(control_exact);
+        control_write_cycle = cycle;
+      end
     end else if (kind == 0 && length > MAX_EAGER_BYTES) begin
       h.kind = HEADER_ERROR;
       h.error = 2;
@@ -628,6 +676,7 @@
     headers_accepted++;
     port_slots.push_back(h.kind == HEADER_MESSAGE ? slots : 0);
     port_transfer.push_back(cycle);
+    port_ahead.push_back(judged_ahead);
     activity++;
     if (item.fence) header_fence_index = board.log.headers.size() - 1;
     if (kind == 0 && !item.with_payload)
@@ -767,7 +816,7 @@
     c.kind = COMMAND_ITEM_RESUME;
     c.beat = command_beat(1, 0, 0, 16'd0, 24'd0, 32'd0, 32'd0);
     c.gap = 0;
-    c.not_before = 0;
+    c.not_before = cycle + host_notice_cycles;
     c.fence = 0;
     resume_queue.push_back(c);
   endfunction
@@ -789,7 +838,10 @@
       receive_status[handle] = status;
       receive_age[handle] = int'(c[159:144]);
     end
-    if (status == STATUS_ERROR) error_seen[c[183:176] & 8'h7]++;
+    if (status == STATUS_ERROR) begin
+      error_seen[c[183:176] & 8'h7]++;
+      error_completed_at = cycle;
+    end
     case (status)
       STATUS_MATCH: begin
         if (!outstanding.exists(handle)) fail($sformatf("match for handle %0h, which is not posted", handle));
@@ -895,9 +947,13 @@
   // a header leaves the port at the edge before a cycle with hdr_ready high, and takes its slots there
   function automatic void port_step();
     if (port_slots.size() != 0 && port_transfer[0] <= cycle - 2 && hdr_ready === 1'b1) begin
+      if (port_ahead[0] && port_transfer[0] != cycle - 2)
+        fail($sformatf("a header beyond the credits, judged for edge %0d, was taken at %0d", port_transfer[0] + 1, cycle - 1));
+      header_taken_at = cycle - 1;
       taken_edge.push_back(cycle - 1);
       taken_slots.push_back(port_slots.pop_front());
       void'(port_transfer.pop_front());
+      void'(port_ahead.pop_front());
     end
     while (taken_edge.size() != 0 && taken_edge[0] <= cycle - 2) begin
       taken_settled += taken_slots.pop_front();
@@ -915,17 +971,118 @@
     return ring[0].message < 0;
   endfunction
 
+  function automatic void credit_write_drop();
+    credit_applied = credit_write_value.pop_front();
+    void'(credit_write_cycle.pop_front());
+    void'(credit_write_header.pop_front());
+    void'(credit_write_exact.pop_front());
+  endfunction
+
+  // CONTROL writes up to the last header shown to have taken effect act on the returns
+  function automatic void credit_settle_proven();
+    while (credit_write_header.size() != 0 && credit_write_header[0] < proven_headers) credit_write_drop();
+  endfunction
+
+  // a write sent to an idle block acts from exactly CONTROL_RETURN_EDGES after its transfer
+  function automatic void credit_settle_exact();
+    while (credit_write_exact.size() != 0 && credit_write_exact[0] && credit_write_cycle[0] + CONTROL_RETURN_EDGES <= cycle)
+      credit_write_drop();
+  endfunction
+
+  // the values of credit_reserve that may act on the return at an edge
+  function automatic void credit_values_at(longint at, output bit may_rest, output bit may_act);
+    may_act = credit_applied;
+    may_rest = !credit_applied;
+    foreach (credit_write_value[i]) begin
+      if (credit_write_cycle[i] + CONTROL_RETURN_EDGES > at) break;
+      if (credit_write_exact[i]) begin
+        may_act = credit_write_value[i];
+        may_rest = !credit_write_value[i];
+      end else if (credit_write_value[i]) begin
+        may_act = 1;
+      end else begin
+        may_rest = 1;
+      end
+    end
+  endfunction
+
+  // credits that the returns at this edge and the next add, from the releases seen and the headers taken; decided is 0
+  // where an open value of credit_reserve, or the return after a reset, changes them
+  function automatic int credits_ahead(output bit decided);
+    int found[$];
+    bit may[2][2];
+    credit_values_at(cycle, may[0][0], may[0][1]);
+    credit_values_at(cycle + 1, may[1][0], may[1][1]);
+    for (int first = 0; first < 2; first++)
+      for (int second = 0; second < 2; second++) begin
+        int index;
+        int held;
+        int passed_sum;
+        int added;
+        if (!may[0][first] || !may[1][second]) continue;
+        index = 0;
+        held = withheld;
+        passed_sum = passed_total;
+        added = 0;
+        for (int ahead = 0; ahead < 2; ahead++) begin
+          longint at;
+          int taken;
+          int passed;
+          int keep;
+          at = cycle + ahead;
+          taken = taken_settled;
+          foreach (taken_edge[i])
+            if (taken_edge[i] <= at - 2) taken += taken_slots[i];
+          passed = 0;
+          while (index < ring.size() && ring[index].message >= 0 && ring[index].released &&
+                 ring[index].released_at <= at - RETURN_EDGES)
+            passed += ring[index++].slots;
+          passed_sum += passed;
+          keep = reserve_kept(ahead == 0 ? first : second, taken - passed_sum, held + passed);
+          added += held + passed - keep;
+          held = keep;
+        end
+        found.push_back(added);
+      end
+    decided = !front_reset();
+    foreach (found[i])
+      if (found[i] != found[0]) decided = 0;
+    return found[0];
+  endfunction
+
+  // a return showed the value that acts: the earliest write that can have given it has taken effect
+  function automatic void credit_settle_seen(bit value, int eligible);
+    if (credit_applied == value) return;
+    for (int i = 0; i < eligible; i++)
+      if (credit_write_value[i] == value) begin
+        for (int k = 0; k <= i; k++) credit_write_drop();
+        credit_applied = value;
+        return;
+      end
+  endfunction
+
   // the return due at this edge
   // the head passes the released messages at the front of the ring four edges after the delivery that frees them, and
-  // the reserve keeps up to 8 of the passed slots while the slots taken from the port two edges ago, less those passed,
-  // are above 240
+  // while credit_reserve acts the reserve keeps up to 8 of the passed slots while the slots taken from the port two edges
+  // ago, less those passed, are above 240
+  // a CONTROL write acts from CONTROL_RETURN_EDGES after its transfer at the earliest, and by the time a completion shows a
+  // later header at the latest; in between, a return that only one of the two values gives decides
   function automatic void credit_step();
     int passed;
     int in_use;
     int total;
     int keep;
     int count;
+    int eligible;
+    bit may_act;
+    bit may_rest;
+    int count_acting;
+    int count_resting;
+    bit fits_acting;
+    bit fits_resting;
     check_credits++;
+    credit_settle_proven();
+    credit_settle_exact();
     if (front_reset()) begin
       if (crd_valid === 1'b1) begin
         credit_returns++;
@@ -948,24 +1105,42 @@
     passed_total += passed;
     in_use = taken_settled - passed_total;
     total = withheld + passed;
-    keep = 0;
-    if (in_use > RESERVE_THRESHOLD) keep = (total < RESERVE_CREDITS) ? total : RESERVE_CREDITS;
-    count = total - keep;
-    if (count == 0) begin
-      if (crd_valid === 1'b1)
-        fail($sformatf("credit return of %0d with none due: %0d passed, %0d withheld, %0d slots in use", crd_count, passed,
-                       withheld, in_use));
-    end else begin
-      if (crd_valid !== 1'b1 || crd_count !== 9'(count))
-        fail($sformatf("credit return valid %b count %0d, expected %0d: %0d passed, %0d withheld, %0d slots in use", crd_valid,
-                       crd_count, count, passed, withheld, in_use));
+    eligible = 0;
+    while (eligible < credit_write_cycle.size() && credit_write_cycle[eligible] + CONTROL_RETURN_EDGES <= cycle) eligible++;
+    may_act = credit_applied;
+    may_rest = !credit_applied;
+    for (int i = 0; i < eligible; i++)
+      if (credit_write_value[i]) may_act = 1;
+      else may_rest = 1;
+    count_acting = total - reserve_kept(1, in_use, total);
+    count_resting = total - reserve_kept(0, in_use, total);
+    count = (crd_valid === 1'b1) ? int'(crd_count) : 0;
+    if (crd_valid === 1'b1 && count == 0) fail("credit return of 0");
+    fits_acting = may_act && count == count_acting;
+    fits_resting = may_rest && count == count_resting;
+    if (!fits_acting && !fits_resting) begin
+      string value;
+      value = (may_act && may_rest) ? "either" : $sformatf("%0d", may_act);
+      fail($sformatf("credit return valid %b count %0d, expected %0d: %0d passed, %0d withheld, %0d slots in use, credit_reserve %s",
+                     crd_valid, crd_count, may_act ? count_acting : count_resting, passed, withheld, in_use, value));
+    end
+    if (fits_acting != fits_resting) credit_settle_seen(fits_acting, eligible);
+    keep = total - count;
+    if (count != 0) begin
       credit_returns++;
       activity++;
       credits += count;
-      if (withheld != 0 && keep == 0) reserve_releases++;
+      if (withheld != 0 && keep == 0) begin
+        reserve_releases++;
+        release_cycle = cycle;
+        release_count = count;
+        if (in_use > RESERVE_THRESHOLD) clearing_returns++;
+      end
     end
     withheld = keep;
     if (withheld > withheld_most) withheld_most = withheld;
+    if (in_use > used_most) used_most = in_use;
+    if (passed != 0 && in_use > RESERVE_THRESHOLD) advances_above++;
     if (count == SLOTS && ring_used != 0) fail("return of 256 with the ring not empty");
     if (credits > SLOTS) fail($sformatf("parser holds %0d credits", credits));
   endfunction
@@ -975,6 +1150,7 @@
       if (ring[i].message == message) begin
         ring[i].released = 1;
         ring[i].released_at = cycle;
+        delivery_release_cycle = cycle;
         return;
       end
     fail($sformatf("delivery of message %0d, which holds no slots", message));
@@ -995,8 +1171,14 @@
     ring.push_back(r);
     ring_used = SLOTS;
     withheld = 0;
+    credit_applied = 0;
+    credit_write_value.delete();
+    credit_write_cycle.delete();
+    credit_write_header.delete();
+    credit_write_exact.delete();
     port_slots.delete();
     port_transfer.delete();
+    port_ahead.delete();
     taken_edge.delete();
     taken_slots.delete();
     taken_settled = 0;
@@ -1394,6 +1576,7 @@
     reset_low = 1;
     reset_fall_cycle = cycle;
     control_reserve = 0;
+    control_credit = 0;
     path.lose();
     restart_epoch();
 
@@ -1441,6 +1624,7 @@
     if (first_access_config) begin
       control_age_limit = 14;
       control_reserve = first_access_reserve;
+      control_credit = first_access_credit;
       item = config_item(8'd0, control_value(0));
       header_busy = 1;
       header_item = item;
@@ -1534,6 +1718,7 @@
   task automatic drain(string where, int limit = DRAIN_LIMIT);
     longint start;
     string reason;
+    bit agreed;
     start = cycle;
     while (!drained(reason)) begin
       @(negedge clk);
@@ -1545,6 +1730,11 @@
     end
     if (cycle - start > longest_drain) longest_drain = cycle - start;
     if (board.states.size() > most_states) most_states = board.states.size();
+    credit_settle_proven();
+    check_credits++;
+    if (credit_write_value.size() != 0 || !board.credit_agreed(agreed) || agreed != credit_applied)
+      fail($sformatf("credit_reserve after a drain: %0d writes unsettled, the returns show %0d, the model %0d", credit_write_value.size(),
+                     credit_applied, agreed));
   endtask
 
   // pacing only, until the ports have been idle for a few cycles
@@ -1584,7 +1774,7 @@
   endfunction
 
   function automatic bit [31:0] control_value(bit host_request);
-    return {24'd0, 4'(control_age_limit), 2'd0, control_reserve, host_request};
+    return {24'd0, 4'(control_age_limit), 1'b0, control_credit, control_reserve, host_request};
   endfunction
 
   function automatic void write_age_limit(int value);
@@ -1630,6 +1820,10 @@
              longest_drain, fences_seen);
     $display("RESERVE most withheld %0d, returns that ended the reserve %0d, eager messages sent as rendezvous %0d", withheld_most,
              reserve_releases, fallbacks);
+    $display("CREDIT most slots in use %0d, credit_reserve writes %0d, %0d of them above 240 slots in use, %0d advances and %0d clearing returns above 240",
+             used_most, credit_writes, credit_writes_above, advances_above, clearing_returns);
+    $display("CREDIT held clearing writes %0d and %0d edges from the error completion ahead, behind a sweep %0d and %0d edges late",
+             held_distance[0], held_distance[1], sweep_delay[0], sweep_delay[1]);
     $display("RESERVED sweeps with the bit written: %0d matched, %0d returned", sweep_matched, sweep_returned);
   endfunction
 
@@ -2791,6 +2985,7 @@
   endtask
 
   task automatic test_reserve();
+    write_credit(1);
     test_host_ring();
     reserve_threshold(16'h0F00);
     reserve_burst(16'h0F10);
@@ -2799,6 +2994,434 @@
     reserve_reset(16'h0F40);
   endtask
 
+  // credit_reserve
+
+  function automatic void write_credit(bit value);
+    control_credit = value;
+    send(config_item(8'd0, control_value(0)));
+  endfunction
+
+  // unmatched messages alone in their bins: one slot each in the first bins, then up to four, to the given slots in use
+  task automatic fill_ring(bit [15:0] context_id, int ones, int used, output int next_bin);
+    int left;
+    int slots;
+    for (int i = 0; i < ones; i++) send(slot_item(context_id, i, 1));
+    left = used - ones;
+    next_bin = ones;
+    while (left > 0) begin
+      slots = (left < 4) ? left : 4;
+      send(slot_item(context_id, next_bin++, slots));
+      left -= slots;
+    end
+    wait_reserve(used, 0, $sformatf("%0d slots in use", used));
+  endtask
+
+  // one slot at a time passed above 240, each returned at once
+  task automatic credit_each_returned(bit [15:0] context_id, int first, int count, int used, string what);
+    int returns;
+    for (int i = 0; i < count; i++) begin
+      returns = credit_returns;
+      reserve_receive(context_id, first + i);
+      wait_reserve(used - 1 - i, 0, what);
+      check_scenario++;
+      if (credit_returns != returns + 1) fail($sformatf("%s: a slot passed above 240 was not returned", what));
+    end
+  endtask
+
+  // the bit at 0 from reset: every advance above 240 returns its slots, while reserve_contexts acts
+  task automatic credit_off(bit [15:0] context_id);
+    int next_bin;
+    reserve_start("credit_reserve at 0");
+    write_reserve(1);
+    fill_ring(context_id, 8, 250, next_bin);
+    credit_each_returned(context_id, 0, 8, 250, "credit_reserve at 0 from reset");
+    for (int b = 8; b < next_bin; b++) reserve_receive(context_id, b);
+    drain("traffic with credit_reserve at 0");
+    empty_block("ahead of a reserved context");
+    reserved_case(16'hFFF1, 1, 31);
+    empty_block("reserved context done");
+    write_reserve(0);
+  endtask
+
+  // 8 credits withheld at 248 slots in use; the write that clears the bit returns them in one return, CONTROL_RETURN_EDGES
+  // after its transfer; with the bit at 0 the next advance returns its slot, and the write that sets it again takes
+  // nothing back, the reserve building from the advance after it
+  task automatic credit_clear(bit [15:0] context_id);
+    int next_bin;
+    int returns;
+    int credits_before;
+    longint written;
+    reserve_start("credit_reserve cleared");
+    write_credit(1);
+    for (int i = 0; i < 12; i++) reserve_receive(context_id, i);
+    drain("receives for the head messages");
+    delivery_hold = 1;
+    fill_ring(context_id, 12, 256, next_bin);
+    for (int i = 0; i < 8; i++) begin
+      deliver_one();
+      wait_reserve(255 - i, i + 1, "withheld one slot at a time");
+    end
+
+    returns = reserve_releases;
+    write_credit(0);
+    wait_count(COUNT_HEADERS, headers_accepted + 1, "clearing write");
+    written = control_write_cycle;
+    wait_reserve(248, 0, "withheld credits after the clearing write", 100);
+    check_scenario++;
+    if (reserve_releases != returns + 1 || release_count != RESERVE_CREDITS || release_cycle != written + CONTROL_RETURN_EDGES)
+      fail($sformatf("clearing write at %0d: return of %0d withheld credits at %0d, expected %0d at %0d", written, release_count,
+                     release_cycle, RESERVE_CREDITS, written + CONTROL_RETURN_EDGES));
+
+    returns = credit_returns;
+    deliver_one();
+    wait_reserve(247, 0, "a slot passed after the clearing write");
+    check_scenario++;
+    if (credit_returns != returns + 1) fail("a slot passed after the clearing write was not returned");
+
+    returns = credit_returns;
+    credits_before = credits;
+    write_credit(1);
+    wait_count(COUNT_HEADERS, headers_accepted + 1, "setting write");
+    wait_cycles(40);
+    check_scenario++;
+    if (credit_returns != returns || credits != credits_before || withheld != 0) fail("the setting write moved credits");
+    deliver_one();
+    wait_reserve(246, 1, "the reserve after the setting write");
+
+    delivery_hold = 0;
+    for (int b = 12; b < next_bin; b++) reserve_receive(context_id, b);
+    drain("traffic after the clearing write");
+  endtask
+
+  // writes that clear and set the bit, each transferred at an offset from the return of a one-slot advance above 240:
+  // the return follows the new value if the write was transferred CONTROL_RETURN_EDGES or more edges before it
+  task automatic credit_near_threshold(bit [15:0] context_id);
+    int next_bin;
+    int held;
+    int expected;
+    int settled_held;
+    int used;
+    bit acts;
+    bit value;
+    bit seen[2][2];
+    longint base;
+    longint delivery_at;
+    longint header_at;
+    longint return_at;
+    reserve_start("writes near 240 slots in use");
+    write_credit(1);
+    for (int i = 0; i < 12; i++) reserve_receive(context_id, i);
+    drain("receives for the head messages");
+    delivery_hold = 1;
+    fill_ring(context_id, 12, 253, next_bin);
+    used = 253;
+    seen = '{'{0, 0}, '{0, 0}};
+    for (int k = 0; k < 10; k++) begin
+      value = !control_credit;
+      held = withheld;
+      while (dlv_valid !== 1'b1) @(negedge clk);
+      wait_cycles(2);
+      base = cycle;
+      delivery_at = base + 8;
+      header_at = delivery_at + RETURN_EDGES - CONTROL_RETURN_EDGES + k / 2 - 2;
+      while (cycle < delivery_at + 2 || cycle < header_at + 2) begin
+        if (cycle == header_at) write_credit(value);
+        delivery_hold = cycle != delivery_at;
+        @(negedge clk);
+      end
+      delivery_hold = 1;
+      return_at = delivery_release_cycle + RETURN_EDGES;
+      while (cycle < return_at) @(negedge clk);
+      used--;
+      acts = control_write_cycle + CONTROL_RETURN_EDGES <= return_at;
+      if (value) expected = acts ? 1 : 0;
+      else expected = acts ? 0 : ((held + 1 < RESERVE_CREDITS) ? held + 1 : RESERVE_CREDITS);
+      seen[value][acts] = 1;
+      check_scenario++;
+      if (withheld != expected)
+        fail($sformatf("write of %0d at %0d and a return at %0d: %0d withheld, expected %0d", value, control_write_cycle, return_at,
+                       withheld, expected));
+      settled_held = value ? expected : 0;
+      wait_reserve(used, settled_held, "after a write near a return");
+    end
+    check_scenario++;
+    if (!(seen[0][0] && seen[0][1] && seen[1][0] && seen[1][1])) fail("writes near a return did not fall on both sides of it");
+    delivery_hold = 0;
+    for (int b = 12; b < next_bin; b++) reserve_receive(context_id, b);
+    drain("traffic after writes near a return");
+  endtask
+
+  // a reset with the bit set and credits withheld clears the bit, and a write in the first cycle after a reset acts
+  task automatic credit_reset(bit [15:0] context_id);
+    int next_bin;
+    reserve_start("reset with credit_reserve set");
+    write_credit(1);
+    fill_ring(context_id, 8, 252, next_bin);
+    for (int i = 0; i < 8; i++) reserve_receive(context_id, i);
+    while (withheld < 4) @(negedge clk);
+    block_reset(6, 0);
+    wait_count(COUNT_CREDIT_RETURNS, credit_returns + 1, "credits after a reset with credit_reserve set");
+    fill_ring(context_id + 1, 4, 246, next_bin);
+    credit_each_returned(context_id + 1, 0, 4, 246, "credit_reserve after a reset");
+    for (int b = 4; b < next_bin; b++) reserve_receive(context_id + 1, b);
+    drain("traffic after a reset with credit_reserve set");
+
+    first_access_config = 1;
+    first_access_reserve = 0;
+    first_access_credit = 1;
+    block_reset(6, 1);
+    wait_count(COUNT_CREDIT_RETURNS, credit_returns + 1, "credits after a reset with a write in its first cycle");
+    first_access_config = 0;
+    first_access_credit = 0;
+    fill_ring(context_id + 2, 4, 246, next_bin);
+    for (int i = 0; i < 4; i++) begin
+      reserve_receive(context_id + 2, i);
+      wait_reserve(245 - i, i + 1, "the reserve after a write in the first cycle");
+    end
+    for (int b = 4; b < next_bin; b++) reserve_receive(context_id + 2, b);
+    drain("traffic after a write in the first cycle");
+  endtask
+
+  // 8 credits withheld at 248 slots in use and a 4-slot eager header sent without credits after a clearing write to an
+  // idle block; e is CONTROL_RETURN_EDGES - 2 after the write's transfer, and the withheld credits are free only from e + 2
+  task automatic credit_clear_header(bit [15:0] context_id, int offset);
+    int next_bin;
+    int errors_before;
+    int headers_before;
+    int expected_errors;
+    int expected_used;
+    longint written;
+    longint planned;
+    longint transferred;
+    parser_item item;
+    reserve_start($sformatf("a header at e + %0d after a clearing write", offset));
+    set_stalls(0, 0, 0, 100, 100);
+    write_credit(1);
+    for (int i = 0; i < 12; i++) reserve_receive(context_id, i);
+    drain("receives for the head messages");
+    delivery_hold = 1;
+    fill_ring(context_id, 12, 256, next_bin);
+    for (int i = 0; i < 8; i++) begin
+      deliver_one();
+      wait_reserve(255 - i, i + 1, "withheld one slot at a time");
+    end
+    check_scenario++;
+    if (credits != 0) fail($sformatf("the parser holds %0d credits at 248 slots in use with 8 withheld", credits));
+
+    errors_before = error_seen[1];
+    headers_before = headers_accepted;
+    control_exact = 1;
+    write_credit(0);
+    item = slot_item(context_id, next_bin, 4);
+    item.forced = 1;
+    item.gap = CONTROL_RETURN_EDGES - 3 + offset;
+    send(item);
+    wait_count(COUNT_HEADERS, headers_before + 2, "clearing write and a header without credits");
+    control_exact = 0;
+    written = control_write_cycle;
+    transferred = board.log.headers[board.log.headers.size() - 1].accepted;
+    planned = written + CONTROL_RETURN_EDGES - 2 + offset;
+    if (transferred != planned) fail($sformatf("header transferred at %0d, planned for %0d", transferred, planned));
+    wait_cycles(40);
+
+    expected_errors = (offset == 0) ? 1 : 0;
+    expected_used = (offset == 0) ? 248 : 252;
+    check_scenario++;
+    if (header_taken_at != transferred + 1)
+      fail($sformatf("header transferred at %0d taken at %0d, not at the next edge", transferred, header_taken_at));
+    if (release_cycle != written + CONTROL_RETURN_EDGES || release_count != RESERVE_CREDITS)
+      fail($sformatf("clearing write at %0d: return of %0d withheld credits at %0d, expected %0d at %0d", written, release_count,
+                     release_cycle, RESERVE_CREDITS, written + CONTROL_RETURN_EDGES));
+    if (error_seen[1] != errors_before + expected_errors || ring_used != expected_used || withheld != 0)
+      fail($sformatf("header taken at e + %0d: %0d no-slot errors, %0d slots in use, expected %0d and %0d", offset + 1,
+                     error_seen[1] - errors_before, ring_used, expected_errors, expected_used));
+
+    delivery_hold = 0;
+    for (int b = 12; b < next_bin; b++) reserve_receive(context_id, b);
+    if (offset != 0) reserve_receive(context_id, next_bin);
+    drain("traffic after a header without credits");
+  endtask
+
+  // the error completion of a reserved-kind header, and the clearing return of the write behind it, which must carry
+  // the given withheld credits alone; the distance between the two edges
+  task automatic clear_behind_error(int errors, int releases, int held, output int distance);
+    longint start;
+    start = cycle;
+    while (error_seen[3] == errors || withheld != 0) begin
+      @(negedge clk);
+      if (cycle - start > 2000)
+        fail($sformatf("a clearing write behind a reserved-kind header: %0d error completions, %0d credits still withheld",
+                       error_seen[3] - errors, withheld));
+    end
+    check_scenario++;
+    if (error_seen[3] != errors + 1 || reserve_releases != releases + 1 || release_count != held)
+      fail($sformatf("a clearing write behind a reserved-kind header: return of %0d at %0d, expected %0d", release_count,
+                     release_cycle, held));
+    distance = int'(release_cycle - error_completed_at);
+  endtask
+
+  // a clearing write held while host mode drains and flushes, or after a refused resume, with a reserved-kind header
+  // just ahead of it; both issue when the hold ends, two edges apart, so the clearing return must keep the distance from
+  // the header's error completion that the same pair gives on an idle block, where the write takes effect one edge after
+  // it issues
+  // eight one-slot messages and the unmatched one behind them head the ring, so that the blocker's spill, left
+  // undelivered, keeps every advance away from the clearing return
+  task automatic credit_held_write(bit [15:0] context_id, bit after_refusal);
+    int reference;
+    int distance;
+    int errors;
+    int refusals_before;
+    int releases_before;
+    int returns_before;
+    reserve_start(after_refusal ? "a clearing write held after a refused resume" : "a clearing write held in host mode");
+    set_stalls(0, 0, 0, 100, 100);
+    write_credit(1);
+    for (int b = 10; b < 71; b++) reserve_receive(context_id, b);
+    drain("receives for the messages behind the blocker");
+    for (int i = 0; i < 10; i++) send(slot_item(context_id, i, 1));
+    for (int b = 10; b < 70; b++) send(slot_item(context_id, b, 4));
+    send(slot_item(context_id, 70, 2));
+    wait_reserve(252, 0, "252 slots in use behind unmatched heads");
+
+    // the pair on an idle block, with one credit withheld
+    reserve_receive(context_id, 0);
+    wait_reserve(251, 1, "one withheld ahead of the idle pair");
+    errors = error_seen[3];
+    releases_before = reserve_releases;
+    send(raw_item(header_beat(3, 0, context_id + 1, 24'd0, 32'd0, 0, '0)));
+    write_credit(0);
+    clear_behind_error(errors, releases_before, 1, reference);
+
+    write_credit(1);
+    wait_count(COUNT_HEADERS, headers_accepted + 1, "setting write");
+    wait_cycles(8);
+    for (int i = 1; i < 9; i++) begin
+      reserve_receive(context_id, i);
+      wait_reserve(251 - i, i, "withheld one slot at a time");
+    end
+    while (delivery_queue.size() != 0 || completion_pending) @(negedge clk);
+
+    // the pair held
+    delivery_hold = 1;
+    releases_before = reserve_releases;
+    returns_before = credit_returns;
+    errors = error_seen[3];
+    if (after_refusal) begin
+      refusals_before = refusals;
+      host_think_cycles = 40;
+      send(config_item(8'd0, control_value(1)));
+      wait_count(COUNT_REFUSALS, refusals_before + 1, "refusal ahead of a held write");
+    end else begin
+      host_notice_cycles = 40;
+      send(config_item(8'd0, control_value(1)));
+    end
+    send(raw_item(header_beat(3, 0, context_id + 1, 24'd0, 32'd0, 0, '0)));
+    write_credit(0);
+    clear_behind_error(errors, releases_before, RESERVE_CREDITS, distance);
+    check_scenario++;
+    if (distance != reference || credit_returns != returns_before + 1)
+      fail($sformatf("held clearing write: return of %0d at %0d, %0d edges from the error completion ahead of it, %0d on an idle block",
+                     release_count, release_cycle, distance, reference));
+    held_distance[after_refusal] = distance;
+
+    host_notice_cycles = 0;
+    host_think_cycles = 0;
+    delivery_hold = 0;
+    drain("traffic after a held clearing write");
+    check_scenario++;
+    if (reserve_releases != releases_before + 1 || credits != SLOTS) fail("withheld credits came back more than once");
+  endtask
+
+  // 8 credits withheld at 248 slots in use while a wildcard receive sweeps the unexpected messages, and two clearing
+  // writes transferred an odd number of edges apart; the sweep issues a step every other edge, so exactly one of the two
+  // writes meets a step at the edge after its transfer, and its clearing return comes one edge late
+  task automatic credit_sweep_write(bit [15:0] context_id);
+    int next_bin;
+    int delay[2];
+    longint transferred[2];
+    longint returned[2];
+    int count[2];
+    longint start;
+    longint swept;
+    bit [31:0] handle;
+    bit [15:0] sweep_context;
+    reserve_start("clearing writes behind sweep steps");
+    set_stalls(0, 0, 0, 100, 100);
+    write_credit(1);
+    sweep_context = context_id + 1;
+    for (int i = 0; i < 12; i++) reserve_receive(context_id, i);
+    drain("receives for the head messages");
+
+    // the wildcard's only match sits in a late bin, so the sweep steps through every stored bin first
+    delivery_hold = 1;
+    for (int i = 0; i < 12; i++) send(slot_item(context_id, i, 1));
+    send(slot_item(sweep_context, 250, 1));
+    next_bin = 12;
+    for (int left = 243; left > 0; left -= 4) send(slot_item(context_id, next_bin++, (left < 4) ? left : 4));
+    wait_reserve(256, 0, "a full ring for a sweep");
+    for (int i = 0; i < 8; i++) begin
+      deliver_one();
+      wait_reserve(255 - i, i + 1, "withheld one slot at a time");
+    end
+
+    handle = post(sweep_context, 24'd1, 32'd0, 0, 1);
+    wait_count(COUNT_COMMANDS, commands_accepted + 1, "wildcard receive");
+    wait_cycles(6);
+    for (int k = 0; k < 2; k++) begin
+      if (k == 1) begin
+        write_credit(1);
+        wait_count(COUNT_HEADERS, headers_accepted + 1, "setting write behind the sweep");
+        wait_cycles(8);
+        deliver_one();
+        wait_reserve(247, 1, "one withheld behind the sweep");
+
+        // a header sent at edge c is transferred at c + 2
+        if ((cycle - transferred[0]) % 2 == 0) @(negedge clk);
+      end
+      write_credit(0);
+      wait_count(COUNT_HEADERS, headers_accepted + 1, "clearing write behind the sweep");
+      transferred[k] = control_write_cycle;
+      start = cycle;
+      while (withheld != 0) begin
+        @(negedge clk);
+        if (cycle - start > 100) fail("no clearing return behind the sweep");
+      end
+      returned[k] = release_cycle;
+      count[k] = release_count;
+      delay[k] = int'(returned[k] - transferred[k]) - CONTROL_RETURN_EDGES;
+    end
+    while (!receive_status.exists(handle)) @(negedge clk);
+    swept = cycle;
+
+    check_scenario++;
+    if ((transferred[1] - transferred[0]) % 2 != 1)
+      fail($sformatf("clearing writes behind the sweep transferred at %0d and %0d, planned an odd distance", transferred[0],
+                     transferred[1]));
+    if (swept <= returned[1]) fail($sformatf("the sweep ended at %0d, before the second clearing return at %0d", swept, returned[1]));
+    if (count[0] != RESERVE_CREDITS || count[1] != 1 || delay[0] < 0 || delay[0] > 1 || delay[1] < 0 || delay[1] > 1 ||
+        delay[0] + delay[1] != 1)
+      fail($sformatf("clearing writes behind the sweep at %0d and %0d: returns of %0d at %0d and %0d at %0d, expected %0d and 1, one of them an edge late",
+                     transferred[0], transferred[1], count[0], returned[0], count[1], returned[1], RESERVE_CREDITS));
+
+    sweep_delay = delay;
+    delivery_hold = 0;
+    for (int b = 12; b < next_bin; b++) reserve_receive(context_id, b);
+    drain("traffic after clearing writes behind a sweep");
+  endtask
+
+  task automatic test_credit_reserve();
+    credit_off(16'h0E00);
+    test_reserve();
+    credit_clear(16'h0E10);
+    credit_near_threshold(16'h0E20);
+    credit_reset(16'h0E30);
+    credit_clear_header(16'h0E40, 0);
+    credit_clear_header(16'h0E50, 1);
+    credit_held_write(16'h0E60, 0);
+    credit_held_write(16'h0E70, 1);
+    credit_sweep_write(16'h0E80);
+  endtask
+
   // reserved contexts
 
   function automatic void write_reserve(bit value);
@@ -3062,7 +3685,7 @@
   function automatic void loose_end();
     host_keep_returns = 0;
     loose = 0;
-    board.resync(control_age_limit, control_reserve);
+    board.resync(control_age_limit, control_reserve, control_credit);
     proven_headers = board.log.headers.size();
     proven_commands = board.log.commands.size();
   endfunction
@@ -3457,8 +4080,23 @@
     drain("zero-length messages");
   endtask
 
+  // a write that turns credit_reserve over, at the front of the header stream; near a full ring it comes often, so that
+  // writes meet withheld credits and returns above 240 slots in use
+  function automatic void random_credit_write();
+    int permille;
+    permille = 1;
+    if (ring_used > RESERVE_THRESHOLD - 8) permille = 8;
+    if (withheld != 0 && control_credit) permille = 40;
+    if (rng.range(0, 999) >= permille) return;
+    control_credit = !control_credit;
+    parser_queue.push_front(config_item(8'd0, control_value(0)));
+    credit_writes++;
+    if (ring_used > RESERVE_THRESHOLD) credit_writes_above++;
+  endfunction
+
   task automatic test_random();
     set_stalls(15, 15, 15, 80, 80);
+    write_credit(1);
     for (int round = 0; round < 6; round++) begin
       random_traffic(250, 16'h0E00 + 16'(round * 16), 12, 25);
       if (rng.chance(40)) begin
@@ -3474,7 +4112,14 @@
         1: set_stalls(30, 5, 5, 40, 60);
         default: set_stalls(5, 30, 30, 95, 20);
       endcase
-      while (parser_queue.size() + command_queue.size() > 200) @(negedge clk);
+      while (parser_queue.size() + command_queue.size() > 200) begin
+        @(negedge clk);
+        random_credit_write();
+      end
+    end
+    while (parser_queue.size() + command_queue.size() != 0) begin
+      @(negedge clk);
+      random_credit_write();
     end
     drain("random traffic");
     write_age_limit(14);
@@ -3533,7 +4178,22 @@
     loose = 0;
     first_access_config = 0;
     control_reserve = 0;
+    control_credit = 0;
+    first_access_credit = 0;
+    release_cycle = -1;
+    release_count = 0;
+    control_write_cycle = -1;
+    control_exact = 0;
+    header_taken_at = -1;
+    delivery_release_cycle = -1;
     withheld_most = 0;
+    used_most = 0;
+    credit_writes = 0;
+    credit_writes_above = 0;
+    clearing_returns = 0;
+    advances_above = 0;
+    held_distance = '{-1, -1};
+    sweep_delay = '{-1, -1};
     most_states = 0;
     match_window = 0;
     match_window_cycles = 0;
@@ -3563,6 +4223,8 @@
     steady_cycles = 0;
     host_keep_returns = 0;
     host_think_cycles = 0;
+    host_notice_cycles = 0;
+    error_completed_at = -1;
     delivery_beat = 0;
     receives_kept = 0;
     low_streak = 0;
@@ -3638,6 +4300,7 @@
       "host_list": test_host_list();
       "host_ring": test_host_ring();
       "reserve": test_reserve();
+      "credit_reserve": test_credit_reserve();
       "reserved_context": test_reserved_context();
       "host_age": test_host_age();
       "host_order": test_host_order();
