Testbench of revision B, step 1: the credit reserve.

Every credit return is checked at its edge against the rule of the
reserve: the head passes released messages four edges after the delivery
that frees them, and the count depends on the slots taken from the header
port two edges before the return, which the bench follows from hdr_ready.
Parser credits, slots in use and withheld credits must make 256 at every
edge. Run test=reserve takes the host_ring cases and adds the threshold,
a burst, the counting edge, host mode and a reset with credits withheld.

--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -113,7 +113,9 @@
 
   localparam int DRAIN_LIMIT = 50000;
   localparam bit [15:0] FENCE_CONTEXT = 16'hFFFC;
-  localparam int CREDIT_RETURN_CYCLES = 4;
+  localparam int RETURN_EDGES = 4;
+  localparam int RESERVE_THRESHOLD = 240;
+  localparam int RESERVE_CREDITS = 8;
   localparam int RESET_ENTRY_CYCLES = 3;
   localparam int RESET_EXIT_CYCLES = 4;
   localparam int RESET_RETURN_CYCLES = 64;
@@ -214,7 +216,18 @@
   int ring_used;
   int tail_slot;
   bit start_bank;
-  longint last_popped_release;
+
+  // credit reserve: withheld credits, headers in the header port, and the slots taken from it and passed by the head
+  int withheld;
+  int port_slots[$];
+  longint port_transfer[$];
+  longint taken_edge[$];
+  int taken_slots[$];
+  int taken_settled;
+  int passed_total;
+  int fallbacks;
+  int reserve_releases;
+  int withheld_most;
 
   // payload path model and the port values it steps on, one cycle late
   payload_path path;
@@ -601,6 +614,8 @@
     end
     board.log.headers.push_back(h);
     headers_accepted++;
+    port_slots.push_back(h.kind == HEADER_MESSAGE ? slots : 0);
+    port_transfer.push_back(cycle);
     activity++;
     if (item.fence) header_fence_index = board.log.headers.size() - 1;
     if (kind == 0 && !item.with_payload)
@@ -850,6 +865,8 @@
     for (int i = 0; i < delivery_queue.size() && i < 4; i++) $display("  delivery owed: message %0d", delivery_queue[i]);
     $display("  credits %0d, slots in use %0d, beats queued %0d, pld valid %b ready %b, dlv valid %b ready %b, last beat at %0d",
              credits, ring_used, beat_queue.size(), pld_valid, pld_ready, dlv_valid, dlv_ready, last_beat_cycle);
+    $display("  withheld %0d, slots taken from the port %0d, passed %0d, headers in the port %0d", withheld, taken_settled,
+             passed_total, port_slots.size());
   endfunction
 
   // ring and credits
@@ -859,38 +876,84 @@
     return -1;
   endfunction
 
