Testbench and reference model of revision B, step 2: the reserved contexts.

The model keeps reserve_contexts from each CONTROL write. While it is set,
an operation in contexts 0xFFF0 to 0xFFFF takes no list entry and does not
go to the list, and a wildcard receive there is returned with age 0 as a
failed store, which steps the receives' order count. Run test=reserved_context takes the config cases and adds
a reset with the bit set, both ends of the range, a write between
headers, writes during a sweep, and two stretches that write the bit with
reserved entries stored, judged at the ports only. In the second, a
message and a receive go to the list while the bit is 0, and after the
bit is set an exact receive and a header of their keys must end stored,
not matched with them. The run ends with a wildcard receive in a reserved
context, returned with age 0 while an older exact receive of its context
is flushed with age 1, and the message spilled after them must go to the
older receive.

--- a/tb/tmu_model.sv
+++ b/tb/tmu_model.sv
@@ -345,6 +345,7 @@
     int recent[ENTRY_LAG];
     int age_limit;
     int age_seen;
+    bit reserve;
     entry_t entries[$];
     int list_fill;
     int owed_in_order[$];
@@ -371,6 +372,7 @@
       for (int i = 0; i < ENTRY_LAG; i++) recent[i] = -1;
       age_limit = 14;
       age_seen = -1;
+      reserve = 0;
       entries.delete();
       list_fill = 0;
       owed_in_order.delete();
@@ -392,6 +394,7 @@
       w.recent = recent;
       w.age_limit = age_limit;
       w.age_seen = age_seen;
+      w.reserve = reserve;
       w.entries = entries;
       w.list_fill = list_fill;
       w.owed_in_order = owed_in_order;
@@ -415,6 +418,11 @@
       return e.age_high;
     endfunction
 
+    // an op in a reserved context takes no list entry and does not go to the list
+    function bit reserved(bit [15:0] context_id);
+      return reserve && context_id[15:4] == 12'hFFF;
+    endfunction
+
     function bit waiting();
       return owed_in_order.size() != 0 || owed_any_order.size() != 0;
     endfunction
