`timescale 1ns/1ps

package tmu_model_pkg;

  localparam int LIST_ENTRIES = 8;
  localparam int SLOTS = 256;
  localparam int MAX_EAGER_BYTES = 512;

  // ops that may still complete normally once a host-mode cause is seen
  localparam int ENTRY_LAG = 3;

  // an age over the limit is seen when its bin is read, at least once in this many operations
  localparam int AGE_SCAN_OPS = 512;

  // cycles that the ring cause must hold with no header waiting
  localparam int RING_HOLD_CYCLES = 16;

  // widest merge search before the checker gives up
  localparam int SEARCH_LIMIT = 200000;

  localparam int STATUS_MATCH = 0;
  localparam int STATUS_SPILLED = 1;
  localparam int STATUS_RETURNED = 2;
  localparam int STATUS_ACCEPTED = 3;
  localparam int STATUS_REFUSED = 4;
  localparam int STATUS_ERROR = 5;

  localparam int HEADER_MESSAGE = 0;
  localparam int HEADER_CONFIG = 1;
  localparam int HEADER_ERROR = 2;

  localparam int COMMAND_POST = 0;
  localparam int COMMAND_RESUME = 1;
  localparam int COMMAND_ERROR = 2;

  localparam int CAUSE_FULL = 1;
  localparam int CAUSE_AGE = 2;
  localparam int CAUSE_REQUEST = 3;
  localparam int CAUSE_RING = 4;

  // parts of the flush, in the order the block takes them
  localparam int FLUSH_RECEIVES = 0;
  localparam int FLUSH_MESSAGES = 1;
  localparam int FLUSH_LIST = 2;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_HOST = 1;
  localparam int MODE_HELD = 2;

  // bin hash
  function automatic bit [7:0] bin_of(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag);
    bit [71:0] bits;
    bit [7:0] crc;
    bit feedback;
    bits = {context_id, source, tag};
    crc = 8'h00;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic int eager_slots(int length);
    int slots;
    slots = (length + 127) / 128;
    return (slots == 0) ? 1 : slots;
  endfunction

  function automatic int eager_rows(int length);
    int rows;
    rows = (length + 63) / 64;
    return (rows == 0) ? 1 : rows;
  endfunction

  function automatic int payload_beats(int length, int offset);
    return (length == 0) ? 1 : (offset + length + 63) / 64;
  endfunction

  function automatic int clamp_age_limit(int value);
    if (value > 14) return 14;
    if (value < 4) return 4;
    return value;
  endfunction

  function automatic bit receive_matches(bit any_source, bit any_tag, bit [15:0] receive_context, bit [23:0] receive_source,
                                         bit [31:0] receive_tag, bit [15:0] message_context, bit [23:0] message_source,
                                         bit [31:0] message_tag);
    return (receive_context == message_context) && (any_source || receive_source == message_source) &&
           (any_tag || receive_tag == message_tag);
  endfunction

  // header and command beats
  function automatic bit [255:0] header_beat(int kind, int offset, bit [15:0] context_id, bit [23:0] source, bit [31:0] tag,
                                             int length, bit [127:0] descriptor);
    bit [255:0] beat;
    beat = '0;
    beat[1:0] = kind[1:0];
    beat[7:2] = offset[5:0];
    beat[23:8] = context_id;
    beat[47:24] = source;
    beat[79:48] = tag;
    beat[109:80] = length[29:0];
    beat[255:128] = descriptor;
    return beat;
  endfunction

  function automatic bit [255:0] config_beat(bit [7:0] address, bit [31:0] value);
    bit [255:0] beat;
    beat = '0;
    beat[1:0] = 2'd2;
    beat[15:8] = address;
    beat[47:16] = value;
    return beat;
  endfunction

  function automatic bit [127:0] command_beat(int opcode, bit any_source, bit any_tag, bit [15:0] context_id, bit [23:0] source,
                                              bit [31:0] tag, bit [31:0] handle);
    bit [127:0] beat;
    beat = '0;
    beat[1:0] = opcode[1:0];
    beat[2] = any_source;
    beat[3] = any_tag;
    beat[23:8] = context_id;
    beat[47:24] = source;
    beat[79:48] = tag;
    beat[111:80] = handle;
    return beat;
  endfunction

  // an expected completion: the bits in mask must equal value
  typedef struct packed {
    bit [255:0] value;
    bit [255:0] mask;
    bit check_age;
    int age_low;
    int age_high;
    bit flush_entry;
    int flush_part;
    int origin_header;
    int origin_command;
    int message;
  } expect_t;

  typedef struct packed {
    int id;
    bit unexpected;
    bit in_list;
    bit [7:0] bin;
    int age_low;
    int age_high;
    bit any_source;
    bit any_tag;
    bit [15:0] context_id;
    bit [23:0] source;
    bit [31:0] tag;
  } entry_t;

  class header_op;
    int kind;
    bit rendezvous;
    bit [15:0] context_id;
    bit [23:0] source;
    bit [31:0] tag;
    int length;
    int offset;
    int slot;
    int slots;
    int error;
    bit [31:0] value;
    longint accepted;
    int message;
  endclass

  class command_op;
    int kind;
    bit any_source;
    bit any_tag;
    bit [15:0] context_id;
    bit [23:0] source;
    bit [31:0] tag;
    bit [31:0] handle;
    int error;
    longint accepted;
  endclass


  function automatic expect_t base_expect(int status, bit payload);
    expect_t e;
    e.value = '0;
    e.mask = '0;
    e.check_age = 0;
    e.age_low = 0;
    e.age_high = 0;
    e.flush_entry = 0;
    e.flush_part = -1;
    e.origin_header = -1;
    e.origin_command = -1;
    e.message = -1;
    e.value[3:0] = status[3:0];
    e.mask[3:0] = '1;
    e.value[4] = payload;
    e.mask[4] = 1'b1;
    e.mask[183:176] = '1;
    e.mask[255:184] = '1;
    return e;
  endfunction

  function automatic expect_t with_key(expect_t e, bit [15:0] context_id, bit [23:0] source, bit [31:0] tag, bit check_source,
                                       bit check_tag);
    e.value[23:8] = context_id;
    e.mask[23:8] = '1;
    if (check_source) begin
      e.value[47:24] = source;
      e.mask[47:24] = '1;
    end
    if (check_tag) begin
      e.value[79:48] = tag;
      e.mask[79:48] = '1;
    end
    return e;
  endfunction

  function automatic expect_t with_message(expect_t e, header_op h);
    e = with_key(e, h.context_id, h.source, h.tag, 1, 1);
    e.value[5] = h.rendezvous;
    e.mask[5] = 1'b1;
    e.value[141:112] = h.length[29:0];
    e.mask[141:112] = '1;
    e.value[167:160] = h.slot[7:0];
    e.mask[167:160] = '1;
    e.message = h.message;
    return e;
  endfunction

  function automatic expect_t with_handle(expect_t e, bit [31:0] handle);
    e.value[111:80] = handle;
    e.mask[111:80] = '1;
    return e;
  endfunction

  function automatic expect_t with_flags(expect_t e, bit any_source, bit any_tag);
    e.value[6] = any_source;
    e.value[7] = any_tag;
    e.mask[7:6] = '1;
    return e;
  endfunction

  function automatic expect_t with_age(expect_t e, int low, int high);
    e.check_age = 1;
    e.age_low = low;
    e.age_high = high;
    e.value[159:144] = low[15:0];
    return e;
  endfunction

  function automatic expect_t error_expect(int code);
    expect_t e;
    e = base_expect(STATUS_ERROR, 0);
    e.value[183:176] = code[7:0];
    return e;
  endfunction

  function automatic bit expect_hit(expect_t e, bit [255:0] seen);
    int age;
    if (((seen ^ e.value) & e.mask) != '0) return 0;
    if (!e.check_age) return 1;
    age = int'(seen[159:144]);
    return age >= e.age_low && age <= e.age_high;
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_MATCH: return "match";
      STATUS_SPILLED: return "spilled";
      STATUS_RETURNED: return "returned";
      STATUS_ACCEPTED: return "resume accepted";
      STATUS_REFUSED: return "resume refused";
      STATUS_ERROR: return "protocol error";
      default: return "reserved status";
    endcase
  endfunction

  function automatic string describe(bit [255:0] c);
    return $sformatf("%s payload %0d rdv %0d any %0d%0d key %0h/%0h/%0h handle %0h length %0d age %0d slot %0d error %0d",
                     status_name(int'(c[3:0])), c[4], c[5], c[6], c[7], c[23:8], c[47:24], c[79:48], c[111:80], c[141:112],
                     c[159:144], c[167:160], c[183:176]);
  endfunction

  function automatic string describe_expect(expect_t e);
    string text;
    text = describe(e.value);
    if (!e.check_age) text = {text, " (any age)"};
    else if (e.age_high != e.age_low) text = {text, $sformatf(" (age %0d to %0d)", e.age_low, e.age_high)};
    if (e.mask[111:80] == '0) text = {text, " (any handle)"};
    return text;
  endfunction

  function automatic longint mix(longint state, longint value);
    longint x;
    x = state ^ (value * 64'h9E3779B97F4A7C15);
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    return x ^ (x >> 32);
  endfunction

  function automatic longint expect_hash(expect_t e);
    longint h;
    h = 64'h1234;
    for (int i = 0; i < 4; i++) begin
      h = mix(h, longint'(e.value[i*64+:64]));
      h = mix(h, longint'(e.mask[i*64+:64]));
    end
    h = mix(h, longint'(e.check_age));
    h = mix(h, longint'(e.flush_part));
    h = mix(h, longint'(e.origin_header));
    h = mix(h, longint'(e.origin_command));
    h = mix(h, longint'(e.age_low));
    return mix(h, longint'(e.age_high));
  endfunction

  class op_log;
    header_op headers[$];
    command_op commands[$];
    expect_t pool[$];
    longint pool_hash[$];

    function int keep(expect_t e);
      pool.push_back(e);
      pool_hash.push_back(expect_hash(e));
      return pool.size() - 1;
    endfunction
  endclass

  // one possible state of the block, reached by one merge of the header and command streams
  class block_state;
    int next_header;
    int next_command;
    int mode;
    int host_count;
    int armed;
    int triggers;
    int cause;
    int recent[ENTRY_LAG];
    int age_limit;
    int age_seen;
    entry_t entries[$];
    int list_fill;
    int owed_in_order[$];
    int owed_any_order[$];
    int owed_any_time[$];
    int failed_headers[$];

    // the op whose completions are being made, or none in a flush
    int origin_header;
    int origin_command;

    function void start();
      next_header = 0;
      next_command = 0;
      clear_state();
    endfunction

    function void clear_state();
      mode = MODE_NORMAL;
      host_count = 0;
      armed = -1;
      triggers = 0;
      cause = 0;
      for (int i = 0; i < ENTRY_LAG; i++) recent[i] = -1;
      age_limit = 14;
      age_seen = -1;
      entries.delete();
      list_fill = 0;
      owed_in_order.delete();
      owed_any_order.delete();
      owed_any_time.delete();
      failed_headers.delete();
    endfunction

    function block_state copy();
      block_state w;
      w = new();
      w.next_header = next_header;
      w.next_command = next_command;
      w.mode = mode;
      w.host_count = host_count;
      w.armed = armed;
      w.triggers = triggers;
      w.cause = cause;
      w.recent = recent;
      w.age_limit = age_limit;
      w.age_seen = age_seen;
      w.entries = entries;
      w.list_fill = list_fill;
      w.owed_in_order = owed_in_order;
      w.owed_any_order = owed_any_order;
      w.owed_any_time = owed_any_time;
      w.failed_headers = failed_headers;
      return w;
    endfunction

    function int own(op_log log, expect_t e);
      e.origin_header = origin_header;
      e.origin_command = origin_command;
      return log.keep(e);
    endfunction

    function int age_low(entry_t e);
      return e.age_low;
    endfunction

    function int age_high(entry_t e);
      return e.age_high;
    endfunction

    function bit waiting();
      return owed_in_order.size() != 0 || owed_any_order.size() != 0;
    endfunction

    function bit idle();
      return owed_in_order.size() == 0 && owed_any_order.size() == 0 && owed_any_time.size() == 0;
    endfunction

    function int ways_used(bit unexpected, bit [7:0] bin);
      int used;
      used = 0;
      foreach (entries[i])
        if (entries[i].unexpected == unexpected && entries[i].bin == bin && !entries[i].in_list) used++;
      return used;
    endfunction

    function longint signature(op_log log, bit with_ages = 1);
      longint h;
      longint set;
      int rank[2];
      h = mix(64'h51, longint'(next_header));
      h = mix(h, longint'(next_command));
      h = mix(h, longint'(mode));
      h = mix(h, longint'(host_count));
      h = mix(h, longint'(armed));
      h = mix(h, longint'(triggers));
      for (int i = 0; i < ENTRY_LAG; i++) h = mix(h, longint'(recent[i]));
      h = mix(h, longint'(age_limit));
      h = mix(h, longint'(age_seen));
      set = 0;
      rank[0] = 0;
      rank[1] = 0;
      foreach (entries[i]) begin
        longint one;
        one = mix(longint'(entries[i].id), longint'(entries[i].unexpected));
        one = mix(one, longint'(entries[i].in_list));
        if (with_ages) begin
          one = mix(one, longint'(entries[i].age_low));
          one = mix(one, longint'(entries[i].age_high));
        end
        one = mix(one, longint'(rank[entries[i].unexpected]));
        rank[entries[i].unexpected]++;
        set = set + one;
      end
      h = mix(h, set);
      foreach (owed_in_order[i]) h = mix(h, log.pool_hash[owed_in_order[i]]);
      set = 0;
      foreach (owed_any_order[i]) set = set + log.pool_hash[owed_any_order[i]];
      h = mix(h, set);
      set = 0;
      foreach (owed_any_time[i]) set = set + log.pool_hash[owed_any_time[i]];
      h = mix(h, set);
      foreach (failed_headers[i]) h = mix(h, longint'(failed_headers[i]));
      return h;
    endfunction

    // take the observed completion from what this state owes, or report a miss
    function int find(op_log log, bit [255:0] seen, output int kind);
      kind = 0;
      foreach (owed_any_time[i])
        if (expect_hit(log.pool[owed_any_time[i]], seen)) return i;
      kind = 1;
      if (owed_in_order.size() != 0) return expect_hit(log.pool[owed_in_order[0]], seen) ? 0 : -1;
      kind = 2;
      foreach (owed_any_order[i])
        if (expect_hit(log.pool[owed_any_order[i]], seen)) return i;
      return -1;
    endfunction

    function void take(op_log log, int index, int kind, output expect_t e);
      if (kind == 0) begin
        e = log.pool[owed_any_time[index]];
        owed_any_time.delete(index);
      end else if (kind == 1) begin
        e = log.pool[owed_in_order[0]];
        void'(owed_in_order.pop_front());
      end else begin
        e = log.pool[owed_any_order[index]];
        owed_any_order.delete(index);
      end
    endfunction

    function string owed(op_log log);
      if (owed_in_order.size() != 0) return describe_expect(log.pool[owed_in_order[0]]);
      if (owed_any_order.size() != 0) return $sformatf("one of %0d flushed entries, e.g. %s", owed_any_order.size(), describe_expect(log.pool[owed_any_order[0]]));
      if (owed_any_time.size() != 0) return describe_expect(log.pool[owed_any_time[0]]);
      return "nothing";
    endfunction

    function void arm(int reason, int lag = ENTRY_LAG);
      if (mode == MODE_NORMAL && (armed < 0 || armed > lag)) begin
        armed = lag;
        cause = reason;
      end
    endfunction

    // an age at the limit must be seen within AGE_SCAN_OPS operations; until then host mode may start at any point
    function void check_ages();
      int limit;
      limit = 1 << age_limit;
      foreach (entries[i])
        if (age_low(entries[i]) >= limit) begin
          if (age_seen < 0) age_seen = 0;
          return;
        end
      age_seen = -1;
    endfunction

    // an op that stores, or fails to store, steps the order count of its store
    function void step_ages(bit unexpected);
      foreach (entries[i])
        if (entries[i].unexpected == unexpected) begin
          entries[i].age_low++;
          entries[i].age_high++;
        end
      check_ages();
    endfunction

    function bit store(entry_t e, bit masked);
      step_ages(e.unexpected);
      if (!masked && ways_used(e.unexpected, e.bin) < 2) begin
        e.in_list = 0;
      end else if (list_fill < LIST_ENTRIES) begin
        list_fill++;
        e.in_list = 1;
      end else begin
        return 0;
      end
      e.age_low = 0;
      e.age_high = 0;
      entries.push_back(e);
      check_ages();
      return 1;
    endfunction

    function void remove(int index);
      if (entries[index].in_list) list_fill--;
      entries.delete(index);
      check_ages();
    endfunction

    // every op shifts the record of messages matched by the last few ops
    function void step_armed();
      if (armed > 0) armed--;
      if (age_seen >= 0) begin
        age_seen++;
        if (age_seen >= AGE_SCAN_OPS) arm(CAUSE_AGE);
      end
      for (int i = ENTRY_LAG - 1; i > 0; i--) recent[i] = recent[i-1];
      recent[0] = -1;
    endfunction

    function bit recently_matched(int header_index);
      for (int i = 0; i < ENTRY_LAG; i++)
        if (recent[i] == header_index) return 1;
      return 0;
    endfunction

    function void apply_header(op_log log);
      header_op h;
      int found;
      expect_t e;
      entry_t entry;
      h = log.headers[next_header];
      next_header++;
      origin_header = next_header - 1;
      origin_command = -1;
      step_armed();
      if (h.kind == HEADER_ERROR) begin
        e = error_expect(h.error);
        if (h.error == 1 || h.error == 2) begin
          e = with_key(e, h.context_id, h.source, h.tag, 1, 1);
          e.value[141:112] = h.length[29:0];
          e.mask[141:112] = '1;
        end
        owed_in_order.push_back(own(log, e));
        return;
      end
      if (h.kind == HEADER_CONFIG) begin
        age_limit = clamp_age_limit(int'(h.value[7:4]));
        // ops already issued behind the write still end normally
        if (mode == MODE_NORMAL) begin
          if (h.value[0]) arm(CAUSE_REQUEST);
          check_ages();
        end
        return;
      end
      if (mode != MODE_NORMAL) begin
        e = with_message(base_expect(STATUS_SPILLED, 1), h);
        owed_in_order.push_back(own(log, e));
        host_count++;
        return;
      end
      found = -1;
      foreach (entries[i])
        if (found < 0 && !entries[i].unexpected && receive_matches(entries[i].any_source, entries[i].any_tag,
                                                                  entries[i].context_id, entries[i].source, entries[i].tag,
                                                                  h.context_id, h.source, h.tag))
          found = i;
      if (found >= 0) begin
        e = with_message(base_expect(STATUS_MATCH, 1), h);
        e = with_flags(e, entries[found].any_source, entries[found].any_tag);
        e = with_handle(e, log.commands[entries[found].id].handle);
        e = with_age(e, age_low(entries[found]), age_high(entries[found]));
        owed_in_order.push_back(own(log, e));
        remove(found);
        recent[0] = next_header - 1;
        return;
      end
      entry.id = next_header - 1;
      entry.unexpected = 1;
      entry.in_list = 0;
      entry.bin = bin_of(h.context_id, h.source, h.tag);
      entry.age_low = 0;
      entry.age_high = 0;
      entry.any_source = 0;
      entry.any_tag = 0;
      entry.context_id = h.context_id;
      entry.source = h.source;
      entry.tag = h.tag;
      if (!store(entry, 0)) begin
        owed_any_time.push_back(own(log, with_age(with_message(base_expect(STATUS_SPILLED, 1), h), 0, 0)));
        failed_headers.push_back(next_header - 1);
        triggers++;
        arm(CAUSE_FULL);
      end
    endfunction

    function expect_t returned_now(command_op c);
      expect_t e;
      e = base_expect(STATUS_RETURNED, 0);
      e = with_key(e, c.context_id, c.source, c.tag, !c.any_source, !c.any_tag);
      e = with_flags(e, c.any_source, c.any_tag);
      return with_handle(e, c.handle);
    endfunction

    // a header whose store failed, among the ops still in flight, that this wildcard receive matches; its spilled
    // completion may already be out, since a sweeping receive ends long after it
    function bit failed_header_matches(op_log log, command_op c);
      header_op h;
      if (armed < 0) return 0;
      foreach (failed_headers[i]) begin
        h = log.headers[failed_headers[i]];
        if (receive_matches(c.any_source, c.any_tag, c.context_id, c.source, c.tag, h.context_id, h.source, h.tag)) return 1;
      end
      return 0;
    endfunction

    function void apply_command(op_log log);
      command_op c;
      header_op h;
      int found;
      expect_t e;
      entry_t entry;
      c = log.commands[next_command];
      next_command++;
      origin_header = -1;
      origin_command = next_command - 1;
      step_armed();
      if (c.kind == COMMAND_ERROR) begin
        e = error_expect(c.error);
        e = with_key(e, c.context_id, c.source, c.tag, 1, 1);
        e = with_handle(e, c.handle);
        owed_in_order.push_back(own(log, e));
        return;
      end
      if (c.kind == COMMAND_RESUME) begin
        if (mode == MODE_NORMAL) begin
          owed_in_order.push_back(own(log, with_handle(error_expect(6), c.handle)));
        end else if (c.handle == host_count) begin
          owed_in_order.push_back(own(log, with_handle(base_expect(STATUS_ACCEPTED, 0), host_count)));
          mode = MODE_NORMAL;
          host_count = 0;
        end else begin
          owed_in_order.push_back(own(log, with_handle(base_expect(STATUS_REFUSED, 0), host_count)));
          mode = MODE_HELD;
        end
        return;
      end
      if (mode != MODE_NORMAL) begin
        owed_in_order.push_back(own(log, returned_now(c)));
        host_count++;
        return;
      end
      if ((c.any_source || c.any_tag) && failed_header_matches(log, c)) begin
        owed_any_time.push_back(own(log, with_age(returned_now(c), 0, 0)));
        triggers++;
        step_ages(0);
        return;
      end
      found = -1;
      foreach (entries[i])
        if (found < 0 && entries[i].unexpected && receive_matches(c.any_source, c.any_tag, c.context_id, c.source, c.tag,
                                                                  entries[i].context_id, entries[i].source, entries[i].tag))
          found = i;
      if (found >= 0) begin
        h = log.headers[entries[found].id];
        e = with_message(base_expect(STATUS_MATCH, 1), h);
        e = with_flags(e, c.any_source, c.any_tag);
        e = with_handle(e, c.handle);
        e = with_age(e, age_low(entries[found]), age_high(entries[found]));
        owed_in_order.push_back(own(log, e));
        recent[0] = entries[found].id;
        remove(found);
        return;
      end
      entry.id = next_command - 1;
      entry.unexpected = 0;
      entry.in_list = 0;
      entry.bin = bin_of(c.context_id, c.source, c.tag);
      entry.age_low = 0;
      entry.age_high = 0;
      entry.any_source = c.any_source;
      entry.any_tag = c.any_tag;
      entry.context_id = c.context_id;
      entry.source = c.source;
      entry.tag = c.tag;
      if (!store(entry, c.any_source || c.any_tag)) begin
        owed_any_time.push_back(own(log, with_age(returned_now(c), 0, 0)));
        triggers++;
        arm(CAUSE_FULL);
      end
    endfunction

    // flush every stored entry with its age at the flush; order within the flush is free
    function void enter_host(op_log log);
      expect_t e;
      int flushed;
      origin_header = -1;
      origin_command = -1;
      flushed = entries.size();
      foreach (entries[i]) begin
        if (entries[i].unexpected) begin
          e = with_message(base_expect(STATUS_SPILLED, 1), log.headers[entries[i].id]);
        end else begin
          command_op c;
          c = log.commands[entries[i].id];
          e = base_expect(STATUS_RETURNED, 0);
          e = with_key(e, c.context_id, c.source, c.tag, !c.any_source, !c.any_tag);
          e = with_flags(e, c.any_source, c.any_tag);
          e = with_handle(e, c.handle);
        end
        e = with_age(e, age_low(entries[i]), age_high(entries[i]));
        e.flush_entry = 1;
        e.flush_part = entries[i].in_list ? FLUSH_LIST : entries[i].unexpected ? FLUSH_MESSAGES : FLUSH_RECEIVES;
        owed_any_order.push_back(own(log, e));
      end

      // the failed store's completion is the first of host mode, ahead of the flush
      foreach (owed_any_time[i]) owed_in_order.push_back(owed_any_time[i]);
      owed_any_time.delete();
      failed_headers.delete();
      entries.delete();
      list_fill = 0;
      mode = MODE_HOST;
      host_count = flushed + triggers;
      triggers = 0;
      armed = -1;
      age_seen = -1;
    endfunction

    function bit age_possible();
      int limit;
      if (armed >= 0) return 0;
      limit = 1 << age_limit;
      foreach (entries[i])
        if (age_high(entries[i]) >= limit) return 1;
      return 0;
    endfunction

    // states that differ only in the ages of their entries become one state with age ranges
    function void widen(block_state other);
      foreach (entries[i])
        foreach (other.entries[j])
          if (other.entries[j].id == entries[i].id && other.entries[j].unexpected == entries[i].unexpected) begin
            if (other.entries[j].age_low < entries[i].age_low) entries[i].age_low = other.entries[j].age_low;
            if (other.entries[j].age_high > entries[i].age_high) entries[i].age_high = other.entries[j].age_high;
          end
    endfunction

    function bit message_unmatched(int header_index);
      if (header_index < 0) return 0;
      if (header_index >= next_header) return 1;
      foreach (entries[i])
        if (entries[i].unexpected && entries[i].id == header_index) return 1;
      return 0;
    endfunction

    function int stored_count();
      return entries.size();
    endfunction
  endclass

  typedef block_state block_state_queue[$];

  // the set of block states that agree with every completion seen so far
  class tmu_scoreboard;
    op_log log;
    block_state states[$];
    int searched;
    int widest;
    string failure;

    // ring view kept by the testbench
    int head_message;
    longint low_credit_cycle;
    int credits_now;

    function new();
      log = new();
      widest = 0;
      restart();
    endfunction

    function void restart();
      block_state state;
      log.headers.delete();
      log.commands.delete();
      log.pool.delete();
      log.pool_hash.delete();
      states.delete();
      state = new();
      state.start();
      states.push_back(state);
      head_message = -1;
      low_credit_cycle = -1000000;
      credits_now = 0;
    endfunction

    function int available_headers(longint cutoff);
      int count;
      count = log.headers.size();
      while (count > 0 && log.headers[count-1].accepted >= cutoff) count--;
      return count;
    endfunction

    function int available_commands(longint cutoff);
      int count;
      count = log.commands.size();
      while (count > 0 && log.commands[count-1].accepted >= cutoff) count--;
      return count;
    endfunction

    function longint last_accepted(block_state state);
      longint latest;
      latest = -1000000;
      if (state.next_header > 0) latest = log.headers[state.next_header-1].accepted;
      if (state.next_command > 0 && log.commands[state.next_command-1].accepted > latest)
        latest = log.commands[state.next_command-1].accepted;
      return latest;
    endfunction

    // the ring cause may have held at this point of the merge, or a few ops before it with the head message'code op in flight
    function bit ring_possible(block_state state);
      if (state.mode != MODE_NORMAL || head_message < 0 || low_credit_cycle < 0) return 0;
      if (low_credit_cycle < last_accepted(state)) return 0;
      return state.message_unmatched(head_message) || state.recently_matched(head_message);
    endfunction

    // every way to go one op further
    function void successors(block_state state, int headers, int commands, ref block_state next[$]);
      block_state following;
      next.delete();
      if (state.armed >= 0) begin
        following = state.copy();
        following.enter_host(log);
        next.push_back(following);
        if (state.armed == 0) return;
      end else if (state.mode == MODE_NORMAL && ring_possible(state)) begin
        following = state.copy();
        following.cause = CAUSE_RING;
        following.enter_host(log);
        next.push_back(following);
      end else if (state.mode == MODE_NORMAL && state.age_possible()) begin
        following = state.copy();
        following.arm(CAUSE_AGE);
        next.push_back(following);
      end
      if (state.next_header < headers && state.mode != MODE_HELD) begin
        following = state.copy();
        following.apply_header(log);
        next.push_back(following);
      end
      if (state.next_command < commands) begin
        following = state.copy();
        following.apply_command(log);
        next.push_back(following);
      end
    endfunction

    // explain one completion that became visible at cycle visible; returns 0 when no merge explains it
    // what one completion tells: its message, whether it is a flushed entry and of which part, and the header and command
    // that made it; a field on which the explanations differ is -1
    function bit observe(bit [255:0] seen, longint visible, output int message, output bit flushed, output int part,
                         output int origin_header, output int origin_command);
      block_state stack[$];
      block_state results[$];
      block_state next[$];
      block_state state;
      block_state trial;
      bit visited[longint];
      bit kept[longint];
      int headers;
      int commands;
      expect_t taken;
      bit first_result;
      string example;
      message = -1;
      flushed = 0;
      part = -1;
      origin_header = -1;
      origin_command = -1;
      first_result = 1;
      headers = available_headers(visible);
      commands = available_commands(visible);
      searched = 0;
      example = "";
      foreach (states[i]) stack.push_back(states[i]);
      while (stack.size() != 0) begin
        state = stack.pop_back();
        searched++;
        if (searched > SEARCH_LIMIT) begin
          failure = $sformatf("merge search wider than %0d states", SEARCH_LIMIT);
          return 0;
        end
        if (state.owed_any_time.size() != 0 || state.waiting()) begin
          int index;
          int kind;
          index = state.find(log, seen, kind);
          if (index >= 0) begin
            longint code;
            trial = state.copy();
            trial.take(log, index, kind, taken);
            code = trial.signature(log);
            if (!kept.exists(code)) begin
              kept[code] = 1;
              results.push_back(trial);
              message = taken.message;
              flushed = taken.flush_entry;
              part = (first_result || part == taken.flush_part) ? taken.flush_part : -1;
              origin_header = (first_result || origin_header == taken.origin_header) ? taken.origin_header : -1;
              origin_command = (first_result || origin_command == taken.origin_command) ? taken.origin_command : -1;
              first_result = 0;
            end
            continue;
          end
          if (state.waiting()) begin
            if (example == "") example = $sformatf("expected %s", state.owed(log));
            continue;
          end
        end
        successors(state, headers, commands, next);
        if (next.size() == 0 && example == "")
          example = $sformatf("no op left to explain it (headers %0d of %0d, commands %0d of %0d)", state.next_header, headers,
                              state.next_command, commands);
        foreach (next[i]) begin
          longint code;
          code = next[i].signature(log);
          if (!visited.exists(code)) begin
            visited[code] = 1;
            stack.push_back(next[i]);
          end
        end
      end
      if (searched > widest) widest = searched;
      if (results.size() == 0) begin
        failure = $sformatf("completion %s fits no order of operations; %s", describe(seen), example);
        return 0;
      end
      states = merge(prune(results, headers, commands));
      release_pool();
      return 1;
    endfunction

    // a state that another state reaches by applying more ops of one stream adds nothing: drop it
    function void prune_walk(block_state from, bit header_stream, int headers, int commands, ref int index_of[longint],
                             ref bit gone[$]);
      block_state state;
      longint code;
      state = from;
      for (int step = 0; step < 64; step++) begin
        if (header_stream) begin
          if (state.next_header >= headers || state.mode == MODE_HELD) return;
          state = state.copy();
          state.apply_header(log);
        end else begin
          if (state.next_command >= commands) return;
          state = state.copy();
          state.apply_command(log);
        end
        if (!state.idle() || state.armed == 0) return;
        code = state.signature(log);
        if (index_of.exists(code)) gone[index_of[code]] = 1;
      end
    endfunction

    function block_state_queue prune(block_state results[$], int headers, int commands);
      int index_of[longint];
      bit gone[$];
      block_state kept[$];
      if (results.size() < 2) return results;
      results.sort() with (item.next_header + item.next_command);
      foreach (results[i]) begin
        index_of[results[i].signature(log)] = i;
        gone.push_back(0);
      end
      foreach (results[i])
        if (!gone[i]) begin
          prune_walk(results[i], 0, headers, commands, index_of, gone);
          prune_walk(results[i], 1, headers, commands, index_of, gone);
        end
      foreach (results[i])
        if (!gone[i]) kept.push_back(results[i]);
      return kept;
    endfunction

    function block_state_queue merge(block_state results[$]);
      int index_of[longint];
      block_state merged[$];
      longint shape;
      if (results.size() < 2) return results;
      foreach (results[i]) begin
        shape = results[i].signature(log, 0);
        if (index_of.exists(shape)) begin
          merged[index_of[shape]].widen(results[i]);
        end else begin
          index_of[shape] = merged.size();
          merged.push_back(results[i]);
        end
      end
      return merged;
    endfunction


    // the block has been quiet: every accepted op must have taken effect and owes nothing
    function bit settle(bit ring_definite);
      block_state stack[$];
      block_state results[$];
      block_state next[$];
      block_state state;
      bit visited[longint];
      bit kept[longint];
      int headers;
      int commands;
      string example;
      headers = log.headers.size();
      commands = log.commands.size();
      searched = 0;
      example = "";
      foreach (states[i]) stack.push_back(states[i]);
      while (stack.size() != 0) begin
        state = stack.pop_back();
        searched++;
        if (searched > SEARCH_LIMIT) begin
          failure = $sformatf("merge search wider than %0d states", SEARCH_LIMIT);
          return 0;
        end
        if (!state.idle()) begin
          if (example == "") example = $sformatf("still expected %s", state.owed(log));
          continue;
        end
        successors(state, headers, commands, next);
        if ((state.next_header >= headers || state.mode == MODE_HELD) && state.next_command >= commands && state.armed < 0) begin
          if (ring_definite && state.mode == MODE_NORMAL && state.message_unmatched(head_message)) begin
            if (example == "") example = "host mode expected: the head message is unmatched and fewer than four slots are free";
          end else begin
            longint code;
            code = state.signature(log);
            if (!kept.exists(code)) begin
              kept[code] = 1;
              results.push_back(state);
            end
          end
        end
        foreach (next[i]) begin
          longint code;
          code = next[i].signature(log);
          if (!visited.exists(code)) begin
            visited[code] = 1;
            stack.push_back(next[i]);
          end
        end
      end
      if (searched > widest) widest = searched;
      if (results.size() == 0) begin
        failure = $sformatf("block quiet but %s", example);
        return 0;
      end
      states = results;
      release_pool();
      return 1;
    endfunction

    // the pool of owed completions is emptied whenever no state owes one
    function void release_pool();
      foreach (states[i])
        if (!states[i].idle()) return;
      log.pool.delete();
      log.pool_hash.delete();
    endfunction

    function string op_text(bit header, int index);
      if (header) begin
        header_op h;
        h = log.headers[index];
        case (h.kind)
          HEADER_MESSAGE: return $sformatf("H%0d %s %0h/%0h/%0h slot %0d at %0d", index, h.rendezvous ? "rdv" : "eager",
                                           h.context_id, h.source, h.tag, h.slot, h.accepted);
          HEADER_CONFIG: return $sformatf("H%0d config %0h at %0d", index, h.value, h.accepted);
          default: return $sformatf("H%0d error %0d at %0d", index, h.error, h.accepted);
        endcase
      end else begin
        command_op c;
        c = log.commands[index];
        case (c.kind)
          COMMAND_POST: return $sformatf("C%0d post %0h/%0h/%0h any %0d%0d handle %0h at %0d", index, c.context_id, c.source, c.tag,
                                         c.any_source, c.any_tag, c.handle, c.accepted);
          COMMAND_RESUME: return $sformatf("C%0d resume %0d at %0d", index, c.handle, c.accepted);
          default: return $sformatf("C%0d error %0d at %0d", index, c.error, c.accepted);
        endcase
      end
    endfunction

    // the states before a failure and the operations still open in them
    function void dump();
      int first_header;
      int first_command;
      first_header = log.headers.size();
      first_command = log.commands.size();
      foreach (states[i]) begin
        $display("  state %0d: cause %0d header %0d command %0d mode %0d armed %0d count %0d stored %0d list %0d owed %0d/%0d/%0d",
                 i, states[i].cause, states[i].next_header, states[i].next_command, states[i].mode, states[i].armed, states[i].host_count,
                 states[i].entries.size(), states[i].list_fill, states[i].owed_in_order.size(), states[i].owed_any_order.size(),
                 states[i].owed_any_time.size());
        if (states[i].next_header < first_header) first_header = states[i].next_header;
        if (states[i].next_command < first_command) first_command = states[i].next_command;
      end
      if (states.size() != 0)
        foreach (states[0].entries[i])
          $display("  stored %s %0d age %0d %s", states[0].entries[i].unexpected ? "message" : "receive", states[0].entries[i].id,
                   states[0].age_low(states[0].entries[i]), states[0].entries[i].in_list ? "list" : "way");
      for (int i = first_header; i < log.headers.size() && i < first_header + 24; i++) $display("  open %s", op_text(1, i));
      for (int i = first_command; i < log.commands.size() && i < first_command + 24; i++) $display("  open %s", op_text(0, i));
      $display("  ring head header %0d, low credits at %0d, credits %0d", head_message, low_credit_cycle, credits_now);
    endfunction

    function int stored_entries();
      int most;
      most = 0;
      foreach (states[i])
        if (states[i].stored_count() > most) most = states[i].stored_count();
      return most;
    endfunction

    function bit in_host_mode();
      foreach (states[i])
        if (states[i].mode != MODE_NORMAL) return 1;
      return 0;
    endfunction
  endclass

  // one header as the ring writer takes it from the header queue
  class writer_entry;
    bit push;
    bit discard;
    bit rendezvous;
    bit [9:0] length;
    bit [5:0] offset;
    bit [7:0] first_slot;
    bit start_bank;
    bit [127:0] descriptor;
  endclass

  function automatic int rows_of(bit rendezvous, int length);
    return rendezvous ? 1 : eager_rows(length);
  endfunction

  // cycle model of the payload path: the header and payload port registers, the ring writer, the ring banks, the
  // filled flags and delivery
  // it runs one cycle behind the ports, because a header's hand-off to the writer shows only in the next cycle's hdr_ready
  class payload_path;
    localparam int MESSAGE_DEPTH = 16;
    localparam int REQUEST_DEPTH = 8;
    localparam int RELEASE_DEPTH = 4;

    // reset synchroniser and unit reset
    bit first_stage;
    bit second_stage;
    bit unit_reset;
    bit first_known;
    bit second_known;
    bit unit_known;
    bit synced;

    // header port register and the writer's message queue
    bit header_port_valid;
    bit header_hold_valid;
    bit header_ready;
    writer_entry header_port;
    writer_entry header_hold;
    writer_entry message_entries[MESSAGE_DEPTH];
    int message_write;
    int message_read;
    int message_count;

    // payload port register
    bit payload_port_valid;
    bit payload_hold_valid;
    bit payload_ready;
    bit [512:0] payload_port;
    bit [512:0] payload_hold;

    // ring writer
    bit current_valid;
    bit current_discard;
    bit current_rendezvous;
    bit [9:0] current_length;
    bit [5:0] current_offset;
    bit [3:0] current_rows;
    bit [7:0] current_first_slot;
    bit [7:0] current_slot;
    bit current_bank;
    bit [3:0] current_row;
    bit [127:0] current_descriptor;
    bit have_held;
    bit [511:0] held;
    bit deferred_valid;
    bit [7:0] deferred_slot;
    bit deferred_bank;
    bit [7:0] deferred_first_slot;
    bit [5:0] deferred_offset;
    bit [5:0] deferred_length;
    bit write_valid;
    bit write_bank;
    bit [7:0] write_address;
    bit [511:0] write_data;
    bit fill;
    bit [7:0] fill_slot;

    // ring banks, with what is known of their rows and outputs
    bit [511:0] rows[2][256];
    bit row_known[2][256];
    bit [511:0] bank_out[2];
    bit bank_out_known[2];
    bit [255:0] filled;

    // delivery
    bit request_valid;
    bit [15:0] request;
    bit [15:0] request_entries[REQUEST_DEPTH];
    int request_write;
    int request_read;
    int request_count;
    bit reader_valid;
    bit reader_filled;
    bit [7:0] reader_first_slot;
    bit [2:0] reader_slots;
    bit [7:0] reader_slot;
    bit reader_bank;
    bit [3:0] reader_row;
    bit [3:0] reader_rows;
    bit reader_known;
    bit read_valid;
    bit read_bank;
    bit read_last;
    bit read_known;
    bit [511:0] queue_data[2];
    bit queue_last[2];
    bit queue_data_known[2];
    bit queue_last_known[2];
    bit queue_write;
    bit queue_read;
    int queue_count;
    bit [511:0] dlv_data;
    bit dlv_last;
    bit dlv_valid;
    bit dlv_data_known;
    bit dlv_last_known;
    bit [10:0] release_entries[RELEASE_DEPTH];
    int release_write;
    int release_read;
    bit release_valid;
    bit [10:0] release_slot;

    function new();
      first_known = 0;
      second_known = 0;
      unit_known = 0;
      synced = 0;
      forget();
    endfunction

    // what no reset clears is unknown after power-up and after a reset that the model did not follow
    function void forget();
      for (int b = 0; b < 2; b++) begin
        bank_out_known[b] = 0;
        queue_data_known[b] = 0;
        queue_last_known[b] = 0;
        for (int s = 0; s < 256; s++) row_known[b][s] = 0;
      end
      reader_known = 0;
      read_known = 0;
      dlv_data_known = 0;
      dlv_last_known = 0;
    endfunction

    function void lose();
      synced = 0;
    endfunction

    function void apply_reset();
      header_port_valid = 0;
      header_hold_valid = 0;
      header_ready = 0;
      payload_port_valid = 0;
      payload_hold_valid = 0;
      payload_ready = 0;
      dlv_valid = 0;
      message_write = 0;
      message_read = 0;
      message_count = 0;
      current_valid = 0;
      have_held = 0;
      deferred_valid = 0;
      write_valid = 0;
      fill = 0;
      filled = '0;
      request_valid = 0;
      request_write = 0;
      request_read = 0;
      request_count = 0;
      reader_valid = 0;
      reader_filled = 0;
      read_valid = 0;
      queue_write = 0;
      queue_read = 0;
      queue_count = 0;
      release_write = 0;
      release_read = 0;
      release_valid = 0;
    endfunction

    // one clock edge
    // header_taken is hdr_ready of the next cycle, which the port register raises only if its beat was handed on
    function void step(bit rst_n, bit hdr_valid, writer_entry header_in, bit header_taken, bit pld_valid, bit [511:0] pld_data,
                       bit pld_last, bit request_in, bit [15:0] request_fields, bit dlv_ready);
      bit reset_sync;
      bit port_reset;
      bit reset;
      bit header_out_valid;
      writer_entry header_out;
      bit taken;
      bit message_push;
      bit message_valid;
      writer_entry message_head;
      bit beat_valid;
      bit [511:0] beat;
      bit beat_last;
      bit [511:0] rotated;
      bit slot_free;
      bit rows_left;
      bit last_row;
      bit consume;
      bit emit;
      bit emit_rendezvous;
      bit emit_merge;
      bit load_held;
      bit finish;
      bit make_deferred;
      bit fill_now;
      bit [3:0] row_after;
      bit [63:0] low_bytes;
      bit [63:0] length_bytes;
      bit [5:0] row_offset;
      bit [5:0] row_length;
      bit row_last;
      bit row_empty;
      bit [511:0] low_source;
      bit [511:0] high_source;
      bit [511:0] row_data;
      bit row_valid;
      bit load;
      bit [1:0] writer_busy;
      bit [7:0] head_slot;
      bit head_bank;
      bit [3:0] head_rows;
      bit [2:0] head_slots;
      bit output_full;
      bit issue;
      bit issue_last;
      bit reader_finish;
      bit reader_load;
      bit [511:0] read_data;
      bit read_data_known;
      bit output_free;
      bit queue_pop;
      bit queue_push;
      bit delivered;
      bit [255:0] release_first;
      bit stalled;

      // reset synchroniser; the model takes up the block where a unit reset lands
      reset_sync = !second_stage;
      port_reset = unit_reset || reset_sync;
      reset = unit_reset;
      if (!synced || !unit_known || !second_known) begin
        if (unit_known && unit_reset) begin
          apply_reset();
          forget();
          synced = 1;
        end
        unit_known = second_known;
        unit_reset = reset_sync;
        second_known = first_known;
        second_stage = first_stage;
        first_known = 1;
        first_stage = rst_n;
        return;
      end

      // port registers
      header_out_valid = header_hold_valid || header_port_valid;
      header_out = header_hold_valid ? header_hold : header_port;
      taken = header_out_valid && !port_reset && header_taken;
      message_push = taken && header_out.push;
      beat_valid = payload_hold_valid || payload_port_valid;
      {beat_last, beat} = payload_hold_valid ? payload_hold : payload_port;

      // ring writer schedule
      message_valid = message_count != 0;
      message_head = message_entries[message_read];
      rotated = 512'({beat, beat} >> {current_offset, 3'b000});
      slot_free = !deferred_valid;
      rows_left = current_row < current_rows;
      last_row = current_row == current_rows - 4'd1;
      row_after = current_row + 4'd1;
      consume = 0;
      emit = 0;
      emit_rendezvous = 0;
      emit_merge = 0;
      load_held = 0;
      finish = 0;
      make_deferred = 0;
      fill_now = 0;
      if (current_valid) begin
        if (current_rendezvous) begin
          if (slot_free) begin
            emit = 1;
            emit_rendezvous = 1;
            finish = 1;
            fill_now = 1;
          end
        end else if (current_discard) begin
          if (beat_valid) begin
            consume = 1;
            finish = beat_last;
          end
        end else if (current_offset == 0) begin
          if (beat_valid && slot_free) begin
            consume = 1;
            emit = rows_left;
            finish = beat_last;
            fill_now = beat_last;
          end
        end else if (!have_held) begin
          if (beat_valid && !beat_last) begin
            consume = 1;
            load_held = 1;
          end else if (beat_valid && slot_free) begin
            consume = 1;
            emit = rows_left;
            finish = 1;
            fill_now = 1;
          end
        end else if (beat_valid && slot_free) begin
          consume = 1;
          emit = rows_left;
          emit_merge = 1;
          load_held = 1;
          finish = beat_last;
          make_deferred = beat_last && row_after < current_rows;
          fill_now = beat_last && !make_deferred;
        end
      end

      // row data
      row_offset = deferred_valid ? deferred_offset : current_offset;
      row_length = deferred_valid ? deferred_length : current_length[5:0];
      row_last = deferred_valid || last_row;
      row_empty = !deferred_valid && current_length == 0;
      low_bytes = 64'hffff_ffff_ffff_ffff >> row_offset;
      low_source = (deferred_valid || emit_merge) ? held : rotated;
      high_source = emit_merge ? rotated : '0;
      if (!row_last || (row_length == 0 && !row_empty)) length_bytes = '1;
      else length_bytes = (64'd1 << row_length) - 64'd1;
      for (int j = 0; j < 64; j++) begin
        if (!length_bytes[j]) row_data[8*j+:8] = 8'd0;
        else if (low_bytes[j]) row_data[8*j+:8] = low_source[8*j+:8];
        else row_data[8*j+:8] = high_source[8*j+:8];
      end
      row_valid = deferred_valid || emit;
      load = message_valid && (!current_valid || finish);
      writer_busy = {write_valid && write_bank, write_valid && !write_bank};

      // delivery schedule
      {head_slot, head_bank, head_rows, head_slots} = request_entries[request_read];
      output_full = int'(dlv_valid) + queue_count + int'(read_valid) > 2;
      issue = reader_valid && reader_filled && !output_full && !writer_busy[reader_bank];
      issue_last = reader_row == reader_rows - 4'd1;
      reader_finish = issue && issue_last;
      reader_load = request_count != 0 && (!reader_valid || reader_finish);
      read_data = read_bank ? bank_out[1] : bank_out[0];
      read_data_known = read_known && (read_bank ? bank_out_known[1] : bank_out_known[0]);
      output_free = !dlv_valid || dlv_ready;
      queue_pop = output_free && queue_count != 0;
      queue_push = read_valid && !(output_free && queue_count == 0);
      delivered = dlv_valid && dlv_ready && dlv_last;
      release_first = release_valid ? 256'd1 << release_slot[10:3] : '0;

      // ring banks: the writer wins its bank, and every access loads the bank output with the row's old contents
      for (int b = 0; b < 2; b++) begin
        bit write_enable;
        bit read_enable;
        bit [7:0] address;
        write_enable = writer_busy[b];
        read_enable = issue && reader_bank == 1'(b);
        if (write_enable || read_enable) begin
          address = write_enable ? write_address : reader_slot;
          bank_out[b] = rows[b][address];
          bank_out_known[b] = row_known[b][address] && (write_enable || reader_known);
          if (write_enable) begin
            rows[b][address] = write_data;
            row_known[b][address] = 1;
          end
        end
      end

      // output register and its queue
      if (output_free) begin
        if (queue_count != 0) begin
          dlv_data = queue_data[queue_read];
          dlv_last = queue_last[queue_read];
          dlv_data_known = queue_data_known[queue_read];
          dlv_last_known = queue_last_known[queue_read];
        end else begin
          dlv_data = read_data;
          dlv_last = read_last;
          dlv_data_known = read_data_known;
          dlv_last_known = read_known;
        end
      end
      if (port_reset) dlv_valid = 0;
      else if (output_free) dlv_valid = queue_count != 0 || read_valid;
      if (queue_push) begin
        queue_data[queue_write] = read_data;
        queue_last[queue_write] = read_last;
        queue_data_known[queue_write] = read_data_known;
        queue_last_known[queue_write] = read_known;
      end
      if (reset) begin
        queue_write = 0;
        queue_read = 0;
        queue_count = 0;
      end else begin
        if (queue_push) queue_write = !queue_write;
        if (queue_pop) queue_read = !queue_read;
        queue_count = queue_count + int'(queue_push) - int'(queue_pop);
      end

      // read pipeline and releases
      read_bank = reader_bank;
      read_last = issue_last;
      read_known = reader_known;
      read_valid = !reset && issue;
      release_slot = release_entries[release_read];
      if (reader_finish) release_entries[release_write] = {reader_first_slot, reader_slots};
      if (reset) begin
        release_write = 0;
        release_read = 0;
        release_valid = 0;
      end else begin
        if (reader_finish) release_write = (release_write + 1) % RELEASE_DEPTH;
        if (delivered) release_read = (release_read + 1) % RELEASE_DEPTH;
        release_valid = delivered;
      end

      // message being read
      if (reset) begin
        reader_valid = 0;
        reader_filled = 0;
      end else if (reader_load) begin
        reader_valid = 1;
        reader_filled = filled[head_slot];
      end else begin
        if (reader_finish) reader_valid = 0;
        reader_filled = reader_filled || filled[reader_first_slot];
      end
      if (reader_load) begin
        reader_first_slot = head_slot;
        reader_slots = head_slots;
        reader_slot = head_slot;
        reader_bank = head_bank;
        reader_rows = head_rows;
        reader_row = 0;
        reader_known = 1;
      end else if (issue) begin
        reader_slot = reader_slot + 8'(reader_row[0]);
        reader_row = reader_row + 4'd1;
        reader_bank = !reader_bank;
      end

      // delivery requests, one cycle after the completion left the port
      if (request_valid) request_entries[request_write] = request;
      if (reset) begin
        request_write = 0;
        request_read = 0;
        request_count = 0;
      end else begin
        if (request_valid) request_write = (request_write + 1) % REQUEST_DEPTH;
        if (reader_load) request_read = (request_read + 1) % REQUEST_DEPTH;
        request_count = request_count + int'(request_valid) - int'(reader_load);
      end
      request_valid = !reset && request_in;
      request = request_fields;

      // filled flags
      if (reset) filled = '0;
      else filled = (filled & ~release_first) | (fill ? 256'd1 << fill_slot : '0);

      // ring writer registers
      if (row_valid) begin
        write_bank = deferred_valid ? deferred_bank : current_bank;
        write_address = deferred_valid ? deferred_slot : current_slot;
      end
      if (deferred_valid || (emit && !emit_rendezvous)) write_data = row_data;
      else if (emit_rendezvous) write_data = {384'd0, current_descriptor};
      fill_slot = deferred_valid ? deferred_first_slot : current_first_slot;
      write_valid = !reset && row_valid;
      fill = !reset && (deferred_valid || fill_now);
      if (make_deferred) begin
        deferred_slot = current_slot + 8'(current_row[0]);
        deferred_bank = !current_bank;
        deferred_first_slot = current_first_slot;
        deferred_offset = current_offset;
        deferred_length = current_length[5:0];
      end
      if (load_held) held = rotated;
      if (load) begin
        current_discard = message_head.discard;
        current_rendezvous = message_head.rendezvous;
        current_length = message_head.length;
        current_offset = message_head.rendezvous ? 6'd0 : message_head.offset;
        current_rows = 4'(rows_of(message_head.rendezvous, int'(message_head.length)));
        current_first_slot = message_head.first_slot;
        current_slot = message_head.first_slot;
        current_bank = message_head.start_bank;
        current_row = 0;
        current_descriptor = message_head.descriptor;
      end else if (emit) begin
        current_slot = current_slot + 8'(current_row[0]);
        current_row = current_row + 4'd1;
        current_bank = !current_bank;
      end
      if (reset) begin
        current_valid = 0;
        have_held = 0;
        deferred_valid = 0;
      end else begin
        if (load) current_valid = 1;
        else if (finish) current_valid = 0;
        if (load || finish) have_held = 0;
        else if (load_held) have_held = 1;
        deferred_valid = make_deferred;
      end

      // message queue
      if (message_push) message_entries[message_write] = header_out;
      if (reset) begin
        message_write = 0;
        message_read = 0;
        message_count = 0;
      end else begin
        if (message_push) message_write = (message_write + 1) % MESSAGE_DEPTH;
        if (load) message_read = (message_read + 1) % MESSAGE_DEPTH;
        message_count = message_count + int'(message_push) - int'(load);
      end

      // port registers
      stalled = header_port_valid && !taken;
      if (!header_hold_valid && stalled) header_hold = header_port;
      if (header_ready) header_port = header_in;
      if (port_reset) begin
        header_port_valid = 0;
        header_hold_valid = 0;
        header_ready = 0;
      end else begin
        if (header_ready) header_port_valid = hdr_valid;
        if (header_hold_valid) begin
          header_hold_valid = !taken;
          header_ready = taken;
        end else begin
          header_hold_valid = stalled;
          header_ready = !stalled;
        end
      end
      stalled = payload_port_valid && !consume;
      if (!payload_hold_valid && stalled) payload_hold = payload_port;
      if (payload_ready) payload_port = {pld_last, pld_data};
      if (port_reset) begin
        payload_port_valid = 0;
        payload_hold_valid = 0;
        payload_ready = 0;
      end else begin
        if (payload_ready) payload_port_valid = pld_valid;
        if (payload_hold_valid) begin
          payload_hold_valid = !consume;
          payload_ready = consume;
        end else begin
          payload_hold_valid = stalled;
          payload_ready = !stalled;
        end
      end

      unit_reset = reset_sync;
      second_stage = first_stage;
      first_stage = rst_n;
    endfunction
  endclass

endpackage