-  function automatic void credit_return(int count);
+  // a header leaves the port at the edge before a cycle with hdr_ready high, and takes its slots there
+  function automatic void port_step();
+    if (port_slots.size() != 0 && port_transfer[0] <= cycle - 2 && hdr_ready === 1'b1) begin
+      taken_edge.push_back(cycle - 1);
+      taken_slots.push_back(port_slots.pop_front());
+      void'(port_transfer.pop_front());
+    end
+    while (taken_edge.size() != 0 && taken_edge[0] <= cycle - 2) begin
+      taken_settled += taken_slots.pop_front();
+      void'(taken_edge.pop_front());
+    end
+  endfunction
+
+  function automatic bit front_passes();
+    if (ring.size() == 0) return 0;
+    return ring[0].released && ring[0].released_at <= cycle - RETURN_EDGES;
+  endfunction
+
+  function automatic bit front_reset();
+    if (ring.size() == 0) return 0;
+    return ring[0].message < 0;
+  endfunction
+
+  // the return due at this edge
+  // the head passes the released messages at the front of the ring four edges after the delivery that frees them, and
+  // the reserve keeps up to 8 of the passed slots while the slots taken from the port two edges ago, less those passed,
+  // are above 240
+  function automatic void credit_step();
     int passed;
+    int in_use;
+    int total;
+    int keep;
+    int count;
     check_credits++;
-    credit_returns++;
-    if (count < 1 || count > SLOTS) fail($sformatf("credit return of %0d", count));
+    if (front_reset()) begin
+      if (crd_valid === 1'b1) begin
+        credit_returns++;
+        activity++;
+        if (crd_count !== 9'(SLOTS)) fail($sformatf("first credit return after reset of %0d", crd_count));
+        ring_used -= SLOTS;
+        credits += SLOTS;
+        void'(ring.pop_front());
+      end else if (cycle > ring[0].released_at + RESET_RETURN_CYCLES) begin
+        fail("no return of 256 credits after reset");
+      end
+      return;
+    end
     passed = 0;
-    while (passed < count) begin
-      if (ring.size() == 0) fail($sformatf("credit return of %0d passes %0d slots beyond the ring tail", count, count - passed));
-      if (!ring[0].released)
-        fail($sformatf("credit return of %0d passes message %0d, whose delivery has not ended", count, ring[0].message));
+    while (front_passes()) begin
       passed += ring[0].slots;
-      last_popped_release = ring[0].released_at;
       ring_used -= ring[0].slots;
       void'(ring.pop_front());
     end
-    if (passed != count) fail($sformatf("credit return of %0d ends inside a message (%0d slots)", count, passed));
-    activity++;
+    passed_total += passed;
+    in_use = taken_settled - passed_total;
+    total = withheld + passed;
+    keep = 0;
+    if (in_use > RESERVE_THRESHOLD) keep = (total < RESERVE_CREDITS) ? total : RESERVE_CREDITS;
+    count = total - keep;
+    if (count == 0) begin
+      if (crd_valid === 1'b1)
+        fail($sformatf("credit return of %0d with none due: %0d passed, %0d withheld, %0d slots in use", crd_count, passed,
+                       withheld, in_use));
+    end else begin
+      if (crd_valid !== 1'b1 || crd_count !== 9'(count))
+        fail($sformatf("credit return valid %b count %0d, expected %0d: %0d passed, %0d withheld, %0d slots in use", crd_valid,
+                       crd_count, count, passed, withheld, in_use));
+      credit_returns++;
+      activity++;
+      credits += count;
+      if (withheld != 0 && keep == 0) reserve_releases++;
+    end
+    withheld = keep;
+    if (withheld > withheld_most) withheld_most = withheld;
     if (count == SLOTS && ring_used != 0) fail("return of 256 with the ring not empty");
-    credits += count;
     if (credits > SLOTS) fail($sformatf("parser holds %0d credits", credits));
   endfunction
 
-  function automatic void check_credit_timing();
-    longint deadline;
-    if (ring.size() == 0 || !ring[0].released) return;
-    deadline = ring[0].released_at;
-    if (last_popped_release > deadline) deadline = last_popped_release;
-    deadline += (ring[0].message < 0) ? RESET_RETURN_CYCLES : CREDIT_RETURN_CYCLES;
-    if (cycle > deadline)
-      fail($sformatf("no credit return for message %0d, delivered at cycle %0d", ring[0].message, ring[0].released_at));
-  endfunction
-
   function automatic void release_message(int message);
     foreach (ring[i])
       if (ring[i].message == message) begin
@@ -915,10 +978,16 @@
     r.released_at = cycle;
     ring.push_back(r);
     ring_used = SLOTS;
+    withheld = 0;
+    port_slots.delete();
+    port_transfer.delete();
+    taken_edge.delete();
+    taken_slots.delete();
+    taken_settled = 0;
+    passed_total = 0;
     tail_slot = 0;
     start_bank = 0;
     credits = 0;
-    last_popped_release = cycle;
     delivery_queue.delete();
     delivery_beat = 0;
     beat_queue.delete();
@@ -1097,6 +1166,7 @@
     if (slots > credits && !item.forced) begin
       if (item.convertible && credits >= 1) begin
         convert_to_rendezvous(item);
+        fallbacks++;
         slots = 1;
       end else begin
         return;
@@ -1229,6 +1299,7 @@
       dlv_ready <= 1'b0;
     end else begin
       check_known();
+      port_step();
 
       // transfers
       if (hdr_valid && hdr_ready === 1'b1) begin
@@ -1253,14 +1324,13 @@
         last_beat_cycle = cycle;
         if (payload_window) payload_window_in++;
       end
-      if (crd_valid === 1'b1) credit_return(int'(crd_count));
+      credit_step();
       steady_cycles = (cpl_ready && delivery_queue.size() <= FLUSH_OWED_LIMIT) ? steady_cycles + 1 : 0;
       sample_completion();
       sample_delivery();
-      check_credit_timing();
       reserved = (header_busy && !header_forced_short) ? header_slots : 0;
-      if (credits + reserved + ring_used != SLOTS)
-        fail($sformatf("credits %0d plus slots in use %0d is not 256", credits + reserved, ring_used));
+      if (credits + reserved + ring_used + withheld != SLOTS)
+        fail($sformatf("credits %0d plus slots in use %0d plus withheld %0d is not 256", credits + reserved, ring_used, withheld));
 
       // ring view for the model
       // until the return after reset the block has every slot free, whatever the parser holds
@@ -1314,7 +1384,6 @@
     reset_low = 0;
     reset_rise_cycle = cycle;
     ring[0].released_at = cycle;
-    last_popped_release = cycle;
     awaiting_first_access = 1;
     first_access_check = first_access;
     control_age_limit = 14;
@@ -1518,6 +1587,8 @@
              acceptances, host_matched, receives_kept);
     $display("MODEL states at most %0d, widest search %0d, longest drain %0d cycles, %0d fences", most_states, board.widest,
              longest_drain, fences_seen);
+    $display("RESERVE most withheld %0d, returns that ended the reserve %0d, eager messages sent as rendezvous %0d", withheld_most,
+             reserve_releases, fallbacks);
   endfunction
 
   // counters the tests wait on
@@ -2463,6 +2534,229 @@
     end
   endtask
 
+  // credit reserve
+
+  // one unmatched message of 1 to 4 slots, alone in its bin; its receive is posted with reserve_receive
+  function automatic parser_item slot_item(bit [15:0] context_id, int bin, int slots);
+    bit [31:0] tag;
+    tag = tag_in_bin(context_id, 24'd1, bin, 0);
+    if (slots == 1) return rendezvous_item(context_id, 24'd1, tag, bin);
+    return eager_item(context_id, 24'd1, tag, 128 * slots, 0);
+  endfunction
+
+  function automatic void reserve_receive(bit [15:0] context_id, int bin);
+    void'(post(context_id, 24'd1, tag_in_bin(context_id, 24'd1, bin, 0)));
+  endfunction
+
+  // every scenario starts from an empty ring
+  task automatic reserve_start(string where);
+    empty_block(where);
+    check_scenario++;
+    if (ring_used != 0 || withheld != 0 || credits != SLOTS) fail($sformatf("ring not empty ahead of %s", where));
+  endtask
+
+  // waits until every header sent has its slots taken and its payload written
+  task automatic wait_reserve(int used, int held, string what, int limit = 20000);
+    longint start;
+    start = cycle;
+    while (ring_used != used || withheld != held || parser_queue.size() != 0 || header_busy || port_slots.size() != 0 ||
+           taken_slots.size() != 0 || beat_queue.size() != 0 || payload_busy) begin
+      @(negedge clk);
+      if (cycle - start > limit) begin
+        dump_ring();
+        fail($sformatf("%s: %0d slots in use and %0d withheld, expected %0d and %0d", what, ring_used, withheld, used, held));
+      end
+    end
+  endtask
+
+  // the slots in use go from 240 to 241 and back three times, building 0, 1 and 2 withheld credits
+  task automatic reserve_threshold(bit [15:0] context_id);
+    int next_bin;
+    int returns;
+    reserve_start("reserve threshold");
+    for (int i = 0; i < 6; i++) send(slot_item(context_id, i, 1));
+    for (int i = 0; i < 58; i++) send(slot_item(context_id, 6 + i, 4));
+    send(slot_item(context_id, 64, 2));
+    wait_reserve(240, 0, "240 slots in use");
+    next_bin = 65;
+    for (int round = 0; round < 3; round++) begin
+      for (int i = 0; i <= round; i++) send(slot_item(context_id, next_bin++, 1));
+      wait_reserve(241 + round, 0, "above the threshold");
+      for (int i = 0; i <= round; i++) begin
+        returns = credit_returns;
+        reserve_receive(context_id, round * (round + 1) / 2 + i);
+        wait_reserve(240 + round - i, i < round ? i + 1 : 0, "one slot passed");
+        check_scenario++;
+        if ((credit_returns != returns) != (i == round)) fail("a return where the reserve should hold, or none where it ends");
+      end
+    end
+    for (int b = 6; b < next_bin; b++) reserve_receive(context_id, b);
+    drain("threshold traffic received");
+  endtask
+
+  // one beat on dlv_ while delivery is held
+  task automatic deliver_one();
+    int delivered;
+    delivered = beats_delivered;
+    while (dlv_valid !== 1'b1) @(negedge clk);
+    delivery_hold = 0;
+    @(negedge clk);
+    delivery_hold = 1;
+    while (beats_delivered == delivered) @(negedge clk);
+  endtask
+
+  // a burst from 240 to 256 slots in use withholds nothing; the reserve then builds from advances, a header beyond the
+  // parser's credits is rejected with 8 credits withheld, and the parser falls back to a rendezvous message on one credit
+  // the nine messages at the head are matched with their delivery held, so that the ring cause of host mode stays off
+  task automatic reserve_burst(bit [15:0] context_id);
+    int errors_before;
+    int returns;
+    int fallbacks_before;
+    int headers_before;
+    parser_item item;
+    reserve_start("reserve burst");
+    for (int i = 0; i < 9; i++) reserve_receive(context_id, i);
+    drain("receives for the head messages");
+    delivery_hold = 1;
+    for (int i = 0; i < 9; i++) send(slot_item(context_id, i, 1));
+    for (int i = 0; i < 57; i++) send(slot_item(context_id, 9 + i, 4));
+    send(slot_item(context_id, 66, 3));
+    wait_reserve(240, 0, "240 slots in use behind a held head");
+
+    returns = credit_returns;
+    for (int i = 0; i < 4; i++) send(slot_item(context_id, 67 + i, 4));
+    wait_reserve(256, 0, "burst to a full ring");
+    errors_before = error_seen[1];
+    item = slot_item(context_id, 71, 1);
+    item.forced = 1;
+    send(item);
+    wait_count(COUNT_HEADERS, headers_accepted + 1, "header beyond the credits");
+    wait_cycles(40);
+    expect_at_least(error_seen[1], errors_before + 1, "no-slot error with nothing withheld");
+    check_scenario++;
+    if (credit_returns != returns || withheld != 0) fail("a burst to a full ring moved the reserve");
+
+    // the head passes one slot at a time, all withheld
+    for (int i = 0; i < 8; i++) begin
+      deliver_one();
+      wait_reserve(255 - i, i + 1, "withheld one slot at a time");
+    end
+    check_scenario++;
+    if (credit_returns != returns || credits != 0) fail("the reserve returned credits while it built up");
+    errors_before = error_seen[1];
+    item = slot_item(context_id, 72, 1);
+    item.forced = 1;
+    send(item);
+    wait_count(COUNT_HEADERS, headers_accepted + 1, "header beyond the credits, reserve full");
+    wait_cycles(40);
+    expect_at_least(error_seen[1], errors_before + 1, "no-slot error with 8 credits withheld");
+
+    // no credit: the parser waits; one credit: a 512 B message goes as rendezvous
+    fallbacks_before = fallbacks;
+    headers_before = headers_accepted;
+    item = eager_item(context_id, 24'd2, 32'd1, 512, 0);
+    item.convertible = 1;
+    send(item);
+    wait_cycles(100);
+    check_scenario++;
+    if (headers_accepted != headers_before) fail("the parser sent a header without credits");
+    deliver_one();
+    wait_count(COUNT_HEADERS, headers_before + 1, "fallback header");
+    expect_at_least(fallbacks, fallbacks_before + 1, "eager message sent as rendezvous");
+    delivery_hold = 0;
+    void'(post(context_id, 24'd2, 32'd1));
+    for (int b = 9; b < 71; b++) reserve_receive(context_id, b);
+    drain("burst traffic received");
+  endtask
+
+  // a one-slot header transferred at each offset from a delivery that frees one slot at 241 slots in use: counted in
+  // the return four edges later only if the block took it from its port two edges before that return
+  task automatic reserve_counting(bit [15:0] context_id);
+    int offsets[7];
+    int next_bin;
+    reserve_start("reserve counting");
+    offsets = '{-3, -2, -1, 0, 1, 2, 3};
+    for (int i = 0; i < 7; i++) send(slot_item(context_id, i, 1));
+    for (int i = 0; i < 58; i++) send(slot_item(context_id, 7 + i, 4));
+    send(slot_item(context_id, 65, 2));
+    wait_reserve(241, 0, "241 slots in use");
+    next_bin = 66;
+    foreach (offsets[k]) begin
+      longint base;
+      longint delivery_at;
+      longint header_at;
+      int held;
+      int expected;
+      held = withheld;
+      delivery_hold = 1;
+      reserve_receive(context_id, k);
+      while (dlv_valid !== 1'b1) @(negedge clk);
+      wait_cycles(2);
+      base = cycle;
+      delivery_at = base + 4;
+      header_at = delivery_at + offsets[k];
+      while (cycle < delivery_at + 2 || cycle < header_at + 2) begin
+        if (cycle == header_at) send(slot_item(context_id, next_bin++, 1));
+        delivery_hold = cycle != delivery_at;
+        @(negedge clk);
+      end
+      delivery_hold = 0;
+      expected = offsets[k] <= 1 ? ((held + 1 < RESERVE_CREDITS) ? held + 1 : RESERVE_CREDITS) : 0;
+      wait_reserve(241, expected, $sformatf("header %0d edges from the delivery", offsets[k]));
+    end
+    for (int b = 7; b < next_bin; b++) reserve_receive(context_id, b);
+    drain("counting traffic received");
+  endtask
+
+  // host mode by the ring head with 8 credits withheld, and their return once the flush brings the ring to 240
+  task automatic reserve_host_mode(bit [15:0] context_id);
+    int entries_before;
+    int releases_before;
+    reserve_start("reserve host mode");
+    for (int i = 0; i < 8; i++) reserve_receive(context_id, 100 + i);
+    drain("receives for the head messages");
+    delivery_hold = 1;
+    for (int i = 0; i < 8; i++) send(slot_item(context_id, 100 + i, 1));
+    send(slot_item(context_id, 8, 4));
+    send(slot_item(context_id, 9, 1));
+    for (int i = 0; i < 60; i++) send(slot_item(context_id, 10 + i, 4));
+    wait_reserve(253, 0, "253 slots in use behind a held head");
+    entries_before = host_mode_entries;
+    releases_before = reserve_releases;
+    delivery_hold = 0;
+    wait_reserve(245, 8, "8 withheld behind an unmatched head");
+    host_keep_returns = 1;
+    drain("host mode with withheld credits");
+    host_keep_returns = 0;
+    expect_at_least(host_mode_entries, entries_before + 1, "host mode by the ring head with credits withheld");
+    expect_at_least(reserve_releases, releases_before + 1, "withheld credits returned at 240 slots in use");
+  endtask
+
+  // a reset with credits withheld and deliveries in flight, and an access in the first cycle after it
+  task automatic reserve_reset(bit [15:0] context_id);
+    reserve_start("reserve reset");
+    for (int i = 0; i < 8; i++) send(slot_item(context_id, 100 + i, 1));
+    for (int i = 0; i < 61; i++) send(slot_item(context_id, i, 4));
+    wait_reserve(252, 0, "252 slots in use");
+    for (int i = 0; i < 8; i++) reserve_receive(context_id, 100 + i);
+    while (withheld < 4) @(negedge clk);
+    random_traffic(40, context_id + 1, 10, 30);
+    wait_cycles(3);
+    block_reset(6, 1);
+    wait_count(COUNT_CREDIT_RETURNS, credit_returns + 1, "credits after a reset with the reserve held");
+    random_traffic(60, context_id + 2, 10, 30);
+    drain("after a reset with the reserve held");
+  endtask
+
+  task automatic test_reserve();
+    test_host_ring();
+    reserve_threshold(16'h0F00);
+    reserve_burst(16'h0F10);
+    reserve_counting(16'h0F20);
+    reserve_host_mode(16'h0F30);
+    reserve_reset(16'h0F40);
+  endtask
+
   // host mode by the stamp threshold
   // each batch of receives ends with a reserved-opcode command: its error completion shows that every receive of the batch
   // is stored before the batch's headers go out, so the old entry's age is exact
@@ -2828,6 +3122,9 @@
     latency_probes = 0;
     latency_enforced = 0;
     credit_returns = 0;
+    fallbacks = 0;
+    reserve_releases = 0;
+    withheld_most = 0;
     most_states = 0;
     match_window = 0;
     match_window_cycles = 0;
@@ -2915,7 +3212,6 @@
     reset_low = 0;
     reset_rise_cycle = cycle;
     ring[0].released_at = cycle;
-    last_popped_release = cycle;
     awaiting_first_access = 1;
     first_access_check = 0;
 
@@ -2932,6 +3228,7 @@
       "wildcard": test_wildcard();
       "host_list": test_host_list();
       "host_ring": test_host_ring();
+      "reserve": test_reserve();
       "host_age": test_host_age();
       "host_order": test_host_order();
       "ring_held": test_ring_held();