@@ -444,6 +452,7 @@
       for (int i = 0; i < ENTRY_LAG; i++) h = mix(h, longint'(recent[i]));
       h = mix(h, longint'(age_limit));
       h = mix(h, longint'(age_seen));
+      h = mix(h, longint'(reserve));
       set = 0;
       rank[0] = 0;
       rank[1] = 0;
@@ -537,7 +546,7 @@
       step_ages(e.unexpected);
       if (!masked && ways_used(e.unexpected, e.bin) < 2) begin
         e.in_list = 0;
-      end else if (list_fill < LIST_ENTRIES) begin
+      end else if (!reserved(e.context_id) && list_fill < LIST_ENTRIES) begin
         list_fill++;
         e.in_list = 1;
       end else begin
@@ -595,6 +604,7 @@
       end
       if (h.kind == HEADER_CONFIG) begin
         age_limit = clamp_age_limit(int'(h.value[7:4]));
+        reserve = h.value[1];
         // ops already issued behind the write still end normally
         if (mode == MODE_NORMAL) begin
           if (h.value[0]) arm(CAUSE_REQUEST);
@@ -610,9 +620,9 @@
       end
       found = -1;
       foreach (entries[i])
-        if (found < 0 && !entries[i].unexpected && receive_matches(entries[i].any_source, entries[i].any_tag,
-                                                                  entries[i].context_id, entries[i].source, entries[i].tag,
-                                                                  h.context_id, h.source, h.tag))
+        if (found < 0 && !entries[i].unexpected && !(entries[i].in_list && reserved(h.context_id)) &&
+            receive_matches(entries[i].any_source, entries[i].any_tag, entries[i].context_id, entries[i].source,
+                            entries[i].tag, h.context_id, h.source, h.tag))
           found = i;
       if (found >= 0) begin
         e = with_message(base_expect(STATUS_MATCH, 1), h);
@@ -705,10 +715,20 @@
         step_ages(0);
         return;
       end
+
+      // a wildcard receive in a reserved context takes nothing and fails to be stored
+      if ((c.any_source || c.any_tag) && reserved(c.context_id)) begin
+        owed_any_time.push_back(own(log, with_age(returned_now(c), 0, 0)));
+        triggers++;
+        step_ages(0);
+        arm(CAUSE_FULL);
+        return;
+      end
       found = -1;
       foreach (entries[i])
-        if (found < 0 && entries[i].unexpected && receive_matches(c.any_source, c.any_tag, c.context_id, c.source, c.tag,
-                                                                  entries[i].context_id, entries[i].source, entries[i].tag))
+        if (found < 0 && entries[i].unexpected && !(entries[i].in_list && reserved(c.context_id)) &&
+            receive_matches(c.any_source, c.any_tag, c.context_id, c.source, c.tag, entries[i].context_id, entries[i].source,
+                            entries[i].tag))
           found = i;
       if (found >= 0) begin
         h = log.headers[entries[found].id];
@@ -844,6 +864,21 @@
       credits_now = 0;
     endfunction
 
+    // after a stretch that only the ports judged, the block is idle with empty stores again
+    function void resync(int age_limit, bit reserve);
+      block_state state;
+      state = new();
+      state.start();
+      state.next_header = log.headers.size();
+      state.next_command = log.commands.size();
+      state.age_limit = age_limit;
+      state.reserve = reserve;
+      states.delete();
+      states.push_back(state);
+      log.pool.delete();
+      log.pool_hash.delete();
+    endfunction
+
     function int available_headers(longint cutoff);
       int count;
       count = log.headers.size();
--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -340,6 +340,18 @@
   longint last_beat_cycle;
   longint dump_cycle;
 
+  // reserve_contexts as the parser writes it, and a stretch that the ports alone judge because its order is open
+  bit control_reserve;
+  bit first_access_config;
+  bit first_access_reserve;
+  bit loose;
+  int loose_first;
+  bit loose_completed[int];
+  int receive_status[bit [31:0]];
+  int receive_age[bit [31:0]];
+  int sweep_matched;
+  int sweep_returned;
+
   // drain: the headers and commands known to have taken effect, and the fences that show it for the rest
   int proven_headers;
   int proven_commands;
@@ -773,6 +785,10 @@
     record_data.push_back(c);
     record_message.push_back(message);
     status_seen[status]++;
+    if (status == STATUS_MATCH || status == STATUS_RETURNED) begin
+      receive_status[handle] = status;
+      receive_age[handle] = int'(c[159:144]);
+    end
     if (status == STATUS_ERROR) error_seen[c[183:176] & 8'h7]++;
     case (status)
       STATUS_MATCH: begin
@@ -1055,7 +1071,13 @@
       completion_pending = 1;
       completions_seen++;
       activity++;
-      if (!board.observe(cpl_data, cycle, message, flushed, part, origin_header, origin_command)) begin
+      if (loose) begin
+        loose_observe(cpl_data, message);
+        flushed = 0;
+        part = -1;
+        origin_header = -1;
+        origin_command = -1;
+      end else if (!board.observe(cpl_data, cycle, message, flushed, part, origin_header, origin_command)) begin
         board.dump();
         dump_ring();
         fail(board.failure);
@@ -1285,7 +1307,8 @@
           fail($sformatf("first ready %0d cycles after rst_n rose", cycle - reset_rise_cycle));
         if (first_access_check) begin
           check_reset++;
-          if (!(hdr_ready === 1'b1 && cmd_ready === 1'b1 && pld_ready === 1'b1 && hdr_valid && cmd_valid && pld_valid))
+          if (!(hdr_ready === 1'b1 && cmd_ready === 1'b1 && hdr_valid && cmd_valid &&
+                ((pld_ready === 1'b1 && pld_valid) || first_access_config)))
             fail($sformatf("first cycle after reset accepts hdr %b cmd %b pld %b", hdr_ready, cmd_ready, pld_ready));
         end
       end
@@ -1370,6 +1393,7 @@
     rst_n = 1'b0;
     reset_low = 1;
     reset_fall_cycle = cycle;
+    control_reserve = 0;
     path.lose();
     restart_epoch();
 
@@ -1389,9 +1413,8 @@
     control_age_limit = 14;
   endtask
 
-  function automatic void load_first_access();
+  function automatic void load_first_payload();
     parser_item item;
-    command_item c;
     item = eager_item(16'h00F1, 24'h1, 32'h1, 40, 3);
     item.beat[109:80] = 30'd600;
     item.beats.delete();
@@ -1410,6 +1433,24 @@
     pld_valid <= 1'b1;
     pld_data <= item.beats[0];
     pld_last <= 1'b1;
+  endfunction
+
+  function automatic void load_first_access();
+    parser_item item;
+    command_item c;
+    if (first_access_config) begin
+      control_age_limit = 14;
+      control_reserve = first_access_reserve;
+      item = config_item(8'd0, control_value(0));
+      header_busy = 1;
+      header_item = item;
+      header_slots = 0;
+      header_forced_short = 0;
+      hdr_valid <= 1'b1;
+      hdr_data <= item.beat;
+    end else begin
+      load_first_payload();
+    end
     c = new();
     c.kind = COMMAND_ITEM_POST;
     c.receive = new_receive(16'h00F1, 24'h2, 32'h2, 0, 0);
@@ -1543,12 +1584,12 @@
   endfunction
 
   function automatic bit [31:0] control_value(bit host_request);
-    return {24'd0, 4'(control_age_limit), 3'd0, host_request};
+    return {24'd0, 4'(control_age_limit), 2'd0, control_reserve, host_request};
   endfunction
 
   function automatic void write_age_limit(int value);
-    send(config_item(8'd0, {24'd0, 4'(value), 4'd0}));
     control_age_limit = value;
+    send(config_item(8'd0, control_value(0)));
   endfunction
 
   // end of run: take every stored entry back through host mode and check the ring is empty
@@ -1589,6 +1630,7 @@
              longest_drain, fences_seen);
     $display("RESERVE most withheld %0d, returns that ended the reserve %0d, eager messages sent as rendezvous %0d", withheld_most,
              reserve_releases, fallbacks);
+    $display("RESERVED sweeps with the bit written: %0d matched, %0d returned", sweep_matched, sweep_returned);
   endfunction
 
   // counters the tests wait on
@@ -2757,6 +2799,368 @@
     reserve_reset(16'h0F40);
   endtask
 
+  // reserved contexts
+
+  function automatic void write_reserve(bit value);
+    control_reserve = value;
+    send(config_item(8'd0, control_value(0)));
+  endfunction
+
+  // a receive's completion is one of two outcomes where the order is free
+  function automatic void expect_outcome(bit [31:0] handle, string what);
+    check_scenario++;
+    if (!receive_status.exists(handle)) fail($sformatf("%s: no completion for the receive", what));
+    if (receive_status[handle] != STATUS_MATCH && !(receive_status[handle] == STATUS_RETURNED && receive_age[handle] == 0))
+      fail($sformatf("%s: the receive ended with status %0d and age %0d", what, receive_status[handle], receive_age[handle]));
+    if (receive_status[handle] == STATUS_MATCH) begin
+      sweep_matched++;
+      $display("%s: receive matched", what);
+    end else begin
+      sweep_returned++;
+      $display("%s: receive returned with age 0", what);
+    end
+  endfunction
+
+  function automatic void expect_host_mode(int entries_before, bit expected, string what);
+    check_scenario++;
+    if ((host_mode_entries != entries_before) != expected)
+      fail($sformatf("%s: host mode %s", what, expected ? "did not start" : "started"));
+  endfunction
+
+  // traffic with the bit set, a reset in its midst, and CONTROL written again in the first cycle after the reset ends;
+  // receives in reserved contexts wait for the completion of a header sent after the write
+  task automatic reserved_reset();
+    bit [31:0] handle;
+    int entries_before;
+    empty_block("ahead of the reserved-context reset");
+    write_reserve(1);
+    random_traffic(60, 16'hFFF0, 0, 40);
+    random_traffic(60, 16'h0F50, 10, 30);
+    wait_count(COUNT_COMPLETIONS, completions_seen + 40, "traffic before the reset");
+    first_access_config = 1;
+    first_access_reserve = 1;
+    block_reset(6, 1);
+    wait_count(COUNT_CREDIT_RETURNS, credit_returns + 1, "credits after the reset");
+    first_access_config = 0;
+    handle = post(16'h0F60, 24'd1, 32'd1);
+    send(rendezvous_item(16'h0F60, 24'd1, 32'd1, 0));
+    drain("a header behind the write");
+    check_scenario++;
+    if (receive_status[handle] != STATUS_MATCH) fail("the header behind the write did not match");
+    entries_before = host_mode_entries;
+    for (int i = 0; i < 3; i++) send(rendezvous_item(16'hFFF3, 24'd1, tag_in_bin(16'hFFF3, 24'd1, 33, i), i));
+    host_keep_returns = 1;
+    drain("a full bin in a reserved context after the reset");
+    host_keep_returns = 0;
+    expect_host_mode(entries_before, 1, "reserved context after the reset");
+  endtask
+
+  // three messages, three exact receives and one wildcard receive in one bin of a context
+  task automatic reserved_case(bit [15:0] context_id, bit reserved, int bin);
+    int entries_before;
+    host_keep_returns = 1;
+    entries_before = host_mode_entries;
+    for (int i = 0; i < 3; i++) send(rendezvous_item(context_id, 24'd2, tag_in_bin(context_id, 24'd2, bin, i), i));
+    drain("three messages in one bin");
+    expect_host_mode(entries_before, reserved, "third message of a bin");
+    for (int i = 0; i < 3; i++) void'(post(context_id, 24'd2, tag_in_bin(context_id, 24'd2, bin, i)));
+    drain("their receives");
+
+    entries_before = host_mode_entries;
+    for (int i = 0; i < 3; i++) void'(post(context_id, 24'd3, tag_in_bin(context_id, 24'd3, bin, i)));
+    drain("three receives in one bin");
+    expect_host_mode(entries_before, reserved, "third receive of a bin");
+    for (int i = 0; i < 3; i++) send(rendezvous_item(context_id, 24'd3, tag_in_bin(context_id, 24'd3, bin, i), i));
+    drain("their messages");
+
+    entries_before = host_mode_entries;
+    void'(post(context_id, 24'd4, 32'd0, 0, 1));
+    drain("a wildcard receive");
+    expect_host_mode(entries_before, reserved, "wildcard receive");
+    send(rendezvous_item(context_id, 24'd4, 32'd5, 0));
+    drain("a message for the wildcard receive");
+
+    entries_before = host_mode_entries;
+    send(rendezvous_item(context_id, 24'd5, 32'd6, 0));
+    drain("a message ahead of a wildcard receive");
+    void'(post(context_id, 24'd5, 32'd0, 0, 1));
+    drain("a wildcard receive for a stored message");
+    expect_host_mode(entries_before, reserved, "wildcard receive for a stored message");
+    host_keep_returns = 0;
+  endtask
+
+  // both ends of the reserved range and the context below it, with the bit set and clear
+  task automatic reserved_range();
+    bit [15:0] contexts[3];
+    contexts = '{16'hFFF0, 16'hFFFF, 16'hFFEF};
+    for (int value = 1; value >= 0; value--) begin
+      empty_block("ahead of a write of reserve_contexts");
+      write_reserve(value[0]);
+      foreach (contexts[k]) begin
+        reserved_case(contexts[k], value == 1 && contexts[k] != 16'hFFEF, 20 + k);
+        empty_block("a context done");
+      end
+    end
+  endtask
+
+  // a write of the bit between two reserved-context headers issued back to back: the one ahead sees the old value and
+  // the one behind the new value
+  task automatic reserved_write_timing();
+    int bin;
+    int entries_before;
+    bin = 90;
+    for (int value = 1; value >= 0; value--) begin
+      empty_block("ahead of a write between headers");
+      write_reserve(value[0]);
+      for (int i = 0; i < 2; i++) send(rendezvous_item(16'h0F70, 24'd1, tag_in_bin(16'h0F70, 24'd1, bin, i), i));
+      void'(post(16'h0F71, 24'd1, 32'd1));
+      drain("a full bin in another context");
+      entries_before = host_mode_entries;
+      if (value == 1) send(rendezvous_item(16'hFFF4, 24'd3, tag_in_bin(16'hFFF4, 24'd3, bin, 0), 0));
+      else send(rendezvous_item(16'h0F71, 24'd1, 32'd1, 0));
+      control_reserve = !value[0];
+      send(config_item(8'd0, control_value(0)));
+      if (value == 0) send(rendezvous_item(16'hFFF4, 24'd3, tag_in_bin(16'hFFF4, 24'd3, bin, 1), 1));
+      host_keep_returns = 1;
+      drain("a write between headers");
+      host_keep_returns = 0;
+      expect_host_mode(entries_before, 1, "reserved header next to a write");
+    end
+  endtask
+
+  // a write of the bit during the sweep of a wildcard receive in a reserved context, and after it: the receive is
+  // returned with age 0 or handled as in the base block; with no write, a late candidate is dropped too
+  task automatic reserved_sweep();
+    bit [31:0] handle;
+    for (int late = 0; late < 3; late++) begin
+      empty_block("ahead of a sweep in a reserved context");
+      write_reserve(1);
+      for (int b = 0; b < 200; b++) send(rendezvous_item(16'h0F80, 24'd9, tag_in_bin(16'h0F80, 24'd9, b, 0), b));
+      drain("bins for a long sweep");
+      host_keep_returns = 1;
+      handle = post(16'hFFF8, 24'(6 + late), 32'd0, 0, 1);
+      wait_count(COUNT_COMMANDS, commands_accepted + 1, "wildcard receive accepted");
+      if (late == 1) while (!receive_status.exists(handle)) @(negedge clk);
+      if (late < 2) write_reserve(0);
+      send(rendezvous_item(16'hFFF8, 24'(6 + late), 32'd9, late));
+      drain("a write during a sweep");
+      host_keep_returns = 0;
+      if (late == 0) expect_outcome(handle, "write during the sweep");
+      else if (late == 1) expect_outcome(handle, "write after the sweep");
+      else begin
+        check_scenario++;
+        if (receive_status[handle] != STATUS_RETURNED || receive_age[handle] != 0)
+          fail("a wildcard receive in a reserved context took its late candidate");
+      end
+    end
+  endtask
+
+  // payload completions are tied to their message by the first slot, which no other live message holds
+  function automatic void loose_observe(bit [255:0] c, output int message);
+    message_rec m;
+    message = -1;
+    if (int'(c[3:0]) > STATUS_ERROR) fail($sformatf("completion with reserved status %0d", c[3:0]));
+    if (!c[4]) return;
+    foreach (ring[i])
+      if (ring[i].message >= 0)
+        if (!loose_completed.exists(ring[i].message) && messages[ring[i].message].slot == int'(c[167:160])) message = ring[i].message;
+    if (message < 0) fail($sformatf("payload completion for slot %0d, where no message waits for one", c[167:160]));
+    m = messages[message];
+    if (c[23:8] != m.context_id || c[47:24] != m.source || c[79:48] != m.tag || int'(c[141:112]) != m.length)
+      fail($sformatf("completion %s does not carry its message's key and length", describe(c)));
+    loose_completed[message] = 1;
+  endfunction
+
+  // every operation of the stretch has completed or been returned, and the block is idle and empty
+  function automatic bit loose_drained();
+    if (!stimulus_done() || ring.size() != 0 || outstanding.size() != 0) return 0;
+    for (int i = loose_first; i < messages.size(); i++)
+      if (!loose_completed.exists(i)) return 0;
+    return 1;
+  endfunction
+
+  task automatic wait_status(bit [31:0] handle, string what);
+    longint start;
+    start = cycle;
+    while (!receive_status.exists(handle)) begin
+      @(negedge clk);
+      if (cycle - start > DRAIN_LIMIT) fail($sformatf("no completion for the receive: %s", what));
+    end
+  endtask
+
+  task automatic wait_commands_sent(string what);
+    longint start;
+    start = cycle;
+    while (command_queue.size() != 0 || command_busy) begin
+      @(negedge clk);
+      if (cycle - start > DRAIN_LIMIT) fail($sformatf("commands not accepted: %s", what));
+    end
+  endtask
+
+  // the bit written with operations in reserved contexts stored; the order is then open, so the ports alone judge this
+  // stretch: nothing may hang, and every operation must end completed or returned
+  task automatic reserved_loose();
+    bit [31:0] key_tag;
+    bit [31:0] handles[2];
+    empty_block("ahead of writes with reserved entries stored");
+    write_reserve(0);
+    drain("bit cleared");
+    loose = 1;
+    loose_first = messages.size();
+    host_keep_returns = 1;
+
+    // a message in the list while the bit is 0, then an exact receive and a header of its key with the bit set
+    key_tag = tag_in_bin(16'hFFF3, 24'd7, 40, 0);
+    for (int i = 1; i < 3; i++) send(rendezvous_item(16'hFFF3, 24'd7, tag_in_bin(16'hFFF3, 24'd7, 40, i), i));
+    send(rendezvous_item(16'hFFF3, 24'd7, key_tag, 0));
+    for (int b = 0; b < 100; b++) send(rendezvous_item(16'h0F90, 24'd9, tag_in_bin(16'h0F90, 24'd9, b, 0), b));
+    pace("messages stored with the bit clear");
+    write_reserve(1);
+    void'(post(16'hFFF3, 24'd7, key_tag));
+    pace("exact receive with the bit set");
+    send(rendezvous_item(16'hFFF3, 24'd7, key_tag, 3));
+    void'(post(16'hFFF3, 24'd7, key_tag));
+
+    // a matching header during a reserved-context sweep, then the bit cleared before its end, and the reverse
+    handles[0] = post(16'hFFF5, 24'd8, 32'd0, 0, 1);
+    wait_commands_sent("wildcard receive in 0xFFF5");
+    send(rendezvous_item(16'hFFF5, 24'd8, 32'd9, 0));
+    wait_cycles(20);
+    write_reserve(0);
+    wait_status(handles[0], "bit cleared during a sweep");
+    handles[1] = post(16'hFFF6, 24'd8, 32'd0, 0, 1);
+    wait_commands_sent("wildcard receive in 0xFFF6");
+    send(rendezvous_item(16'hFFF6, 24'd8, 32'd9, 0));
+    wait_cycles(20);
+    write_reserve(1);
+    wait_status(handles[1], "bit set during a sweep");
+
+    loose_flush("writes with reserved entries stored");
+    expect_outcome(handles[0], "bit cleared during a sweep");
+    expect_outcome(handles[1], "bit set during a sweep");
+    loose_end();
+  endtask
+
+  // host mode takes every stored operation of a loose stretch out
+  // a header held by the refusal is stored after the accepted resume and needs another round
+  task automatic loose_flush(string where);
+    longint start;
+    send(config_item(8'd0, control_value(1)));
+    send(rendezvous_item(16'hFFFE, 24'hFFFFFE, 32'hFFFFFFFE, 0));
+    start = cycle;
+    while (!loose_drained()) begin
+      @(negedge clk);
+      if (stimulus_done() && quiet == 64) send(config_item(8'd0, control_value(1)));
+      if (cycle - start > DRAIN_LIMIT) begin
+        dump_ring();
+        fail($sformatf("%s: %0d receives outstanding, %0d deliveries owed, host state %0d", where, outstanding.size(),
+                       delivery_queue.size(), host_state));
+      end
+    end
+  endtask
+
+  function automatic void loose_end();
+    host_keep_returns = 0;
+    loose = 0;
+    board.resync(control_age_limit, control_reserve);
+    proven_headers = board.log.headers.size();
+    proven_commands = board.log.commands.size();
+  endfunction
+
+  // a reserved-kind header: its error completion shows that every header ahead of it has taken effect
+  task automatic header_fence(string where);
+    int fences;
+    longint start;
+    fences = error_seen[3];
+    start = cycle;
+    send(raw_item(header_beat(3, 0, 16'hFFFD, 24'd0, 32'd0, 0, '0)));
+    while (error_seen[3] == fences) begin
+      @(negedge clk);
+      if (cycle - start > DRAIN_LIMIT) fail($sformatf("no header fence completion at %s", where));
+    end
+  endtask
+
+  // a message and a receive in reserved contexts go to the list while the bit is 0; with the bit set, an exact receive
+  // and a header of their keys must not take them and are stored in their bins instead
+  // the order is open after the write, so only the absence of a completion is judged before host mode empties the block
+  task automatic reserved_list_entry();
+    bit [31:0] message_tag;
+    bit [31:0] receive_tag;
+    bit [31:0] listed;
+    bit [31:0] exact;
+    empty_block("ahead of list entries in reserved contexts");
+    write_reserve(0);
+    drain("bit cleared ahead of list entries");
+    loose = 1;
+    loose_first = messages.size();
+    host_keep_returns = 1;
+
+    message_tag = tag_in_bin(16'hFFF3, 24'd7, 41, 0);
+    for (int i = 1; i < 3; i++) send(rendezvous_item(16'hFFF3, 24'd7, tag_in_bin(16'hFFF3, 24'd7, 41, i), i));
+    send(rendezvous_item(16'hFFF3, 24'd7, message_tag, 0));
+    receive_tag = tag_in_bin(16'hFFF2, 24'd7, 42, 0);
+    for (int i = 1; i < 3; i++) void'(post(16'hFFF2, 24'd7, tag_in_bin(16'hFFF2, 24'd7, 42, i)));
+    listed = post(16'hFFF2, 24'd7, receive_tag);
+    header_fence("a message in the list");
+    command_fence("a receive in the list");
+
+    write_reserve(1);
+    header_fence("bit set");
+    exact = post(16'hFFF3, 24'd7, message_tag);
+    send(rendezvous_item(16'hFFF2, 24'd7, receive_tag, 3));
+    command_fence("an exact receive for the listed message");
+    header_fence("a header for the listed receive");
+    check_scenario++;
+    if (receive_status.exists(exact)) fail("an exact receive in a reserved context took a message from the list");
+    check_scenario++;
+    if (receive_status.exists(listed)) fail("a header in a reserved context took a receive from the list");
+
+    loose_flush("list entries in reserved contexts");
+    loose_end();
+  endtask
+
+  // a wildcard receive in a reserved context is returned with age 0 ahead of the flush of an older receive
+  task automatic reserved_wildcard_order();
+    bit [31:0] older;
+    bit [31:0] sweeping;
+    bit [31:0] tag;
+    int message;
+    string label;
+    label = "wildcard in a reserved context";
+    empty_block("ahead of a wildcard in a reserved context");
+    write_reserve(1);
+    drain("bit set ahead of a wildcard in a reserved context");
+    host_keep_returns = 1;
+    tag = tag_in_bin(16'hFFFB, 24'd7, 43, 0);
+    older = post(16'hFFFB, 24'd7, tag);
+    command_fence("older receive stored");
+    record_at = record_data.size();
+    sweeping = post(16'hFFFB, 24'd0, 32'd0, 1, 1);
+    wait_count(COUNT_HOST_ENTRIES, host_mode_entries + 1, "host mode by a wildcard in a reserved context");
+    send(rendezvous_item(16'hFFFB, 24'd7, tag, 5));
+    drain(label);
+    host_keep_returns = 0;
+    message = message_id(16'hFFFB, 24'd7, tag, 5);
+    expect_record(STATUS_RETURNED, int'(sweeping), 0, label);
+    expect_record(STATUS_RETURNED, int'(older), 1, label);
+    expect_record(STATUS_SPILLED, message, 0, label);
+    expect_records_end(label);
+    expect_given(older, message, label);
+    write_reserve(0);
+    drain("bit cleared after a wildcard in a reserved context");
+  endtask
+
+  task automatic test_reserved_context();
+    test_config();
+    reserved_reset();
+    reserved_range();
+    reserved_write_timing();
+    reserved_sweep();
+    reserved_loose();
+    reserved_list_entry();
+    reserved_wildcard_order();
+  endtask
+
   // host mode by the stamp threshold
   // each batch of receives ends with a reserved-opcode command: its error completion shows that every receive of the batch
   // is stored before the batch's headers go out, so the old entry's age is exact
@@ -3124,6 +3528,11 @@
     credit_returns = 0;
     fallbacks = 0;
     reserve_releases = 0;
+    sweep_matched = 0;
+    sweep_returned = 0;
+    loose = 0;
+    first_access_config = 0;
+    control_reserve = 0;
     withheld_most = 0;
     most_states = 0;
     match_window = 0;
@@ -3229,6 +3638,7 @@
       "host_list": test_host_list();
       "host_ring": test_host_ring();
       "reserve": test_reserve();
+      "reserved_context": test_reserved_context();
       "host_age": test_host_age();
       "host_order": test_host_order();
       "ring_held": test_ring_held();
