`timescale 1ns/1ps

package tmu_bench_pkg;
  import tmu_model_pkg::*;

  localparam int COMMAND_ITEM_POST = 0;
  localparam int COMMAND_ITEM_RAW = 1;
  localparam int COMMAND_ITEM_RESUME = 2;

  class parser_item;
    bit [255:0] beat;
    bit [511:0] beats[$];
    bit [7:0] payload[$];
    int gap;
    bit forced;
    bit convertible;
    bit with_payload;
    int probe;
    bit fence;
  endclass

  class message_rec;
    int id;
    bit rendezvous;
    bit [15:0] context_id;
    bit [23:0] source;
    bit [31:0] tag;
    int length;
    bit [511:0] beats[$];
    longint accepted;
    int probe;
    int slot;
    bit start_bank;
  endclass

  class receive_rec;
    bit [31:0] handle;
    bit any_source;
    bit any_tag;
    bit [15:0] context_id;
    bit [23:0] source;
    bit [31:0] tag;
    int posted;
  endclass

  class command_item;
    int kind;
    receive_rec receive;
    bit [127:0] beat;
    int gap;
    longint not_before;
    bit fence;
  endclass

  class ring_rec;
    int message;
    int header;
    int slots;
    bit released;
    longint released_at;
  endclass

  class held_message;
    int message;
    bit [15:0] context_id;
    bit [23:0] source;
    bit [31:0] tag;
    int round;
    int age;
    int rank;
  endclass

  class held_receive;
    receive_rec receive;
    int round;
    int age;
    int rank;
  endclass

  // xorshift64* stream
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass
endpackage

module tmu_tb;
  import tmu_model_pkg::*;
  import tmu_bench_pkg::*;

  localparam int DRAIN_LIMIT = 50000;
  localparam bit [15:0] FENCE_CONTEXT = 16'hFFFC;
  localparam int CREDIT_RETURN_CYCLES = 4;
  localparam int RESET_ENTRY_CYCLES = 3;
  localparam int RESET_EXIT_CYCLES = 4;
  localparam int RESET_RETURN_CYCLES = 64;
  localparam int LATENCY_LIMIT = 8;
  localparam int FLUSH_STEP_CYCLES = 2;
  localparam int FLUSH_OWED_LIMIT = 4;

  // long enough for a backlog in the completion queue to have left
  localparam int FLUSH_SETTLE_CYCLES = 40;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [255:0] hdr_data;
  logic hdr_valid;
  logic hdr_ready;
  logic [127:0] cmd_data;
  logic cmd_valid;
  logic cmd_ready;
  logic [511:0] pld_data;
  logic pld_last;
  logic pld_valid;
  logic pld_ready;
  logic [8:0] crd_count;
  logic crd_valid;
  logic [255:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [511:0] dlv_data;
  logic dlv_last;
  logic dlv_valid;
  logic dlv_ready;

  tmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_data(hdr_data),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .pld_data(pld_data),
    .pld_last(pld_last),
    .pld_valid(pld_valid),
    .pld_ready(pld_ready),
    .crd_count(crd_count),
    .crd_valid(crd_valid),
    .cpl_data(cpl_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .dlv_data(dlv_data),
    .dlv_last(dlv_last),
    .dlv_valid(dlv_valid),
    .dlv_ready(dlv_ready)
  );

  // run settings
  real period_ns;
  string test_name;
  int seed;
  random_stream rng;

  // clock
  int high_ps;
  int low_ps;
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.06667;
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps / 1000.0);
      clk = 1'b1;
      #(low_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // bench state
  longint cycle;
  tmu_scoreboard board;
  message_rec messages[$];
  parser_item parser_queue[$];
  bit [511:0] beat_queue[$];
  bit beat_last_queue[$];
  command_item command_queue[$];
  command_item resume_queue[$];
  ring_rec ring[$];
  int delivery_queue[$];
  int delivery_beat;
  int credits;
  int ring_used;
  int tail_slot;
  bit start_bank;
  longint last_popped_release;

  // payload path model and the port values it steps on, one cycle late
  payload_path path;
  writer_entry path_header;
  bit path_request;
  bit [15:0] path_request_fields;
  bit saved_valid;
  bit saved_rst_n;
  bit saved_hdr_valid;
  writer_entry saved_header;
  bit saved_pld_valid;
  bit [511:0] saved_pld_data;
  bit saved_pld_last;
  bit saved_request;
  bit [15:0] saved_request_fields;
  bit saved_dlv_ready;

  // drive registers
  bit header_busy;
  parser_item header_item;
  int header_slots;
  bit header_forced_short;
  longint last_header_cycle;
  bit payload_busy;
  bit command_busy;
  command_item command_current;
  longint last_command_cycle;

  // stall settings
  int header_gap_percent;
  int command_gap_percent;
  int payload_gap_percent;
  int completion_ready_percent;
  int delivery_ready_percent;
  bit completion_hold;
  bit delivery_hold;

  // host
  int host_state;
  int host_consumed;
  int host_rank;
  int host_round;

  // records and host pairings, for the directed order cases
  bit [255:0] record_data[$];
  int record_message[$];
  int record_at;
  int host_given[bit [31:0]];
  int next_handle;
  receive_rec outstanding[bit [31:0]];
  bit [31:0] outstanding_order[$];
  held_message host_messages[$];
  held_receive host_receives[$];
  int host_mode_entries;
  int refusals;
  int acceptances;
  int host_matched;

  localparam int HOST_NORMAL = 0;
  localparam int HOST_WAIT_REFUSAL = 1;
  localparam int HOST_WAIT_ACCEPT = 2;

  // monitors
  bit completion_pending;
  bit [255:0] completion_last;
  bit completion_stalled;
  bit [511:0] delivery_data_last;
  bit delivery_last_last;
  bit delivery_stalled;
  int quiet;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit reset_low;
  bit awaiting_first_access;
  bit first_access_check;

  // counts
  int headers_accepted;
  int commands_accepted;
  int beats_accepted;
  int beats_delivered;
  int completions_seen;
  int status_seen[8];
  int error_seen[8];
  int check_completions;
  int check_beats;
  int check_credits;
  int check_protocol;
  int check_latency;
  int check_reset;
  int check_scenario;
  int check_path;
  int check_flush;
  int check_idle;
  int latency_worst;
  int latency_probes;
  bit latency_enforced;
  int credit_returns;
  int most_states;

  int completion_message;
  bit completion_fence;
  bit first_access_pending;
  int control_age_limit;
  bit host_keep_returns;
  int host_think_cycles;
  bit verbose;
  int low_streak;
  int receives_kept;
  longint last_beat_cycle;
  longint dump_cycle;

  // drain: the headers and commands known to have taken effect, and the fences that show it for the rest
  int proven_headers;
  int proven_commands;
  bit header_fence_sent;
  bit command_fence_sent;
  int header_fence_index;
  int command_fence_index;
  int fences_seen;
  int activity;
  int settled_activity;
  bit settled;
  string settled_reason;
  longint longest_drain;

  // flush pacing
  int flush_part_last;
  longint flush_cycle_last;
  int steady_cycles;

  // figure windows
  bit match_window;
  longint match_window_cycles;
  int match_window_transfers;
  bit match_window_starved;
  bit payload_window;
  longint payload_window_cycles;
  int payload_window_in;
  int payload_window_out;
  bit payload_window_starved;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $realtime);
    $fatal(1, "BENCH FAIL %s", reason);
  endfunction

  // message records and stimulus builders
  function automatic bit [7:0] random_byte();
    return 8'(rng.next() >> 40);
  endfunction

  function automatic parser_item eager_item(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag, int length, int offset);
    parser_item item;
    int beats;
    item = new();
    item.beat = header_beat(0, offset, context_id, source, tag, length, {rng.next(), rng.next()});
    item.beat[255:128] = '0;
    for (int i = 0; i < length; i++) item.payload.push_back(random_byte());
    beats = payload_beats(length, offset);
    for (int b = 0; b < beats; b++) begin
      bit [511:0] data;
      for (int i = 0; i < 64; i++) begin
        int position;
        position = b * 64 + i - offset;
        data[8*i+:8] = (position >= 0 && position < length) ? item.payload[position] : random_byte();
      end
      item.beats.push_back(data);
    end
    item.gap = 0;
    item.forced = 0;
    item.convertible = 0;
    item.with_payload = 0;
    item.probe = 0;
    item.fence = 0;
    return item;
  endfunction

  function automatic parser_item rendezvous_item(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag, int length);
    parser_item item;
    item = new();
    item.beat = header_beat(1, 0, context_id, source, tag, length, {rng.next(), rng.next()});
    item.gap = 0;
    item.forced = 0;
    item.convertible = 0;
    item.with_payload = 0;
    item.probe = 0;
    item.fence = 0;
    return item;
  endfunction

  function automatic parser_item config_item(bit [7:0] address, bit [31:0] value);
    parser_item item;
    item = new();
    item.beat = config_beat(address, value);
    item.gap = 0;
    item.forced = 0;
    item.convertible = 0;
    item.with_payload = 0;
    item.probe = 0;
    item.fence = 0;
    return item;
  endfunction

  function automatic parser_item raw_item(bit [255:0] beat);
    parser_item item;
    item = new();
    item.beat = beat;
    item.gap = 0;
    item.forced = 1;
    item.convertible = 0;
    item.with_payload = 0;
    item.probe = 0;
    item.fence = 0;
    return item;
  endfunction

  function automatic int item_slots(parser_item item);
    int kind;
    int length;
    kind = int'(item.beat[1:0]);
    length = int'(item.beat[109:80]);
    if (kind == 1) return 1;
    if (kind == 0 && length <= MAX_EAGER_BYTES) return eager_slots(length);
    return 0;
  endfunction

  function automatic void convert_to_rendezvous(parser_item item);
    item.beat[1:0] = 2'd1;
    item.beat[7:2] = '0;
    item.beat[255:128] = {rng.next(), rng.next()};
    item.beats.delete();
    item.payload.delete();
  endfunction

  function automatic void send(parser_item item);
    parser_queue.push_back(item);
  endfunction

  function automatic receive_rec new_receive(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag, bit any_source, bit any_tag);
    receive_rec r;
    r = new();
    r.handle = next_handle;
    next_handle++;
    r.any_source = any_source;
    r.any_tag = any_tag;
    r.context_id = context_id;
    r.source = source;
    r.tag = tag;
    return r;
  endfunction

  function automatic bit [31:0] post(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag, bit any_source = 0, bit any_tag = 0,
                                    int gap = 0);
    command_item c;
    c = new();
    c.kind = COMMAND_ITEM_POST;
    c.receive = new_receive(context_id, source, tag, any_source, any_tag);
    if (any_source) c.receive.source = 24'(rng.next());
    if (any_tag) c.receive.tag = 32'(rng.next());
    c.gap = gap;
    c.not_before = 0;
    c.fence = 0;
    command_queue.push_back(c);
    return c.receive.handle;
  endfunction

  function automatic void raw_command(bit [127:0] beat, int gap = 0);
    command_item c;
    c = new();
    c.kind = COMMAND_ITEM_RAW;
    c.beat = beat;
    c.gap = gap;
    c.not_before = 0;
    c.fence = 0;
    command_queue.push_back(c);
  endfunction

  // bins by tag: the hash has no initial value, so bin(context, source, tag) = bin(context, source, 0) ^ bin(0, 0, tag)
  int tag_bins[256][$];

  function automatic void build_tag_bins();
    for (int b = 0; b < 256; b++) tag_bins[b].delete();
    for (int t = 0; t < 16384; t++) tag_bins[bin_of(16'd0, 24'd0, 32'(t))].push_back(t);
  endfunction

  function automatic bit [31:0] tag_in_bin(bit [15:0] context_id, bit [23:0] source, int bin, int nth);
    int b;
    bit [31:0] tag;
    b = bin ^ int'(bin_of(context_id, source, 32'd0));
    if (nth >= tag_bins[b].size()) fail($sformatf("no tag number %0d in bin %0d", nth, bin));
    tag = 32'(tag_bins[b][nth]);
    if (bin_of(context_id, source, tag) != 8'(bin)) fail("bin hash is not linear");
    return tag;
  endfunction

  // header acceptance
  function automatic void header_accepted(parser_item item, int slots, bit short);
    header_op h;
    message_rec m;
    ring_rec r;
    writer_entry entry;
    int kind;
    int length;
    h = new();
    kind = int'(item.beat[1:0]);
    length = int'(item.beat[109:80]);
    h.context_id = item.beat[23:8];
    h.source = item.beat[47:24];
    h.tag = item.beat[79:48];
    h.length = length;
    h.offset = int'(item.beat[7:2]);
    h.rendezvous = (kind == 1);
    h.accepted = cycle;
    h.value = item.beat[47:16];
    h.error = 0;
    h.message = -1;
    h.slot = 0;
    h.slots = 0;
    if (kind == 3) begin
      h.kind = HEADER_ERROR;
      h.error = 3;
    end else if (kind == 2) begin
      h.kind = (item.beat[15:8] == 8'd0) ? HEADER_CONFIG : HEADER_ERROR;
      h.error = (item.beat[15:8] == 8'd0) ? 0 : 5;
    end else if (kind == 0 && length > MAX_EAGER_BYTES) begin
      h.kind = HEADER_ERROR;
      h.error = 2;
    end else if (short) begin
      h.kind = HEADER_ERROR;
      h.error = 1;
    end else begin
      h.kind = HEADER_MESSAGE;
      h.slot = tail_slot;
      h.slots = slots;
      m = new();
      m.id = messages.size();
      m.rendezvous = (kind == 1);
      m.context_id = h.context_id;
      m.source = h.source;
      m.tag = h.tag;
      m.length = length;
      m.accepted = cycle;
      m.probe = item.probe;
      m.slot = tail_slot;
      m.start_bank = start_bank;
      if (m.rendezvous) begin
        m.beats.push_back({384'd0, item.beat[255:128]});
      end else begin
        for (int b = 0; b < eager_rows(length); b++) begin
          bit [511:0] data;
          data = '0;
          for (int i = 0; i < 64; i++)
            if (b * 64 + i < length) data[8*i+:8] = item.payload[b*64+i];
          m.beats.push_back(data);
        end
      end
      messages.push_back(m);
      h.message = m.id;
      r = new();
      r.message = m.id;
      r.header = board.log.headers.size();
      r.slots = slots;
      r.released = 0;
      r.released_at = 0;
      ring.push_back(r);
    end

    // the writer takes every accepted message and every eager header, whose payload it drops if rejected
    entry = new();
    entry.push = h.kind == HEADER_MESSAGE || kind == 0;
    entry.discard = h.kind != HEADER_MESSAGE;
    entry.rendezvous = kind == 1;
    entry.length = item.beat[89:80];
    entry.offset = item.beat[7:2];
    entry.first_slot = 8'(tail_slot);
    entry.start_bank = start_bank;
    entry.descriptor = item.beat[255:128];
    path_header = entry;
    if (h.kind == HEADER_MESSAGE) begin
      tail_slot = (tail_slot + slots) % SLOTS;
      ring_used += slots;
      if (rows_of(kind == 1, length) % 2 == 1) start_bank = !start_bank;
    end
    board.log.headers.push_back(h);
    headers_accepted++;
    activity++;
    if (item.fence) header_fence_index = board.log.headers.size() - 1;
    if (kind == 0 && !item.with_payload)
      foreach (item.beats[b]) begin
        beat_queue.push_back(item.beats[b]);
        beat_last_queue.push_back(b == item.beats.size() - 1);
      end
  endfunction

  function automatic void command_accepted(command_item c);
    command_op op;
    bit [127:0] beat;
    int opcode;
    op = new();
    beat = c.beat;
    opcode = int'(beat[1:0]);
    op.any_source = beat[2];
    op.any_tag = beat[3];
    op.context_id = beat[23:8];
    op.source = beat[47:24];
    op.tag = beat[79:48];
    op.handle = beat[111:80];
    op.accepted = cycle;
    op.error = (opcode >= 2) ? 4 : 0;
    op.kind = (opcode == 0) ? COMMAND_POST : (opcode == 1) ? COMMAND_RESUME : COMMAND_ERROR;
    board.log.commands.push_back(op);
    commands_accepted++;
    activity++;
    if (c.fence) command_fence_index = board.log.commands.size() - 1;
    if (c.kind == COMMAND_ITEM_POST) begin
      if (c.receive.posted == 0) c.receive.posted = commands_accepted;
      outstanding[c.receive.handle] = c.receive;
      outstanding_order.push_back(c.receive.handle);
    end
  endfunction

  function automatic bit [127:0] receive_beat(receive_rec r);
    return command_beat(0, r.any_source, r.any_tag, r.context_id, r.source, r.tag, r.handle);
  endfunction

  // host lists, oldest first, from the records alone: each host-mode round
  // apart, greatest age first, then completion order
  function automatic bit held_older(int round_a, int age_a, int rank_a, int round_b, int age_b, int rank_b);
    if (round_a != round_b) return round_a < round_b;
    if (age_a != age_b) return age_a > age_b;
    return rank_a < rank_b;
  endfunction

  function automatic int host_message_for(receive_rec r);
    int best;
    best = -1;
    foreach (host_messages[i])
      if (receive_matches(r.any_source, r.any_tag, r.context_id, r.source, r.tag, host_messages[i].context_id,
                          host_messages[i].source, host_messages[i].tag))
        if (best < 0 || held_older(host_messages[i].round, host_messages[i].age, host_messages[i].rank,
                                   host_messages[best].round, host_messages[best].age, host_messages[best].rank))
          best = i;
    return best;
  endfunction

  // the message that MPI order owes a receive the host holds: the first
  // posted receive takes the first arrived message, by the bench's own record
  function automatic int owed_message(receive_rec r);
    int owed;
    held_message pool[$];
    held_receive earlier[$];
    pool = host_messages;
    earlier = host_receives.find(item) with (item.receive.posted < r.posted);
    earlier.sort() with (item.receive.posted);
    earlier.push_back(null);
    foreach (earlier[i]) begin
      receive_rec one;
      one = (earlier[i] == null) ? r : earlier[i].receive;
      owed = -1;
      foreach (pool[j])
        if (receive_matches(one.any_source, one.any_tag, one.context_id, one.source, one.tag, pool[j].context_id,
                            pool[j].source, pool[j].tag) && (owed < 0 || pool[j].message < pool[owed].message))
          owed = j;
      if (earlier[i] == null) return owed < 0 ? -1 : pool[owed].message;
      if (owed >= 0) pool.delete(owed);
    end
    return -1;
  endfunction

  function automatic void check_host_pair(receive_rec r, int found, int owed);
    if (found >= 0) host_given[r.handle] = host_messages[found].message;
    check_scenario++;
    if ((found < 0 ? -1 : host_messages[found].message) != owed)
      fail($sformatf("host gives receive %0h message %0d, MPI order owes it message %0d", r.handle,
                     found < 0 ? -1 : host_messages[found].message, owed));
  endfunction

  function automatic void host_pair_lists();
    held_receive sorted[$];
    command_item c;
    command_item reposts[$];
    int found;
    int owed[$];
    foreach (host_receives[i]) owed.push_back(owed_message(host_receives[i].receive));
    sorted = host_receives;
    for (int i = 1; i < sorted.size(); i++)
      for (int j = i; j > 0 && held_older(sorted[j].round, sorted[j].age, sorted[j].rank,
                                          sorted[j-1].round, sorted[j-1].age, sorted[j-1].rank); j--) begin
        held_receive swap;
        swap = sorted[j];
        sorted[j] = sorted[j-1];
        sorted[j-1] = swap;
      end
    foreach (sorted[i]) begin
      found = host_message_for(sorted[i].receive);
      foreach (host_receives[j])
        if (host_receives[j] == sorted[i]) check_host_pair(sorted[i].receive, found, owed[j]);
      if (found >= 0) begin
        host_messages.delete(found);
        host_matched++;
      end else if (!host_keep_returns) begin
        c = new();
        c.kind = COMMAND_ITEM_POST;
        c.receive = sorted[i].receive;
        c.gap = 0;
        c.not_before = 0;
        c.fence = 0;
        reposts.push_back(c);
      end
    end
    host_receives.delete();
    for (int i = reposts.size() - 1; i >= 0; i--) command_queue.push_front(reposts[i]);
  endfunction

  function automatic void host_begin(string cause);
    command_item c;
    if (host_state != HOST_NORMAL) return;
    host_state = HOST_WAIT_REFUSAL;
    host_consumed = 0;
    host_mode_entries++;
    c = new();
    c.kind = COMMAND_ITEM_RESUME;
    c.beat = command_beat(1, 0, 0, 16'd0, 24'd0, 32'd0, 32'd0);
    c.gap = 0;
    c.not_before = 0;
    c.fence = 0;
    resume_queue.push_back(c);
  endfunction

  // completions as the host consumes them; a drain's fence is counted apart
  function automatic void completion_consumed(bit [255:0] c, int message, bit fence);
    int status;
    bit [31:0] handle;
    status = int'(c[3:0]);
    handle = c[111:80];
    if (fence) begin
      fences_seen++;
      return;
    end
    record_data.push_back(c);
    record_message.push_back(message);
    status_seen[status]++;
    if (status == STATUS_ERROR) error_seen[c[183:176] & 8'h7]++;
    case (status)
      STATUS_MATCH: begin
        if (!outstanding.exists(handle)) fail($sformatf("match for handle %0h, which is not posted", handle));
        outstanding.delete(handle);
      end
      STATUS_SPILLED: begin
        held_message h;
        host_begin("spilled");
        host_consumed++;
        h = new();
        h.message = message;
        h.context_id = c[23:8];
        h.source = c[47:24];
        h.tag = c[79:48];
        h.round = host_round;
        h.age = int'(c[159:144]);
        h.rank = host_rank++;
        host_messages.push_back(h);
      end
      STATUS_RETURNED: begin
        held_receive h;
        host_begin("returned");
        host_consumed++;
        if (!outstanding.exists(handle)) fail($sformatf("returned receive %0h, which is not posted", handle));
        h = new();
        h.receive = outstanding[handle];
        h.round = host_round;
        h.age = int'(c[159:144]);
        h.rank = host_rank++;
        host_receives.push_back(h);
        outstanding.delete(handle);
      end
      STATUS_REFUSED: begin
        command_item r;
        check_scenario++;
        if (host_state != HOST_WAIT_REFUSAL) fail("resume refused while the host sent none");
        if (int'(handle) != host_consumed)
          fail($sformatf("refusal carries count %0d, the host consumed %0d host-mode completions before it", handle, host_consumed));
        refusals++;
        host_pair_lists();
        host_state = HOST_WAIT_ACCEPT;
        r = new();
        r.kind = COMMAND_ITEM_RESUME;
        r.beat = command_beat(1, 0, 0, 16'd0, 24'd0, 32'd0, 32'(host_consumed));
        r.gap = 0;
        r.not_before = cycle + host_think_cycles;
        r.fence = 0;
        resume_queue.push_back(r);
      end
      STATUS_ACCEPTED: begin
        check_scenario++;
        if (host_state != HOST_WAIT_ACCEPT) fail("resume accepted before the refusal");
        if (int'(handle) != host_consumed) fail($sformatf("accepted resume carries count %0d, host consumed %0d", handle, host_consumed));
        acceptances++;
        host_round++;
        host_state = HOST_NORMAL;
      end
      default: ;
    endcase
  endfunction

  // next command for the host to send, after its own list has had first pick
  function automatic command_item next_command();
    command_item c;
    int found;
    if (resume_queue.size() != 0) begin
      if (cycle < resume_queue[0].not_before) return null;
      return resume_queue.pop_front();
    end
    if (host_state != HOST_NORMAL) return null;
    while (command_queue.size() != 0) begin
      c = command_queue[0];
      if (c.gap > 0 && cycle - last_command_cycle <= c.gap) return null;
      if (c.kind != COMMAND_ITEM_POST) return command_queue.pop_front();
      found = host_message_for(c.receive);
      check_host_pair(c.receive, found, owed_message(c.receive));
      if (found < 0) return command_queue.pop_front();
      host_messages.delete(found);
      host_matched++;
      void'(command_queue.pop_front());
    end
    return null;
  endfunction

  function automatic void dump_ring();
    for (int i = 0; i < ring.size() && i < 4; i++)
      $display("  ring %0d: message %0d header %0d slots %0d released %0d at %0d", i, ring[i].message, ring[i].header, ring[i].slots,
               ring[i].released, ring[i].released_at);
    for (int i = 0; i < delivery_queue.size() && i < 4; i++) $display("  delivery owed: message %0d", delivery_queue[i]);
    $display("  credits %0d, slots in use %0d, beats queued %0d, pld valid %b ready %b, dlv valid %b ready %b, last beat at %0d",
             credits, ring_used, beat_queue.size(), pld_valid, pld_ready, dlv_valid, dlv_ready, last_beat_cycle);
  endfunction

  // ring and credits
  function automatic int head_header();
    foreach (ring[i])
      if (!ring[i].released) return ring[i].header;
    return -1;
  endfunction

  function automatic void credit_return(int count);
    int passed;
    check_credits++;
    credit_returns++;
    if (count < 1 || count > SLOTS) fail($sformatf("credit return of %0d", count));
    passed = 0;
    while (passed < count) begin
      if (ring.size() == 0) fail($sformatf("credit return of %0d passes %0d slots beyond the ring tail", count, count - passed));
      if (!ring[0].released)
        fail($sformatf("credit return of %0d passes message %0d, whose delivery has not ended", count, ring[0].message));
      passed += ring[0].slots;
      last_popped_release = ring[0].released_at;
      ring_used -= ring[0].slots;
      void'(ring.pop_front());
    end
    if (passed != count) fail($sformatf("credit return of %0d ends inside a message (%0d slots)", count, passed));
    activity++;
    if (count == SLOTS && ring_used != 0) fail("return of 256 with the ring not empty");
    credits += count;
    if (credits > SLOTS) fail($sformatf("parser holds %0d credits", credits));
  endfunction

  function automatic void check_credit_timing();
    longint deadline;
    if (ring.size() == 0 || !ring[0].released) return;
    deadline = ring[0].released_at;
    if (last_popped_release > deadline) deadline = last_popped_release;
    deadline += (ring[0].message < 0) ? RESET_RETURN_CYCLES : CREDIT_RETURN_CYCLES;
    if (cycle > deadline)
      fail($sformatf("no credit return for message %0d, delivered at cycle %0d", ring[0].message, ring[0].released_at));
  endfunction

  function automatic void release_message(int message);
    foreach (ring[i])
      if (ring[i].message == message) begin
        ring[i].released = 1;
        ring[i].released_at = cycle;
        return;
      end
    fail($sformatf("delivery of message %0d, which holds no slots", message));
  endfunction

  // epoch start after every reset of the block
  function automatic void restart_epoch();
    ring_rec r;
    command_item c;
    board.restart();
    ring.delete();
    r = new();
    r.message = -1;
    r.header = -1;
    r.slots = SLOTS;
    r.released = 1;
    r.released_at = cycle;
    ring.push_back(r);
    ring_used = SLOTS;
    tail_slot = 0;
    start_bank = 0;
    credits = 0;
    last_popped_release = cycle;
    delivery_queue.delete();
    delivery_beat = 0;
    beat_queue.delete();
    beat_last_queue.delete();
    header_busy = 0;
    payload_busy = 0;
    if (command_busy && command_current.kind == COMMAND_ITEM_POST && !outstanding.exists(command_current.receive.handle))
      command_queue.push_front(command_current);
    command_busy = 0;
    resume_queue.delete();

    // receives posted before the reset count as returned; the host keeps them, since their messages may be lost
    receives_kept += outstanding.size() + host_receives.size();
    host_receives.delete();
    outstanding.delete();
    outstanding_order.delete();
    host_state = HOST_NORMAL;
    host_round++;
    host_consumed = 0;
    proven_headers = 0;
    proven_commands = 0;
    header_fence_sent = 0;
    command_fence_sent = 0;
    header_fence_index = -1;
    command_fence_index = -1;
    activity++;
    completion_pending = 0;
    completion_stalled = 0;
    delivery_stalled = 0;
  endfunction

  // sampling and driving
  function automatic bit stall(int percent);
    return percent > 0 && rng.chance(percent);
  endfunction

  // consecutive flushed completions, taken at once with deliveries keeping up
  function automatic void check_flush_pace(int part);
    int gap;
    int expected;
    if (part < flush_part_last)
      fail($sformatf("flush part %0d after part %0d", part, flush_part_last));
    gap = int'(cycle - flush_cycle_last);
    if (steady_cycles < gap + FLUSH_SETTLE_CYCLES) return;
    expected = (part == flush_part_last) ? FLUSH_STEP_CYCLES : FLUSH_STEP_CYCLES + 2 + (part - flush_part_last - 1);
    check_flush++;
    if (gap != expected)
      fail($sformatf("flushed completion of part %0d %0d cycles after one of part %0d, expected %0d", part, gap, flush_part_last,
                     expected));
  endfunction

  function automatic void sample_completion();
    int message;
    bit flushed;
    int part;
    int origin_header;
    int origin_command;
    int latency;
    if (completion_stalled) begin
      check_protocol++;
      if (cpl_valid !== 1'b1) fail("cpl_valid dropped without a transfer");
      if (cpl_data !== completion_last) fail("cpl_data changed while cpl_valid was high and cpl_ready low");
    end
    if (cpl_valid === 1'b1 && !completion_pending) begin
      completion_pending = 1;
      completions_seen++;
      activity++;
      if (!board.observe(cpl_data, cycle, message, flushed, part, origin_header, origin_command)) begin
        board.dump();
        dump_ring();
        fail(board.failure);
      end
      if (flushed && part >= 0 && flush_part_last >= 0) check_flush_pace(part);
      flush_part_last = flushed ? part : -1;
      flush_cycle_last = cycle;
      if (verbose) $display("%0d completion %s (states %0d, searched %0d)", cycle, describe(cpl_data), board.states.size(), board.searched);
      if (cycle == dump_cycle) board.dump();
      check_completions++;
      if (board.states.size() > most_states) most_states = board.states.size();
      completion_message = message;

      // ops of one stream take effect in order, so a completion shows every op of its stream up to its own
      if (origin_header >= proven_headers) proven_headers = origin_header + 1;
      if (origin_command >= proven_commands) proven_commands = origin_command + 1;
      completion_fence = (origin_header >= 0 && origin_header == header_fence_index) ||
                         (origin_command >= 0 && origin_command == command_fence_index);
      if (origin_header >= 0 && origin_header == header_fence_index) header_fence_sent = 0;
      if (origin_command >= 0 && origin_command == command_fence_index) command_fence_sent = 0;
      if (cpl_data[4]) begin
        if (message < 0) fail($sformatf("payload completion with no message: %s", describe(cpl_data)));
        delivery_queue.push_back(message);
        if (messages[message].probe != 0) begin
          latency = int'(cycle - messages[message].accepted);
          check_latency++;
          latency_probes++;
          if (latency > latency_worst) latency_worst = latency;
          if (latency_enforced && latency > LATENCY_LIMIT)
            fail($sformatf("header to completion took %0d cycles without contention", latency));
          messages[message].probe = 0;
        end
      end
    end
    if (cpl_valid === 1'b1 && cpl_ready) begin
      if (cpl_data[4] && completion_message >= 0) begin
        message_rec m;
        m = messages[completion_message];
        path_request = 1;
        path_request_fields = {8'(m.slot), m.start_bank, 4'(rows_of(m.rendezvous, m.length)),
                               3'(m.rendezvous ? 1 : eager_slots(m.length))};
      end
      completion_consumed(cpl_data, completion_message, completion_fence);
      completion_pending = 0;
    end
    completion_stalled = (cpl_valid === 1'b1) && !cpl_ready;
    completion_last = cpl_data;
  endfunction

  function automatic void sample_delivery();
    message_rec m;
    if (delivery_stalled) begin
      check_protocol++;
      if (dlv_valid !== 1'b1) fail("dlv_valid dropped without a transfer");
      if (dlv_data !== delivery_data_last || dlv_last !== delivery_last_last)
        fail("dlv_data or dlv_last changed while dlv_valid was high and dlv_ready low");
    end
    if (dlv_valid === 1'b1 && dlv_ready) begin
      if (delivery_queue.size() == 0) fail("delivery beat with no completion ahead of it");
      m = messages[delivery_queue[0]];
      check_beats++;
      if (dlv_data !== m.beats[delivery_beat])
        fail($sformatf("delivery of message %0d beat %0d: expected %0h, seen %0h", m.id, delivery_beat, m.beats[delivery_beat],
                       dlv_data));
      if (dlv_last !== (delivery_beat == m.beats.size() - 1))
        fail($sformatf("dlv_last %0b on beat %0d of %0d of message %0d", dlv_last, delivery_beat, m.beats.size(), m.id));
      beats_delivered++;
      if (payload_window) payload_window_out++;
      if (dlv_last) begin
        release_message(m.id);
        void'(delivery_queue.pop_front());
        delivery_beat = 0;
      end else begin
        delivery_beat++;
      end
    end
    delivery_stalled = (dlv_valid === 1'b1) && !dlv_ready;
    delivery_data_last = dlv_data;
    delivery_last_last = dlv_last;
  endfunction

  function automatic void check_reset_outputs();
    check_reset++;
    if (hdr_ready !== 1'b0 || cmd_ready !== 1'b0 || pld_ready !== 1'b0 || crd_valid !== 1'b0 || cpl_valid !== 1'b0 ||
        dlv_valid !== 1'b0)
      fail($sformatf("ready or valid output high during reset: hdr %b cmd %b pld %b crd %b cpl %b dlv %b", hdr_ready, cmd_ready,
                     pld_ready, crd_valid, cpl_valid, dlv_valid));
  endfunction

  function automatic void check_known();
    if ($isunknown({hdr_ready, cmd_ready, pld_ready, crd_valid, cpl_valid, dlv_valid}))
      fail("unknown ready or valid output after reset");
    if (cpl_valid && $isunknown(cpl_data)) fail("unknown cpl_data while valid");
    if (dlv_valid && ($isunknown(dlv_data) || $isunknown(dlv_last))) fail("unknown dlv_data while valid");
    if (crd_valid && $isunknown(crd_count)) fail("unknown crd_count while valid");
  endfunction

  function automatic void drive_header();
    parser_item item;
    int slots;
    if (header_busy) return;
    hdr_valid <= 1'b0;
    if (parser_queue.size() == 0) return;
    item = parser_queue[0];
    if (item.gap > 0 && cycle - last_header_cycle < item.gap) return;
    if (!match_window && stall(header_gap_percent)) return;
    slots = item_slots(item);
    if (slots > credits && !item.forced) begin
      if (item.convertible && credits >= 1) begin
        convert_to_rendezvous(item);
        slots = 1;
      end else begin
        return;
      end
    end
    void'(parser_queue.pop_front());
    header_busy = 1;
    header_item = item;
    header_slots = slots;
    header_forced_short = slots > credits;
    if (!header_forced_short) credits -= slots;
    hdr_valid <= 1'b1;
    hdr_data <= item.beat;
    if (item.with_payload)
      foreach (item.beats[b]) begin
        beat_queue.push_back(item.beats[b]);
        beat_last_queue.push_back(b == item.beats.size() - 1);
      end
  endfunction

  function automatic void drive_payload();
    if (payload_busy) return;
    pld_valid <= 1'b0;
    if (beat_queue.size() == 0) return;
    if (!payload_window && stall(payload_gap_percent)) return;
    payload_busy = 1;
    pld_valid <= 1'b1;
    pld_data <= beat_queue[0];
    pld_last <= beat_last_queue[0];
  endfunction

  function automatic void drive_command();
    command_item c;
    if (command_busy) return;
    cmd_valid <= 1'b0;
    if (!match_window && stall(command_gap_percent)) return;
    c = next_command();
    if (c == null) return;
    if (c.kind == COMMAND_ITEM_POST) c.beat = receive_beat(c.receive);
    command_busy = 1;
    command_current = c;
    cmd_valid <= 1'b1;
    cmd_data <= c.beat;
  endfunction

  // the payload path model steps over the last cycle and must agree with the ports in this one
  function automatic void path_step();
    if (saved_valid)
      path.step(saved_rst_n, saved_hdr_valid, saved_header, hdr_ready === 1'b1, saved_pld_valid, saved_pld_data, saved_pld_last,
                saved_request, saved_request_fields, saved_dlv_ready);
    if (!path.synced) return;
    check_path++;
    if (path.payload_ready != (pld_ready === 1'b1) || path.header_ready != (hdr_ready === 1'b1))
      fail($sformatf("payload path model out of step: hdr_ready %b pld_ready %b, model %b %b", hdr_ready, pld_ready,
                     path.header_ready, path.payload_ready));
    if (path.dlv_valid != (dlv_valid === 1'b1))
      fail($sformatf("dlv_valid %b, the payload path model has %b", dlv_valid, path.dlv_valid));
    if (path.dlv_data_known && dlv_valid !== 1'b1) check_idle++;
    if (path.dlv_data_known && dlv_data !== path.dlv_data)
      fail($sformatf("dlv_data with dlv_valid %b: expected %h, seen %h", dlv_valid, path.dlv_data, dlv_data));
    if (path.dlv_last_known && dlv_last !== path.dlv_last)
      fail($sformatf("dlv_last %b with dlv_valid %b, expected %b", dlv_last, dlv_valid, path.dlv_last));
  endfunction

  function automatic void path_save();
    bit missing;

    // a header that the bench did not see taken leaves the model blind to the writer
    // the handle is tested on its own, because Verilator 5.046 misjudged it inside the longer condition
    missing = path_header == null;
    if (hdr_valid && hdr_ready === 1'b1 && missing) path.lose();
    saved_valid = 1;
    saved_rst_n = rst_n;
    saved_hdr_valid = hdr_valid;
    saved_header = path_header;
    saved_pld_valid = pld_valid;
    saved_pld_data = pld_data;
    saved_pld_last = pld_last;
    saved_request = path_request;
    saved_request_fields = path_request_fields;
    saved_dlv_ready = dlv_ready;
    path_header = null;
    path_request = 0;
  endfunction

  always @(posedge clk) begin
    bit operate;
    bit any_ready;
    int reserved;
    cycle++;
    operate = 1;
    path_step();

    // reset window
    if (reset_low) begin
      operate = 0;
      if (cycle - reset_fall_cycle > RESET_ENTRY_CYCLES) check_reset_outputs();
      if (first_access_pending) begin
        first_access_pending = 0;
        load_first_access();
      end
    end else if (awaiting_first_access) begin
      any_ready = hdr_ready === 1'b1 || cmd_ready === 1'b1 || pld_ready === 1'b1;
      if (cycle - reset_fall_cycle <= RESET_ENTRY_CYCLES) begin
        // a short reset may not have reached the block yet
        operate = 0;
      end else if (!any_ready) begin
        operate = 0;
        check_reset++;
        if (crd_valid !== 1'b0 || cpl_valid !== 1'b0 || dlv_valid !== 1'b0) fail("valid output while the block is still in reset");
        if (cycle - reset_rise_cycle > RESET_EXIT_CYCLES + 1) fail("no input ready after reset ended");
      end else begin
        awaiting_first_access = 0;
        check_reset++;
        if (cycle - reset_rise_cycle > RESET_EXIT_CYCLES + 1)
          fail($sformatf("first ready %0d cycles after rst_n rose", cycle - reset_rise_cycle));
        if (first_access_check) begin
          check_reset++;
          if (!(hdr_ready === 1'b1 && cmd_ready === 1'b1 && pld_ready === 1'b1 && hdr_valid && cmd_valid && pld_valid))
            fail($sformatf("first cycle after reset accepts hdr %b cmd %b pld %b", hdr_ready, cmd_ready, pld_ready));
        end
      end
    end

    if (!operate) begin
      if (!header_busy) hdr_valid <= 1'b0;
      if (!command_busy) cmd_valid <= 1'b0;
      if (!payload_busy) pld_valid <= 1'b0;
      cpl_ready <= 1'b0;
      dlv_ready <= 1'b0;
    end else begin
      check_known();

      // transfers
      if (hdr_valid && hdr_ready === 1'b1) begin
        if (verbose) $display("%0d header %0d accepted: %h", cycle, board.log.headers.size(), header_item.beat[127:0]);
        header_accepted(header_item, header_slots, header_forced_short);
        header_busy = 0;
        last_header_cycle = cycle;
        if (match_window) match_window_transfers++;
      end
      if (cmd_valid && cmd_ready === 1'b1) begin
        if (verbose) $display("%0d command %0d accepted: %h", cycle, board.log.commands.size(), command_current.beat);
        command_accepted(command_current);
        command_busy = 0;
        last_command_cycle = cycle;
        if (match_window) match_window_transfers++;
      end
      if (pld_valid && pld_ready === 1'b1) begin
        void'(beat_queue.pop_front());
        void'(beat_last_queue.pop_front());
        payload_busy = 0;
        beats_accepted++;
        last_beat_cycle = cycle;
        if (payload_window) payload_window_in++;
      end
      if (crd_valid === 1'b1) credit_return(int'(crd_count));
      steady_cycles = (cpl_ready && delivery_queue.size() <= FLUSH_OWED_LIMIT) ? steady_cycles + 1 : 0;
      sample_completion();
      sample_delivery();
      check_credit_timing();
      reserved = (header_busy && !header_forced_short) ? header_slots : 0;
      if (credits + reserved + ring_used != SLOTS)
        fail($sformatf("credits %0d plus slots in use %0d is not 256", credits + reserved, ring_used));

      // ring view for the model
      // until the return after reset the block has every slot free, whatever the parser holds
      board.credits_now = credits;
      if (ring.size() != 0)
        if (ring[0].message < 0) board.credits_now = SLOTS;
      low_streak = (board.credits_now < 4) ? low_streak + 1 : 0;
      if (low_streak >= RING_HOLD_CYCLES) board.low_credit_cycle = cycle;
      board.head_message = head_header();

      if (hdr_valid || cmd_valid || pld_valid || cpl_valid === 1'b1 || dlv_valid === 1'b1 || crd_valid === 1'b1) quiet = 0;
      else quiet++;

      drive_header();
      drive_payload();
      drive_command();
      cpl_ready <= completion_hold ? 1'b0 : !stall(100 - completion_ready_percent);
      dlv_ready <= delivery_hold ? 1'b0 : !stall(100 - delivery_ready_percent);

      if (match_window) begin
        match_window_cycles++;
        if (!header_busy || !command_busy) match_window_starved = 1;
      end
      if (payload_window) begin
        payload_window_cycles++;
        if (!payload_busy) payload_window_starved = 1;
      end
    end
    path_save();
  end

  // reset of the block alone

  task automatic block_reset(int low_cycles, bit first_access);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_low = 1;
    reset_fall_cycle = cycle;
    path.lose();
    restart_epoch();

    // the neighbours drop the work they had queued for the block
    parser_queue.delete();
    command_queue.delete();
    repeat (low_cycles) @(negedge clk);
    first_access_pending = first_access;
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    reset_low = 0;
    reset_rise_cycle = cycle;
    ring[0].released_at = cycle;
    last_popped_release = cycle;
    awaiting_first_access = 1;
    first_access_check = first_access;
    control_age_limit = 14;
  endtask

  function automatic void load_first_access();
    parser_item item;
    command_item c;
    item = eager_item(16'h00F1, 24'h1, 32'h1, 40, 3);
    item.beat[109:80] = 30'd600;
    item.beats.delete();
    item.beats.push_back({rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()});
    item.with_payload = 1;
    item.forced = 1;
    header_busy = 1;
    header_item = item;
    header_slots = 0;
    header_forced_short = 0;
    hdr_valid <= 1'b1;
    hdr_data <= item.beat;
    beat_queue.push_back(item.beats[0]);
    beat_last_queue.push_back(1'b1);
    payload_busy = 1;
    pld_valid <= 1'b1;
    pld_data <= item.beats[0];
    pld_last <= 1'b1;
    c = new();
    c.kind = COMMAND_ITEM_POST;
    c.receive = new_receive(16'h00F1, 24'h2, 32'h2, 0, 0);
    c.beat = receive_beat(c.receive);
    c.gap = 0;
    c.not_before = 0;
    c.fence = 0;
    command_busy = 1;
    command_current = c;
    cmd_valid <= 1'b1;
    cmd_data <= c.beat;
  endfunction

  // waits
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit stimulus_done();
    return parser_queue.size() == 0 && beat_queue.size() == 0 && command_queue.size() == 0 && resume_queue.size() == 0 &&
           !header_busy && !payload_busy && !command_busy && host_state == HOST_NORMAL && delivery_queue.size() == 0 &&
           !completion_pending;
  endfunction

  // drained: every accepted header, command and payload beat has completed, been delivered or is stored as the model
  // says, every credit is back, and no sweep or flush can still be running
  function automatic bit drained(output string reason);
    if (parser_queue.size() != 0 || beat_queue.size() != 0 || command_queue.size() != 0 || resume_queue.size() != 0 || header_busy ||
        payload_busy || command_busy) begin
      reason = $sformatf("%0d headers, %0d payload beats and %0d commands not accepted yet", parser_queue.size() + int'(header_busy),
                         beat_queue.size() + int'(payload_busy), command_queue.size() + resume_queue.size() + int'(command_busy));
      return 0;
    end
    if (host_state != HOST_NORMAL) begin
      reason = (host_state == HOST_WAIT_REFUSAL) ? "host mode open, refusal awaited" : "host mode open, acceptance awaited";
      return 0;
    end
    if (completion_pending || delivery_queue.size() != 0) begin
      reason = $sformatf("%0d deliveries owed", delivery_queue.size());
      return 0;
    end
    if (ring.size() != 0 && ring[0].released) begin
      reason = $sformatf("no credit return for message %0d", ring[0].message);
      return 0;
    end

    // a stored op shows nothing at the ports, so a reserved header or command behind it shows that its stream has moved
    // on; the command waits for a sweep and both wait for a flush
    if (proven_headers < board.log.headers.size() || proven_commands < board.log.commands.size()) begin
      if (proven_headers < board.log.headers.size() && !header_fence_sent) begin
        parser_item item;
        item = raw_item(header_beat(3, 0, FENCE_CONTEXT, 24'd0, 32'd0, 0, '0));
        item.fence = 1;
        send(item);
        header_fence_sent = 1;
      end
      if (proven_commands < board.log.commands.size() && !command_fence_sent) begin
        raw_command(command_beat(2, 0, 0, FENCE_CONTEXT, 24'd0, 32'd0, 32'd0));
        command_queue[command_queue.size() - 1].fence = 1;
        command_fence_sent = 1;
      end
      reason = $sformatf("%0d headers and %0d commands not shown to have taken effect", board.log.headers.size() - proven_headers,
                         board.log.commands.size() - proven_commands);
      return 0;
    end

    // the model search runs again only after something happened at the ports
    if (settled_activity != activity) begin
      settled_activity = activity;
      settled = board.settle(board.credits_now < 4 && head_header() >= 0);
      settled_reason = board.failure;
    end
    if (!settled) begin
      reason = settled_reason;
      return 0;
    end

    return 1;
  endfunction

  task automatic drain(string where, int limit = DRAIN_LIMIT);
    longint start;
    string reason;
    start = cycle;
    while (!drained(reason)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        board.dump();
        dump_ring();
        fail($sformatf("no drain within %0d cycles at %s: %s", limit, where, reason));
      end
    end
    if (cycle - start > longest_drain) longest_drain = cycle - start;
    if (board.states.size() > most_states) most_states = board.states.size();
  endtask

  // pacing only, until the ports have been idle for a few cycles
  task automatic pace(string where, int idle = 32);
    longint start;
    start = cycle;
    while (!stimulus_done() || quiet < idle) begin
      @(negedge clk);
      if (cycle - start > 200000) fail($sformatf("stimulus stuck at %s", where));
    end
  endtask

  // a reserved-opcode command: its error completion shows that every command ahead of it has taken effect
  task automatic command_fence(string where);
    int fences;
    longint start;
    fences = error_seen[4];
    start = cycle;
    raw_command(command_beat(2, 0, 0, 16'hFFFD, 24'd0, 32'd0, 32'(commands_accepted)));
    while (error_seen[4] == fences) begin
      @(negedge clk);
      if (cycle - start > 200000) fail($sformatf("no fence completion at %s", where));
    end
  endtask

  function automatic void set_stalls(int header_gap, int command_gap, int payload_gap, int completion_ready, int delivery_ready);
    header_gap_percent = header_gap;
    command_gap_percent = command_gap;
    payload_gap_percent = payload_gap;
    completion_ready_percent = completion_ready;
    delivery_ready_percent = delivery_ready;
  endfunction

  function automatic parser_item probe(parser_item item);
    item.probe = 1;
    return item;
  endfunction

  function automatic bit [31:0] control_value(bit host_request);
    return {24'd0, 4'(control_age_limit), 3'd0, host_request};
  endfunction

  function automatic void write_age_limit(int value);
    send(config_item(8'd0, {24'd0, 4'(value), 4'd0}));
    control_age_limit = value;
  endfunction

  // end of run: take every stored entry back through host mode and check the ring is empty
  // take every stored entry back through host mode
  // a header held by a refusal is stored after the accepted resume, so this may take more than one round
  task automatic empty_block(string where);
    for (int round = 0; round < 4 && (board.stored_entries() != 0 || board.in_host_mode()); round++) begin
      send(config_item(8'd0, control_value(1)));
      if (board.stored_entries() == 0) send(rendezvous_item(16'hFFFE, 24'hFFFFFE, 32'hFFFFFFFE, 0));
      host_keep_returns = 1;
      drain(where);
      host_keep_returns = 0;
    end
  endtask

  task automatic finish_run();
    drain("end of stimulus");
    empty_block("final flush");
    if (board.stored_entries() != 0) fail("entries still stored at the end");
    foreach (board.states[i])
      if (board.states[i].mode != MODE_NORMAL) fail("block still in host mode at the end");
    if (ring.size() != 0 || credits != SLOTS) fail($sformatf("ring not empty at the end: %0d credits held", credits));
    check_credits++;
  endtask

  function automatic void report();
    $display("CHECKS completions %0d beats %0d credit returns %0d protocol %0d latency %0d reset %0d scenario %0d", check_completions,
             check_beats, check_credits, check_protocol, check_latency, check_reset, check_scenario);
    $display("PATH cycles in step %0d, idle dlv_data checked %0d; flush pace %0d", check_path, check_idle, check_flush);
    $display("TRAFFIC headers %0d commands %0d payload beats %0d delivered beats %0d credit returns %0d", headers_accepted,
             commands_accepted, beats_accepted, beats_delivered, credit_returns);
    $display("STATUS match %0d spilled %0d returned %0d accepted %0d refused %0d error %0d; errors 1-6: %0d %0d %0d %0d %0d %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5], error_seen[1],
             error_seen[2], error_seen[3], error_seen[4], error_seen[5], error_seen[6]);
    $display("HOST entries %0d refusals %0d acceptances %0d matched by host %0d kept over a reset %0d", host_mode_entries, refusals,
             acceptances, host_matched, receives_kept);
    $display("MODEL states at most %0d, widest search %0d, longest drain %0d cycles, %0d fences", most_states, board.widest,
             longest_drain, fences_seen);
  endfunction

  // counters the tests wait on
  localparam int COUNT_HEADERS = 0;
  localparam int COUNT_COMMANDS = 1;
  localparam int COUNT_COMPLETIONS = 2;
  localparam int COUNT_HOST_ENTRIES = 3;
  localparam int COUNT_REFUSALS = 4;
  localparam int COUNT_ACCEPTANCES = 5;
  localparam int COUNT_BEATS = 6;
  localparam int COUNT_CREDIT_RETURNS = 7;

  function automatic int counter_value(int which);
    case (which)
      COUNT_HEADERS: return headers_accepted;
      COUNT_COMMANDS: return commands_accepted;
      COUNT_COMPLETIONS: return completions_seen;
      COUNT_HOST_ENTRIES: return host_mode_entries;
      COUNT_REFUSALS: return refusals;
      COUNT_ACCEPTANCES: return acceptances;
      COUNT_BEATS: return beats_accepted;
      default: return credit_returns;
    endcase
  endfunction

  task automatic wait_count(int which, int target, string what, int limit = 200000);
    longint start;
    start = cycle;
    while (counter_value(which) < target) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        dump_ring();
        $display("  headers %0d commands %0d completions %0d; %0d headers and %0d commands queued, header offered %b", headers_accepted,
                 commands_accepted, completions_seen, parser_queue.size(), command_queue.size(), header_busy);
        fail($sformatf("timed out waiting for %s", what));
      end
    end
  endtask

  function automatic void expect_at_least(int value, int target, string what);
    check_scenario++;
    if (value < target) fail($sformatf("%s: %0d, expected at least %0d", what, value, target));
  endfunction

  function automatic int random_length();
    int pick;
    pick = rng.range(0, 9);
    case (pick)
      0: return rng.range(0, 2);
      1: return 63 + rng.range(0, 2);
      2: return 127 + rng.range(0, 2);
      3: return 510 + rng.range(0, 2);
      default: return rng.range(0, MAX_EAGER_BYTES);
    endcase
  endfunction

  // sustained workload and figures
  task automatic test_workload();
    int pairs;
    int sizes[6];
    longint start_cycle;
    real mops;
    real gbps;
    sizes = '{192, 256, 320, 384, 448, 512};
    set_stalls(0, 0, 0, 100, 100);

    // mixed traffic: 64 B messages, rendezvous, wildcards, unexpected first
    for (int k = 0; k < 96; k++) begin
      bit [15:0] context_id;
      bit [31:0] tag;
      context_id = 16'h0100 + 16'(k);
      tag = 32'(k);
      case (k % 6)
        0: begin
          void'(post(context_id, 24'd1, tag));
          send(eager_item(context_id, 24'd1, tag, 64, 0));
        end
        1: begin
          send(eager_item(context_id, 24'd2, tag, 64, rng.range(0, 63)));
          void'(post(context_id, 24'd2, tag, 0, 0, 40));
        end
        2: begin
          send(rendezvous_item(context_id, 24'd3, tag, 4096 + k));
          void'(post(context_id, 24'd3, tag));
        end
        3: begin
          void'(post(context_id, 24'd4, 32'd0, 0, 1));
          send(eager_item(context_id, 24'd4, tag, 64, 0));
        end
        4: begin
          send(rendezvous_item(context_id, 24'd5, tag, 1 << 20));
          void'(post(context_id, 24'd0, tag, 1, 0));
        end
        default: begin
          send(eager_item(context_id, 24'd6, tag, 64, 0));
          void'(post(context_id, 24'd0, 32'd0, 1, 1));
        end
      endcase
    end
    drain("workload mix");

    // match rate: both queues offered every cycle, rendezvous and 64 B messages
    pairs = 1400;
    for (int k = 0; k < pairs; k++) begin
      bit [15:0] context_id;
      bit [23:0] source;
      bit [31:0] tag;
      context_id = 16'h0200;
      source = 24'(k % 7);
      tag = tag_in_bin(context_id, source, k % 256, (k / 256) % 4);
      void'(post(context_id, source, tag));
      if (k % 2 == 0) send(rendezvous_item(context_id, source, tag, 256));
      else send(eager_item(context_id, source, tag, 64, 0));
    end
    wait_count(COUNT_COMMANDS, commands_accepted + 150, "match window start");
    match_window_cycles = 0;
    match_window_transfers = 0;
    match_window_starved = 0;
    match_window = 1;
    while (parser_queue.size() > 100 && command_queue.size() > 100) @(negedge clk);
    match_window = 0;
    drain("match window");
    mops = match_window_transfers * 1000.0 / (match_window_cycles * period_ns);
    $display("match window: %0d transfers in %0d cycles%s", match_window_transfers, match_window_cycles,
             match_window_starved ? " (a queue ran empty)" : "");

    // payload rate: eager 192 B to 512 B, offset 0, source offering every cycle
    pairs = 700;
    for (int k = 0; k < pairs; k++) begin
      bit [15:0] context_id;
      bit [23:0] source;
      bit [31:0] tag;
      context_id = 16'h0300;
      source = 24'(k % 5);
      tag = tag_in_bin(context_id, source, k % 256, (k / 256) % 4);
      void'(post(context_id, source, tag));
    end
    wait_count(COUNT_COMMANDS, commands_accepted + 200, "receives ahead of the payload window");
    for (int k = 0; k < pairs; k++) begin
      bit [15:0] context_id;
      bit [23:0] source;
      bit [31:0] tag;
      context_id = 16'h0300;
      source = 24'(k % 5);
      tag = tag_in_bin(context_id, source, k % 256, (k / 256) % 4);
      send(eager_item(context_id, source, tag, sizes[rng.range(0, 5)], 0));
    end
    wait_count(COUNT_BEATS, beats_accepted + 300, "payload window start");
    payload_window_cycles = 0;
    payload_window_in = 0;
    payload_window_out = 0;
    payload_window_starved = 0;
    payload_window = 1;
    start_cycle = cycle;
    while (parser_queue.size() > 60 && cycle - start_cycle < 2000) @(negedge clk);
    payload_window = 0;
    drain("payload window");
    gbps = ((payload_window_in < payload_window_out) ? payload_window_in : payload_window_out) * 512.0 /
           (payload_window_cycles * period_ns);
    $display("payload window: %0d beats in, %0d out in %0d cycles%s", payload_window_in, payload_window_out,
             payload_window_cycles, payload_window_starved ? " (the source ran empty)" : "");

    // header latency on an idle block
    for (int k = 0; k < 8; k++) begin
      bit [15:0] context_id;
      context_id = 16'h0400;
      void'(post(context_id, 24'(k), 32'(k)));
      drain("latency receive");
      wait_cycles(20);
      if (k % 3 == 0) send(probe(rendezvous_item(context_id, 24'(k), 32'(k), 0)));
      else if (k % 3 == 1) send(probe(eager_item(context_id, 24'(k), 32'(k), 64, 0)));
      else send(probe(eager_item(context_id, 24'(k), 32'(k), 512, 5)));
      drain("latency probe");
    end
    expect_at_least(latency_probes, 8, "latency probes measured");

    $display("FIGURE match_mops %0.1f", mops);
    $display("FIGURE payload_gbps %0.1f", gbps);
    $display("FIGURE header_latency_cycles %0d", latency_worst);
  endtask

  // MPI order on one key, one bin and the list
  task automatic test_ordering();
    bit [15:0] context_id;
    bit [31:0] tags[8];
    int bin;
    set_stalls(0, 0, 0, 100, 100);
    latency_enforced = 1;

    // one key, receives first then messages first
    context_id = 16'h0500;
    for (int i = 0; i < 3; i++) void'(post(context_id, 24'd1, 32'd7));
    drain("posted on one key");
    for (int i = 0; i < 3; i++) send(eager_item(context_id, 24'd1, 32'd7, 100 + i, i));
    drain("matched on one key");
    for (int i = 0; i < 3; i++) send(rendezvous_item(context_id, 24'd1, 32'd8, i));
    drain("stored on one key");
    for (int i = 0; i < 3; i++) void'(post(context_id, 24'd1, 32'd8));
    drain("received on one key");
    for (int i = 0; i < 4; i++) begin
      send(eager_item(context_id, 24'd2, 32'd9, 64 * i, 0));
      void'(post(context_id, 24'd2, 32'd9));
    end
    drain("interleaved on one key");

    // one bin: two ways and the list, receives and messages in mixed order
    bin = 17;
    context_id = 16'h0510;
    for (int i = 0; i < 6; i++) tags[i] = tag_in_bin(context_id, 24'd3, bin, i);
    for (int i = 0; i < 6; i++) void'(post(context_id, 24'd3, tags[i]));
    drain("six receives in one bin");
    send(eager_item(context_id, 24'd3, tags[4], 10, 0));
    send(eager_item(context_id, 24'd3, tags[0], 20, 0));
    send(eager_item(context_id, 24'd3, tags[5], 30, 0));
    send(eager_item(context_id, 24'd3, tags[2], 40, 0));
    send(eager_item(context_id, 24'd3, tags[1], 50, 0));
    send(eager_item(context_id, 24'd3, tags[3], 60, 0));
    drain("six messages in one bin");
    for (int i = 0; i < 6; i++) send(rendezvous_item(context_id, 24'd3, tags[i], i));
    drain("six stored messages in one bin");
    void'(post(context_id, 24'd3, tags[3]));
    void'(post(context_id, 24'd3, tags[0]));
    void'(post(context_id, 24'd3, 32'd0, 0, 1));
    void'(post(context_id, 24'd3, tags[5]));
    void'(post(context_id, 24'd3, tags[1]));
    void'(post(context_id, 24'd3, tags[2]));
    drain("six receives for stored messages in one bin");

    // same key twice in the list, then back-to-back headers
    context_id = 16'h0520;
    for (int i = 0; i < 3; i++) tags[i] = tag_in_bin(context_id, 24'd4, 99, i);
    void'(post(context_id, 24'd4, tags[0]));
    void'(post(context_id, 24'd4, tags[1]));
    for (int i = 0; i < 3; i++) void'(post(context_id, 24'd4, tags[2]));
    drain("same key in the list");
    send(rendezvous_item(context_id, 24'd4, tags[2], 1));
    for (int i = 0; i < 2; i++) begin
      parser_item item;
      item = rendezvous_item(context_id, 24'd4, tags[2], 2 + i);
      item.gap = 2;
      send(item);
    end
    drain("back to back on the list");
    void'(post(context_id, 24'd4, tags[1]));
    void'(post(context_id, 24'd4, tags[0]));
    send(rendezvous_item(context_id, 24'd4, tags[0], 9));
    send(rendezvous_item(context_id, 24'd4, tags[1], 9));
    drain("ways after the list");

    // back-to-back operations on one bin from both streams
    context_id = 16'h0530;
    for (int i = 0; i < 8; i++) tags[i] = tag_in_bin(context_id, 24'd5, 200, i);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++) begin
        parser_item item;
        item = (i % 2 == 0) ? rendezvous_item(context_id, 24'd5, tags[(i + round) % 8], i) :
                              eager_item(context_id, 24'd5, tags[(i + round) % 8], 64, 0);
        item.gap = 2;
        send(item);
        void'(post(context_id, 24'd5, tags[(i * 3 + round) % 8], 0, 0, 2));
      end
      drain("back to back on one bin");
    end

    // design review finding 1: W1 and W2 both match H1 and H2, issued two cycles apart
    context_id = 16'h0540;
    void'(post(context_id, 24'd6, 32'd0, 0, 1));
    void'(post(context_id, 24'd6, 32'd0, 0, 1));
    drain("two wildcard receives");
    begin
      parser_item first;
      parser_item second;
      first = rendezvous_item(context_id, 24'd6, 32'd1, 1);
      second = rendezvous_item(context_id, 24'd6, 32'd2, 2);
      second.gap = 2;
      send(first);
      send(second);
    end
    drain("finding 1 headers");

    // the same with two same-key receives pushed into the list
    context_id = 16'h0550;
    for (int i = 0; i < 2; i++) tags[i] = tag_in_bin(context_id, 24'd7, 77, i);
    void'(post(context_id, 24'd7, tags[0]));
    void'(post(context_id, 24'd7, tags[0]));
    void'(post(context_id, 24'd7, tags[1]));
    void'(post(context_id, 24'd7, tags[1]));
    drain("same-key receives in the list");
    begin
      parser_item second;
      send(rendezvous_item(context_id, 24'd7, tags[1], 1));
      second = rendezvous_item(context_id, 24'd7, tags[1], 2);
      second.gap = 2;
      send(second);
    end
    drain("finding 1 on one key");
    void'(post(context_id, 24'd7, tags[0], 0, 0));
    send(rendezvous_item(context_id, 24'd7, tags[0], 3));
    send(rendezvous_item(context_id, 24'd7, tags[0], 4));
    drain("ways drained");

    // header to completion latency on an idle block
    for (int k = 0; k < 6; k++) begin
      void'(post(16'h0560, 24'(k), 32'(k)));
      drain("latency receive");
      wait_cycles(10);
      send(probe((k % 2 == 0) ? rendezvous_item(16'h0560, 24'(k), 32'(k), 0) : eager_item(16'h0560, 24'(k), 32'(k), 128, 7)));
      drain("latency probe");
    end
    expect_at_least(check_latency, 6, "latency probes");
  endtask

  // wildcard receives and the sweep
  task automatic test_wildcard();
    bit [15:0] context_id;
    bit [31:0] tag_low;
    bit [31:0] tag_high;
    set_stalls(0, 0, 0, 100, 100);

    // any source, any tag, both against stored messages
    context_id = 16'h0600;
    send(eager_item(context_id, 24'd1, 32'd1, 70, 0));
    send(eager_item(context_id, 24'd2, 32'd1, 80, 9));
    send(eager_item(context_id, 24'd1, 32'd2, 90, 60));
    send(rendezvous_item(context_id, 24'd3, 32'd3, 5));
    drain("stored for wildcards");
    void'(post(context_id, 24'd0, 32'd1, 1, 0));
    void'(post(context_id, 24'd1, 32'd0, 0, 1));
    void'(post(context_id, 24'd0, 32'd0, 1, 1));
    void'(post(context_id, 24'd0, 32'd0, 1, 1));
    drain("wildcards against stored messages");

    // wildcards posted first, then messages
    void'(post(context_id, 24'd0, 32'd4, 1, 0));
    void'(post(context_id, 24'd5, 32'd0, 0, 1));
    void'(post(context_id, 24'd0, 32'd0, 1, 1));
    drain("wildcards posted");
    send(rendezvous_item(context_id, 24'd5, 32'd4, 1));
    send(rendezvous_item(context_id, 24'd5, 32'd4, 2));
    send(rendezvous_item(context_id, 24'd9, 32'd9, 3));
    drain("messages for posted wildcards");

    // many stored bins so that the sweep is long
    context_id = 16'h0610;
    for (int b = 0; b < 200; b++) send(rendezvous_item(context_id, 24'd9, tag_in_bin(context_id, 24'd9, b, 0), b));
    drain("bins filled");

    // headers arriving during the sweep
    void'(post(context_id, 24'd5, 32'd0, 0, 1));
    for (int i = 0; i < 6; i++) begin
      parser_item item;
      item = rendezvous_item(context_id, (i % 2 == 0) ? 24'd5 : 24'd8, 32'(1000 + i), i);
      item.gap = 3;
      send(item);
    end
    drain("headers during a sweep");

    // an insert just ahead of the wildcard, same cycle and one cycle ahead
    for (int lead = 0; lead < 3; lead++) begin
      send(rendezvous_item(context_id, 24'd6, 32'(2000 + lead), lead));
      if (lead > 0) wait_cycles(lead);
      void'(post(context_id, 24'd6, 32'd0, 0, 1));
      drain("insert ahead of a wildcard");
    end

    // a late candidate older than a message found by the sweep
    for (int arrangement = 0; arrangement < 4; arrangement++) begin
      int first_bin;
      int second_bin;
      first_bin = (arrangement % 2 == 0) ? 2 : 250;
      second_bin = (arrangement % 2 == 0) ? 250 : 2;
      tag_low = tag_in_bin(context_id, 24'd5, first_bin, 1 + arrangement);
      tag_high = tag_in_bin(context_id, 24'd5, second_bin, 1 + arrangement);
      void'(post(context_id, 24'd5, 32'd0, 0, 1));
      wait_count(COUNT_COMMANDS, commands_accepted + 1, "wildcard accepted");
      wait_cycles(4 + 4 * (arrangement / 2));
      send(rendezvous_item(context_id, 24'd5, tag_low, 11));
      wait_cycles(6);
      send(rendezvous_item(context_id, 24'd5, tag_high, 12));
      drain("late candidate");
    end

    // the stored bins are taken by one receive each
    for (int b = 0; b < 200; b++) void'(post(context_id, 24'd9, tag_in_bin(context_id, 24'd9, b, 0)));
    drain("bins received");
    empty_block("wildcard sections done");

    list_pairs(16'h0620);
    insert_races(16'h0630);
    headers_ahead_of_sweeps(16'h0640);
    wide_wildcard_keys(16'h0650);
    wildcards_on_the_list(16'h0660);
    sweep_under_completion_hold(16'h0670);
  endtask

  // a sweep that stops while the completion queue has no space, with a bin still to visit: the host holds completions
  // while headers matched by exact receives fill the queue, and the oldest matching message lies in the last bin
  task automatic sweep_under_completion_hold(bit [15:0] context_id);
    bit [15:0] exact_context;
    exact_context = context_id + 1;
    empty_block("before a sweep under held completions");

    // the oldest match in bin 250, stored messages of another source in every third bin between, a younger match in bin 2
    send(rendezvous_item(context_id, 24'd5, tag_in_bin(context_id, 24'd5, 250, 0), 0));
    for (int b = 6; b < 246; b += 3) send(rendezvous_item(context_id, 24'd9, tag_in_bin(context_id, 24'd9, b, 0), b));
    send(rendezvous_item(context_id, 24'd5, tag_in_bin(context_id, 24'd5, 2, 0), 1));
    for (int i = 0; i < 12; i++) void'(post(exact_context, 24'd1, 32'(3000 + i)));
    drain("bins and exact receives for a sweep under held completions");

    completion_hold = 1;
    void'(post(context_id, 24'd5, 32'd0, 0, 1));
    wait_count(COUNT_COMMANDS, commands_accepted + 1, "wildcard accepted");
    for (int i = 0; i < 12; i++) send(rendezvous_item(exact_context, 24'd1, 32'(3000 + i), i));
    wait_cycles(400);
    completion_hold = 0;
    drain("sweep under held completions");

    // the younger match and the stored messages of the other source are taken by exact receives
    void'(post(context_id, 24'd5, tag_in_bin(context_id, 24'd5, 2, 0)));
    for (int b = 6; b < 246; b += 3) void'(post(context_id, 24'd9, tag_in_bin(context_id, 24'd9, b, 0)));
    drain("bins of the sweep under held completions received");
  endtask

  // wildcard receives that take a message from the list, found by the sweep or arriving late, and a late message that
  // finds neither its bin nor the list free
  task automatic wildcards_on_the_list(bit [15:0] context_id);
    int entries_before;

    // three messages in one bin, the third in the list
    for (int i = 0; i < 3; i++) send(rendezvous_item(context_id, 24'd3, tag_in_bin(context_id, 24'd3, 60, i), i));
    drain("three messages in one bin");
    for (int i = 0; i < 3; i++) void'(post(context_id, 24'd3, 32'd0, 0, 1));
    drain("wildcards take a list message last");

    // a long sweep, and a message for it whose bin is full
    for (int b = 0; b < 64; b++) send(rendezvous_item(context_id, 24'd9, tag_in_bin(context_id, 24'd9, 4 * b + 1, 0), b));
    for (int i = 0; i < 2; i++) send(rendezvous_item(context_id, 24'd9, tag_in_bin(context_id, 24'd9, 130, i), i));
    drain("bins for a long sweep");
    void'(post(context_id, 24'd4, 32'd0, 0, 1));
    wait_count(COUNT_COMMANDS, commands_accepted + 1, "wildcard accepted");
    wait_cycles(6);
    send(rendezvous_item(context_id, 24'd4, tag_in_bin(context_id, 24'd4, 130, 0), 1));
    drain("late message in the list");

    // the same with one bin of receives for another context filling the list, so the late message is spilled
    for (int i = 0; i < 2 + LIST_ENTRIES; i++) void'(post(context_id + 1, 24'd1, tag_in_bin(context_id + 1, 24'd1, 90, i)));
    drain("list full of receives");
    entries_before = host_mode_entries;
    void'(post(context_id, 24'd4, 32'd0, 0, 1));
    wait_count(COUNT_COMMANDS, commands_accepted + 1, "wildcard accepted");
    wait_cycles(6);
    send(rendezvous_item(context_id, 24'd4, tag_in_bin(context_id, 24'd4, 130, 1), 2));
    drain("late message with no room");
    expect_at_least(host_mode_entries, entries_before + 1, "host mode by a late message with no room");
  endtask

  // the older of two matching receives in the list wins, for every ordered pair of list entries
  // the list is kept full of any-tag receives with distinct sources, and each new receive takes the entry just freed
  task automatic list_pairs(bit [15:0] context_id);
    bit [23:0] sources[LIST_ENTRIES];
    int fresh;
    fresh = 256;
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      sources[i] = 24'(fresh++);
      void'(post(context_id, sources[i], 32'd0, 0, 1));
    end
    command_fence("list filled");
    for (int older = 0; older < LIST_ENTRIES; older++)
      for (int newer = 0; newer < LIST_ENTRIES; newer++)
        if (newer != older) begin
          send(rendezvous_item(context_id, sources[newer], 32'(fresh), 0));
          pace("list entry taken");
          void'(post(context_id, sources[older], 32'd0, 0, 1));
          command_fence("list entry refilled with an older entry's source");
          send(rendezvous_item(context_id, sources[older], 32'(fresh), 1));
          pace("older of two list entries taken");
          sources[newer] = sources[older];
          sources[older] = 24'(fresh++);
          void'(post(context_id, sources[older], 32'd0, 0, 1));
          command_fence("list refilled");
        end
    for (int i = 0; i < LIST_ENTRIES; i++) send(rendezvous_item(context_id, sources[i], 32'(i), 2));
    drain("list pairs");
  endtask

  // an any-source receive and its header offered at every spacing, so that the header's list search meets the receive's
  // store in the list
  task automatic insert_races(bit [15:0] context_id);
    for (int any_tag = 0; any_tag < 2; any_tag++)
      for (int lead = -3; lead <= 16; lead++) begin
        bit [31:0] tag;
        parser_item item;
        tag = 32'h7100 + 32'(lead + 8);
        item = rendezvous_item(context_id, 24'(rng.next()), tag, lead + 8);
        if (lead < 0) begin
          send(item);
          wait_cycles(-lead);
          void'(post(context_id, 24'd0, tag, 1, any_tag[0]));
        end else begin
          void'(post(context_id, 24'd0, tag, 1, any_tag[0]));
          wait_cycles(lead);
          send(item);
        end
        pace("insert race");
      end
    drain("insert races");
  endtask

  // a message stored by the operation just ahead of a wildcard receive, in every bin group below that of a second
  // stored message which the sweep meets first
  task automatic headers_ahead_of_sweeps(bit [15:0] context_id);
    bit [31:0] other_tag;
    other_tag = tag_in_bin(context_id, 24'd8, 250, 0);
    send(rendezvous_item(context_id, 24'd8, other_tag, 0));
    drain("message in the last bin group");
    for (int k = 0; k < 32; k++) begin
      bit [31:0] tag;
      int lead;
      tag = tag_in_bin(context_id, 24'd7, 7 * k + 3, k % 3);
      lead = k % 16 - 4;
      if (lead < 0) begin
        void'(post(context_id, 24'd7, 32'd0, 0, 1));
        wait_cycles(-lead);
        send(rendezvous_item(context_id, 24'd7, tag, k));
      end else begin
        send((k % 2 == 0) ? rendezvous_item(context_id, 24'd7, tag, k) : eager_item(context_id, 24'd7, tag, 64 * (k % 4), k));
        wait_cycles(lead);
        void'(post(context_id, 24'd7, 32'd0, 0, 1));
      end
      pace("header ahead of a sweep");
    end
    void'(post(context_id, 24'd8, other_tag));
    drain("headers ahead of sweeps");
  endtask

  // wildcard keys that differ from stored keys only in high source or tag bits
  task automatic wide_wildcard_keys(bit [15:0] context_id);
    bit [23:0] sources[6];
    bit [31:0] tags[6];
    bit [23:0] source;
    bit [31:0] tag;
    sources = '{24'h000005, 24'h020005, 24'h800005, 24'hFE0005, 24'h7FFFFF, 24'hFFFFFF};
    tags = '{32'h0000_0022, 32'h8000_0022, 32'h0002_0022, 32'hFFFF_0022, 32'h7FFF_FFFF, 32'hFFFF_FFFF};

    // stored messages first, then any-tag and any-source receives in another order
    for (int i = 0; i < 6; i++) send(rendezvous_item(context_id, sources[i], 32'h11, i));
    for (int i = 0; i < 6; i++) send(eager_item(context_id, 24'h33, tags[i], 20 + i, i));
    drain("messages for wide wildcard keys");
    for (int i = 5; i >= 0; i--) begin
      void'(post(context_id, sources[(i + 3) % 6], 32'd0, 0, 1));
      void'(post(context_id, 24'd0, tags[(i + 1) % 6], 1, 0));
    end
    drain("wide wildcard keys against stored messages");

    // receives first, six at a time to stay within the list, then their messages
    for (int i = 0; i < 6; i++) void'(post(context_id, sources[i], 32'd0, 0, 1));
    drain("any-tag receives posted");
    for (int i = 0; i < 6; i++) send(rendezvous_item(context_id, sources[(i + 2) % 6], 32'(rng.next()), i));
    drain("messages for any-tag receives");
    for (int i = 0; i < 6; i++) void'(post(context_id, 24'd0, tags[i], 1, 0));
    drain("any-source receives posted");
    for (int i = 0; i < 6; i++) send(rendezvous_item(context_id, 24'(rng.next()), tags[(i + 5) % 6], i));
    drain("messages for any-source receives");

    // random keys, each behind an older decoy one source or tag bit away
    for (int i = 0; i < 16; i++) begin
      bit [23:0] decoy_source;
      bit [31:0] decoy_tag;
      source = 24'(rng.next());
      tag = 32'(rng.next());
      decoy_source = (i % 2 == 0) ? source ^ (24'd1 << rng.range(0, 23)) : source;
      decoy_tag = (i % 2 == 0) ? tag : tag ^ (32'd1 << rng.range(0, 31));
      send(rendezvous_item(context_id, decoy_source, decoy_tag, i));
      send(rendezvous_item(context_id, source, tag, i));
      if (i % 2 == 0) void'(post(context_id, source, 32'd0, 0, 1));
      else void'(post(context_id, 24'd0, tag, 1, 0));
      void'(post(context_id, decoy_source, decoy_tag));
    end
    drain("random wide wildcard keys");
  endtask

  // host mode by a full bin and list, flush, refused then accepted resume
  task automatic test_host_list();
    bit [15:0] context_id;
    int bin;
    int entries_before;
    set_stalls(0, 0, 0, 100, 100);

    context_id = 16'h0700;
    for (int i = 0; i < 6; i++) send(eager_item(context_id, 24'd1, 32'(i), 50 * i + 13, 7 * i));
    for (int i = 0; i < 4; i++) void'(post(context_id, 24'd2, 32'(i)));
    void'(post(context_id, 24'd0, 32'd99, 1, 0));
    void'(post(context_id, 24'd3, 32'd0, 0, 1));
    drain("stored ahead of host mode");

    // fill one PRQ bin and the list, whatever its size, so that a receive finds no room
    bin = 45;
    host_keep_returns = 1;
    for (int i = 0; i < 2 + LIST_ENTRIES + 1; i++) void'(post(context_id, 24'd4, tag_in_bin(context_id, 24'd4, bin, i), 0, 0, 3));
    for (int i = 0; i < 10; i++) begin
      parser_item item;
      item = rendezvous_item(16'h0710, 24'd1, 32'(i), i);
      item.gap = 4;
      send(item);
    end
    host_think_cycles = 80;
    wait_count(COUNT_REFUSALS, 1, "refused resume");
    for (int i = 0; i < 4; i++) send(rendezvous_item(context_id, 24'd4, tag_in_bin(context_id, 24'd4, bin, i), 100 + i));
    wait_count(COUNT_ACCEPTANCES, 1, "accepted resume");
    host_think_cycles = 0;
    command_queue.delete();
    drain("after the first resume");
    host_keep_returns = 0;
    expect_at_least(host_mode_entries, 1, "host mode entries");
    expect_at_least(status_seen[STATUS_SPILLED], 6, "spilled completions");
    expect_at_least(status_seen[STATUS_RETURNED], 10, "returned completions");

    // matching goes on
    for (int i = 0; i < 4; i++) begin
      void'(post(16'h0720, 24'd1, 32'(i)));
      send(eager_item(16'h0720, 24'd1, 32'(i), 200, 3));
    end
    drain("matching after resume");

    // the same through the UMQ: messages fill one bin and the list
    context_id = 16'h0730;
    bin = 180;
    entries_before = host_mode_entries;
    for (int i = 0; i < 2 + LIST_ENTRIES + 1; i++) send(rendezvous_item(context_id, 24'd5, tag_in_bin(context_id, 24'd5, bin, i), i));
    for (int i = 0; i < 4; i++) void'(post(16'h0731, 24'd5, 32'(i), 0, 0, 6));
    drain("UMQ bin and list full");
    expect_at_least(host_mode_entries, entries_before + 1, "host mode by a full UMQ bin");
    for (int i = 0; i < 4; i++) send(rendezvous_item(16'h0731, 24'd5, 32'(i), i));
    drain("matching after the second resume");
  endtask

  // host mode by the ring
  task automatic test_host_ring();
    bit [15:0] context_id;
    int entries_before;
    set_stalls(0, 0, 0, 100, 100);

    // a never-received message at the head, later messages matched
    context_id = 16'h0800;
    send(eager_item(context_id, 24'd1, 32'hDEAD, 64, 0));
    for (int k = 0; k < 420; k++) begin
      bit [31:0] tag;
      tag = tag_in_bin(context_id, 24'd2, k % 256, k / 256);
      void'(post(context_id, 24'd2, tag));
      send(eager_item(context_id, 24'd2, tag, (k % 4 == 3) ? 512 : 64 + 32 * (k % 3), k % 64));
      if (k % 16 == 15) wait_count(COUNT_HEADERS, headers_accepted + 8, "ring traffic", 20000);
    end
    drain("pinned ring head");
    expect_at_least(host_mode_entries, 1, "host mode by a pinned ring head");

    // 63 unmatched 512 B messages, one single-slot message, and a 512 B message waiting
    context_id = 16'h0810;
    entries_before = host_mode_entries;
    for (int k = 0; k < 63; k++) send(eager_item(context_id, 24'd3, tag_in_bin(context_id, 24'd3, k * 4, 0), 512, 0));
    send(eager_item(context_id, 24'd3, tag_in_bin(context_id, 24'd3, 253, 0), 64, 0));
    send(eager_item(context_id, 24'd3, tag_in_bin(context_id, 24'd3, 254, 0), 512, 0));
    drain("ring short of four slots");
    expect_at_least(host_mode_entries, entries_before + 1, "host mode with three free slots");
    for (int k = 0; k < 4; k++) begin
      void'(post(16'h0811, 24'd1, 32'(k)));
      send(eager_item(16'h0811, 24'd1, 32'(k), 300, 1));
    end
    drain("matching after the ring drained");
  endtask

  // order after a failed store: records of each store by age, greatest first, then completion order
  function automatic int message_id(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag, int length);
    for (int i = messages.size() - 1; i >= 0; i--)
      if (messages[i].context_id == context_id && messages[i].source == source && messages[i].tag == tag &&
          messages[i].length == length)
        return i;
    fail($sformatf("no message %0h/%0h/%0h of length %0d", context_id, source, tag, length));
    return -1;
  endfunction

  // the next match, spilled or returned record; a message by its id, a receive by its handle, any age below 0
  function automatic void expect_record(int status, int id, int age, string what);
    bit [255:0] c;
    int seen_id;
    while (record_at < record_data.size() && int'(record_data[record_at][3:0]) > STATUS_RETURNED) record_at++;
    check_scenario++;
    if (record_at >= record_data.size()) fail($sformatf("%s: no record left, expected %s", what, status_name(status)));
    c = record_data[record_at];
    seen_id = (status == STATUS_SPILLED) ? record_message[record_at] : int'(c[111:80]);
    if (int'(c[3:0]) != status || seen_id != id || (age >= 0 && int'(c[159:144]) != age))
      fail($sformatf("%s: record %s (message %0d), expected %s of %0h with age %0d", what, describe(c), record_message[record_at],
                     status_name(status), id, age));
    record_at++;
  endfunction

  function automatic void expect_records_end(string what);
    while (record_at < record_data.size() && int'(record_data[record_at][3:0]) > STATUS_RETURNED) record_at++;
    check_scenario++;
    if (record_at < record_data.size()) fail($sformatf("%s: record %s beyond those expected", what, describe(record_data[record_at])));
  endfunction

  function automatic void expect_given(bit [31:0] handle, int message, string what);
    check_scenario++;
    if (!host_given.exists(handle)) fail($sformatf("%s: the host gave receive %0h no message, expected message %0d", what, handle, message));
    if (host_given[handle] != message)
      fail($sformatf("%s: the host gave receive %0h message %0d, expected message %0d", what, handle, host_given[handle], message));
  endfunction

  // eight wildcard receives fill the list
  task automatic fill_list_with_wildcards(bit [15:0] context_id, output bit [31:0] handles[8]);
    for (int i = 0; i < 8; i++) handles[i] = post(context_id, 24'(i), 32'd0, 1, 1);
    drain("list full of wildcard receives");
  endtask

  // cases 1 and 4: a message whose bin and the list are full, with a header of the same source just behind it
  task automatic failed_message(bit with_follower);
    bit [15:0] context_id;
    bit [31:0] wildcards[8];
    bit [31:0] tag_first;
    bit [31:0] tag;
    bit [31:0] tag_follower;
    bit [31:0] receives[3];
    int first;
    int older;
    int failed;
    int follower;
    string label;
    label = with_follower ? "failed message and follower" : "failed message";
    context_id = 16'h0BBB;
    tag_first = tag_in_bin(context_id, 24'd1, 90, 0);
    tag = tag_in_bin(context_id, 24'd2, 90, 0);
    tag_follower = tag_in_bin(context_id, 24'd2, 91, 0);
    host_keep_returns = 1;
    fill_list_with_wildcards(16'h0AAA, wildcards);
    record_at = record_data.size();
    send(rendezvous_item(context_id, 24'd1, tag_first, 10));
    send(eager_item(context_id, 24'd2, tag, 100, 0));
    send(eager_item(context_id, 24'd2, tag, 200, 0));
    if (with_follower) send(eager_item(context_id, 24'd2, tag_follower, 300, 0));
    drain(label);
    host_keep_returns = 0;
    first = message_id(context_id, 24'd1, tag_first, 10);
    older = message_id(context_id, 24'd2, tag, 100);
    failed = message_id(context_id, 24'd2, tag, 200);
    expect_record(STATUS_SPILLED, failed, 0, label);
    expect_record(STATUS_SPILLED, first, with_follower ? 3 : 2, label);
    expect_record(STATUS_SPILLED, older, with_follower ? 2 : 1, label);
    if (with_follower) begin
      follower = message_id(context_id, 24'd2, tag_follower, 300);
      expect_record(STATUS_SPILLED, follower, 0, label);
    end
    for (int i = 0; i < 8; i++) expect_record(STATUS_RETURNED, int'(wildcards[i]), 7 - i, label);
    expect_records_end(label);

    // receives after the resume take the held messages
    if (with_follower) begin
      for (int i = 0; i < 3; i++) receives[i] = post(context_id, 24'd2, 32'd0, 0, 1);
      drain({label, ", receives"});
      expect_given(receives[0], older, label);
      expect_given(receives[1], failed, label);
      expect_given(receives[2], follower, label);
    end else begin
      receives[0] = post(context_id, 24'd2, tag);
      receives[1] = post(context_id, 24'd2, tag);
      receives[2] = post(context_id, 24'd1, tag_first);
      drain({label, ", receives"});
      expect_given(receives[0], older, label);
      expect_given(receives[1], failed, label);
      expect_given(receives[2], first, label);
    end
    expect_records_end(label);
  endtask

  // case 2: a receive whose bin and the list are full
  task automatic failed_receive();
    bit [15:0] context_id;
    bit [31:0] tag_other;
    bit [31:0] tag;
    bit [31:0] receives[3];
    int stored[10];
    int matched[2];
    string label;
    label = "failed receive";
    context_id = 16'h0BBB;
    for (int i = 0; i < 10; i++) send(rendezvous_item(16'h0DDD, 24'd3, tag_in_bin(16'h0DDD, 24'd3, 60, i), i));
    drain("list full of messages");
    for (int i = 0; i < 10; i++) stored[i] = message_id(16'h0DDD, 24'd3, tag_in_bin(16'h0DDD, 24'd3, 60, i), i);
    tag_other = tag_in_bin(context_id, 24'd4, 120, 0);
    tag = tag_in_bin(context_id, 24'd5, 120, 0);
    record_at = record_data.size();
    receives[0] = post(context_id, 24'd4, tag_other);
    receives[1] = post(context_id, 24'd5, tag);
    receives[2] = post(context_id, 24'd5, tag);
    drain(label);
    expect_record(STATUS_RETURNED, int'(receives[2]), 0, label);
    expect_record(STATUS_RETURNED, int'(receives[0]), 2, label);
    expect_record(STATUS_RETURNED, int'(receives[1]), 1, label);
    for (int i = 0; i < 10; i++) expect_record(STATUS_SPILLED, stored[i], 9 - i, label);
    expect_records_end(label);

    // the reposted receives keep their order
    send(eager_item(context_id, 24'd5, tag, 50, 0));
    send(eager_item(context_id, 24'd5, tag, 60, 0));
    drain({label, ", messages"});
    expect_record(STATUS_MATCH, int'(receives[1]), -1, label);
    expect_record(STATUS_MATCH, int'(receives[2]), -1, label);
    expect_records_end(label);
  endtask

  // case 3: a sweeping wildcard receive returned behind a message whose bin and the list are full
  task automatic returned_wildcard();
    bit [15:0] context_id;
    bit [31:0] wildcards[8];
    bit [31:0] tag_other;
    bit [31:0] tag;
    bit [31:0] sweeper;
    bit [31:0] receive;
    int long_sweep[120];
    int other;
    int older;
    int newer;
    string label;
    label = "returned wildcard";
    context_id = 16'h0BBB;
    host_keep_returns = 1;
    fill_list_with_wildcards(16'h0AAA, wildcards);
    for (int b = 0; b < 120; b++) send(rendezvous_item(16'h0CCC, 24'd9, tag_in_bin(16'h0CCC, 24'd9, b, 0), b));
    tag_other = tag_in_bin(context_id, 24'd3, 230, 0);
    tag = tag_in_bin(context_id, 24'd2, 230, 0);
    send(rendezvous_item(context_id, 24'd3, tag_other, 1));
    send(eager_item(context_id, 24'd2, tag, 40, 0));
    drain("bins filled for a long sweep");
    for (int b = 0; b < 120; b++) long_sweep[b] = message_id(16'h0CCC, 24'd9, tag_in_bin(16'h0CCC, 24'd9, b, 0), b);
    other = message_id(context_id, 24'd3, tag_other, 1);
    older = message_id(context_id, 24'd2, tag, 40);
    record_at = record_data.size();
    sweeper = post(context_id, 24'd2, 32'd0, 0, 1);
    wait_count(COUNT_COMMANDS, commands_accepted + 1, "sweeping wildcard accepted");
    wait_cycles(8);
    send(eager_item(context_id, 24'd2, tag, 60, 0));
    drain(label);
    host_keep_returns = 0;
    newer = message_id(context_id, 24'd2, tag, 60);
    expect_record(STATUS_SPILLED, newer, 0, label);
    expect_record(STATUS_RETURNED, int'(sweeper), 0, label);
    for (int b = 0; b < 120; b++) expect_record(STATUS_SPILLED, long_sweep[b], 122 - b, label);
    expect_record(STATUS_SPILLED, other, 2, label);
    expect_record(STATUS_SPILLED, older, 1, label);
    for (int i = 0; i < 8; i++) expect_record(STATUS_RETURNED, int'(wildcards[i]), 8 - i, label);
    expect_records_end(label);
    expect_given(sweeper, older, label);

    receive = post(context_id, 24'd2, tag);
    drain({label, ", receive"});
    expect_given(receive, newer, label);
    expect_records_end(label);
  endtask

  task automatic test_host_order();
    int only;
    set_stalls(0, 0, 0, 100, 100);
    if (!$value$plusargs("case=%d", only)) only = 0;
    if (only == 0 || only == 1) failed_message(0);
    empty_block("failed message done");
    if (only == 0 || only == 2) failed_receive();
    empty_block("failed receive done");
    if (only == 0 || only == 3) returned_wildcard();
    empty_block("returned wildcard done");
    if (only == 0 || only == 4) failed_message(1);
  endtask

  // ring head unmatched and short of slots while headers wait in the header port
  task automatic held_headers(int delay);
    bit [31:0] sweeping;
    bit [31:0] tags[3];
    int fill;
    int latest;
    int ids[3];
    longint post_cycle;
    string label;
    label = $sformatf("three headers %0d cycles after a sweeping post", delay);
    host_keep_returns = 1;
    fill = headers_accepted;
    for (int b = 0; b < 150; b++) send(rendezvous_item(16'h0600, 24'd1, tag_in_bin(16'h0600, 24'd1, b, 0), b));
    for (int k = 0; k < 25; k++) begin
      parser_item item;
      item = eager_item(16'h0601, 24'd1, tag_in_bin(16'h0601, 24'd1, 150 + k, 0), 449, 0);
      item.gap = (k < 13) ? 10 : 0;
      send(item);
    end
    for (int k = 0; k < 3; k++) send(rendezvous_item(16'h0601, 24'd1, tag_in_bin(16'h0601, 24'd1, 175 + k, 0), k));
    wait_count(COUNT_HEADERS, fill + 178, "ring filled");
    if (credits != 3) fail($sformatf("%s: the parser holds %0d credits after the fill, expected 3", label, credits));

    // the post is taken 6 cycles after the last fill header
    wait_cycles(4);
    sweeping = post(16'h0602, 24'd1, 32'd0, 0, 1);
    wait_cycles(delay);
    for (int k = 0; k < 3; k++) begin
      tags[k] = tag_in_bin(16'h0603, 24'd1, 200 + k, 0);
      send(rendezvous_item(16'h0603, 24'd1, tags[k], k));
    end
    wait_count(COUNT_HEADERS, fill + 181, "three headers");
    post_cycle = board.log.commands[board.log.commands.size() - 1].accepted;
    latest = board.log.headers.size() - 1;
    check_scenario++;
    if (board.log.headers[latest - 2].accepted - post_cycle != delay ||
        board.log.headers[latest].accepted - board.log.headers[latest - 2].accepted != 2 ||
        post_cycle - board.log.headers[latest - 3].accepted != 6)
      fail($sformatf("%s: post %0d cycles after the fill, headers at %0d, %0d and %0d cycles after the post", label,
                     post_cycle - board.log.headers[latest - 3].accepted, board.log.headers[latest - 2].accepted - post_cycle,
                     board.log.headers[latest - 1].accepted - post_cycle, board.log.headers[latest].accepted - post_cycle));
    drain(label);
    host_keep_returns = 0;

    // host mode starts only once the three are stored, so they are flushed with the rest, newest last; a header
    // that host mode met in the port would be spilled after the flush with age 0
    for (int k = 0; k < 3; k++) begin
      bit seen;
      ids[k] = message_id(16'h0603, 24'd1, tags[k], k);
      seen = 0;
      for (int i = 0; i < record_data.size(); i++)
        if (record_message[i] == ids[k] && int'(record_data[i][3:0]) == STATUS_SPILLED) begin
          seen = 1;
          check_scenario++;
          if (int'(record_data[i][159:144]) != 2 - k)
            fail($sformatf("%s: header %0d spilled with age %0d, expected to be flushed with age %0d", label, k,
                           record_data[i][159:144], 2 - k));
        end
      check_scenario++;
      if (!seen) fail($sformatf("%s: header %0d neither matched nor spilled", label, k));
    end
    empty_block(label);
  endtask

  task automatic test_ring_held();
    int only;
    set_stalls(0, 0, 0, 100, 100);
    if ($value$plusargs("delay=%d", only)) begin
      held_headers(only);
    end else begin
      for (int delay = 1; delay <= 7; delay++) held_headers(delay);
    end
  endtask

  // host mode by the stamp threshold
  // each batch of receives ends with a reserved-opcode command: its error completion shows that every receive of the batch
  // is stored before the batch's headers go out, so the old entry's age is exact
  task automatic age_run(bit [15:0] context_id, int stores, int batch, string label);
    int done;
    int count;
    int fences;
    int completions;
    int entries_before;
    longint start;
    bit [31:0] tag;
    entries_before = host_mode_entries;
    void'(post(context_id, 24'd1, 32'hA5A5));
    drain("old entry");
    done = 0;
    start = cycle;
    while (host_mode_entries == entries_before && done < stores) begin
      count = (stores - done < batch) ? stores - done : batch;
      for (int i = 0; i < count; i++) begin
        tag = tag_in_bin(context_id + 1, 24'((done + i) % 3), (done + i) % 256, ((done + i) / 256) % 2);
        void'(post(context_id + 1, 24'((done + i) % 3), tag));
      end
      fences = error_seen[4];
      raw_command(command_beat(2, 0, 0, context_id, 24'd0, 32'd0, 32'(done)));
      while (error_seen[4] == fences && host_mode_entries == entries_before) @(negedge clk);
      completions = completions_seen;
      for (int i = 0; i < count; i++) begin
        tag = tag_in_bin(context_id + 1, 24'((done + i) % 3), (done + i) % 256, ((done + i) / 256) % 2);
        send(rendezvous_item(context_id + 1, 24'((done + i) % 3), tag, done + i));
      end
      while (completions_seen < completions + count && host_mode_entries == entries_before) @(negedge clk);
      done += count;
      if (cycle - start > 400000) fail($sformatf("%s: %0d stores after %0d cycles", label, done, cycle - start));
    end

    // receives not yet sent are dropped and returned ones kept, so the next run starts from an empty block
    command_queue.delete();
    host_keep_returns = 1;
    drain(label);
    host_keep_returns = 0;
    expect_at_least(host_mode_entries, entries_before + 1, label);
  endtask

  task automatic test_host_age();
    set_stalls(0, 0, 0, 100, 100);
    // stores beyond the limit give every bin its read within AGE_SCAN_OPS operations
    age_run(16'h0900, 16384 + AGE_SCAN_OPS / 2 + 64, 32, "age limit 14");
    write_age_limit(5);
    age_run(16'h0910, 32 + AGE_SCAN_OPS / 2 + 64, 8, "age limit 5");
    write_age_limit(2);
    age_run(16'h0920, 16 + AGE_SCAN_OPS / 2 + 64, 4, "age limit 2, acting as 4");
    write_age_limit(14);
    for (int i = 0; i < 4; i++) begin
      void'(post(16'h0930, 24'd1, 32'(i)));
      send(rendezvous_item(16'h0930, 24'd1, 32'(i), i));
    end
    drain("matching after the age runs");
  endtask

  // traffic for the reset and random runs: pairs on random keys, a few of them left without a partner
  function automatic void random_traffic(int pairs, bit [15:0] context_base, int wildcard_percent, int rendezvous_percent,
                                         int orphan_percent = 4);
    for (int k = 0; k < pairs; k++) begin
      bit [15:0] context_id;
      bit [23:0] source;
      bit [31:0] tag;
      parser_item item;
      int wild;
      int orphan;
      context_id = context_base + 16'(rng.range(0, 1));
      source = 24'(rng.range(0, 7));
      tag = 32'(rng.range(0, 63));
      orphan = rng.chance(orphan_percent) ? rng.range(1, 2) : 0;
      if (orphan != 1) begin
        item = rng.chance(rendezvous_percent) ? rendezvous_item(context_id, source, tag, rng.range(0, 1 << 30)) :
                                                eager_item(context_id, source, tag, random_length(), rng.range(0, 63));
        item.convertible = 1;
        item.gap = rng.chance(20) ? rng.range(1, 12) : 0;
        send(item);
      end
      if (orphan != 2) begin
        wild = rng.chance(wildcard_percent) ? rng.range(1, 3) : 0;
        void'(post(context_id, source, tag, wild[0], wild[1], rng.chance(20) ? rng.range(1, 12) : 0));
      end
    end
  endfunction

  task automatic test_reset();
    set_stalls(10, 10, 10, 90, 90);
    random_traffic(150, 16'h0A00, 10, 30);
    wait_count(COUNT_COMPLETIONS, completions_seen + 60, "traffic before reset");
    block_reset(12, 1);
    wait_count(COUNT_CREDIT_RETURNS, credit_returns + 1, "credits after reset");
    random_traffic(100, 16'h0A10, 10, 30);
    drain("after a mid-traffic reset");
    expect_at_least(error_seen[2], 1, "first-cycle header rejected for its length");

    // reset during host mode
    random_traffic(50, 16'h0A20, 0, 50);
    send(config_item(8'd0, control_value(1)));
    random_traffic(30, 16'h0A20, 0, 50);
    wait_count(COUNT_HOST_ENTRIES, host_mode_entries + 1, "host mode before reset");
    wait_cycles(rng.range(1, 20));
    block_reset(5, 1);
    random_traffic(50, 16'h0A30, 10, 30);
    drain("after a reset in host mode");

    // reset for one cycle
    random_traffic(100, 16'h0A40, 10, 30);
    wait_count(COUNT_COMPLETIONS, completions_seen + 30, "traffic before a short reset");
    block_reset(0, 0);
    random_traffic(100, 16'h0A50, 10, 30);
    drain("after a one-cycle reset");
    expect_at_least(check_reset, 20, "reset checks");
  endtask

  task automatic test_backpressure();
    set_stalls(0, 0, 0, 100, 100);
    for (int k = 0; k < 240; k++)
      void'(post(16'h0B00, 24'(k % 3), tag_in_bin(16'h0B00, 24'(k % 3), k % 256, 0)));
    drain("receives for backpressure");

    completion_hold = 1;
    for (int k = 0; k < 120; k++)
      send(eager_item(16'h0B00, 24'(k % 3), tag_in_bin(16'h0B00, 24'(k % 3), k % 256, 0), random_length(), rng.range(0, 63)));
    wait_cycles(3000);
    completion_hold = 0;
    delivery_hold = 1;
    for (int k = 120; k < 240; k++)
      send(eager_item(16'h0B00, 24'(k % 3), tag_in_bin(16'h0B00, 24'(k % 3), k % 256, 0), random_length(), rng.range(0, 63)));
    wait_cycles(3000);
    delivery_hold = 0;
    drain("solid stalls");

    set_stalls(0, 0, 0, 10, 10);
    for (int k = 0; k < 200; k++) begin
      void'(post(16'h0B10, 24'(k % 5), 32'(k)));
      send(eager_item(16'h0B10, 24'(k % 5), 32'(k), random_length(), rng.range(0, 63)));
    end
    wait_cycles(3000);
    set_stalls(0, 0, 0, 50, 3);
    wait_cycles(3000);
    set_stalls(0, 0, 0, 100, 100);
    drain("random stalls");
  endtask

  task automatic test_config();
    set_stalls(0, 0, 0, 100, 100);

    // host_request among matches takes effect in header order
    for (int i = 0; i < 4; i++) void'(post(16'h0C00, 24'd1, 32'(i)));
    drain("receives for config");
    send(eager_item(16'h0C00, 24'd1, 32'd0, 100, 0));
    send(rendezvous_item(16'h0C00, 24'd1, 32'd1, 1));
    send(config_item(8'd0, control_value(1)));
    send(rendezvous_item(16'h0C00, 24'd1, 32'd2, 2));
    send(eager_item(16'h0C00, 24'd1, 32'd3, 300, 30));
    drain("host_request among matches");
    expect_at_least(host_mode_entries, 1, "host mode by host_request");

    // age_limit among matches: an old receive and later stores
    void'(post(16'h0C10, 24'd1, 32'hFFFF));
    drain("old receive");
    for (int i = 0; i < 20; i++) void'(post(16'h0C11, 24'd1, tag_in_bin(16'h0C11, 24'd1, i, 0)));
    drain("twenty stores");
    for (int i = 0; i < 3; i++) send(rendezvous_item(16'h0C11, 24'd1, tag_in_bin(16'h0C11, 24'd1, i, 0), i));
    write_age_limit(4);
    for (int i = 3; i < 20; i++) send(rendezvous_item(16'h0C11, 24'd1, tag_in_bin(16'h0C11, 24'd1, i, 0), i));

    // matched pairs keep operations going until the old receive's bin is read
    for (int i = 0; i < AGE_SCAN_OPS / 2 + 32; i++) begin
      void'(post(16'h0C12, 24'(i % 4), tag_in_bin(16'h0C12, 24'(i % 4), i % 256, 0)));
      send(rendezvous_item(16'h0C12, 24'(i % 4), tag_in_bin(16'h0C12, 24'(i % 4), i % 256, 0), i));
    end
    drain("age_limit lowered below a live age");
    expect_at_least(host_mode_entries, 2, "host mode by a lowered age_limit");
    write_age_limit(14);

    // reserved kind and bad addresses among matches
    void'(post(16'h0C20, 24'd1, 32'd1));
    void'(post(16'h0C20, 24'd1, 32'd2));
    drain("receives for bad headers");
    send(rendezvous_item(16'h0C20, 24'd1, 32'd1, 1));
    send(raw_item(header_beat(3, 0, 16'h0C20, 24'd1, 32'd2, 0, '0)));
    send(config_item(8'd1, 32'hFFFF_FFF1));
    send(config_item(8'd255, 32'h1));
    send(rendezvous_item(16'h0C20, 24'd1, 32'd2, 2));
    drain("bad headers among matches");
    expect_at_least(error_seen[3], 1, "reserved kind errors");
    expect_at_least(error_seen[5], 2, "config address errors");

    headers_only_after_age_limit(16'h0C30);
  endtask

  // a receive over a lowered age_limit while only headers for other bins follow
  // every bin is read within 512 operations of any kind, so host mode must still start
  // the 512 younger receives keep their ages under 2**9, and two of them go to the list
  task automatic headers_only_after_age_limit(bit [15:0] context_id);
    int old_bin;
    int entries_before;
    bit [31:0] tags[$];
    bit [23:0] sources[$];
    empty_block("ahead of the header-only age run");
    entries_before = host_mode_entries;
    old_bin = 77;
    void'(post(context_id, 24'd1, tag_in_bin(context_id, 24'd1, old_bin, 0)));
    for (int k = 0; k < 512; k++) begin
      int bin;
      bin = k % 255;
      if (bin >= old_bin) bin++;
      sources.push_back(24'(2 + k % 3));
      tags.push_back(tag_in_bin(context_id + 1, sources[k], bin, k / 255));
      void'(post(context_id + 1, sources[k], tags[k]));
    end
    drain("receives ahead of the header-only age run");

    write_age_limit(9);
    foreach (tags[k]) send(rendezvous_item(context_id + 1, sources[k], tags[k], k));
    for (int k = 0; k < 8; k++)
      send(rendezvous_item(context_id + 2, 24'd1, tag_in_bin(context_id + 2, 24'd1, (old_bin + 1 + k) % 256, 0), k));
    host_keep_returns = 1;
    drain("header-only age run");
    host_keep_returns = 0;
    expect_at_least(host_mode_entries, entries_before + 1, "host mode by an age seen with only headers issued");
    write_age_limit(14);
  endtask

  task automatic test_errors();
    set_stalls(0, 0, 0, 100, 100);

    // code 1: the head message is matched with its delivery held, and unmatched messages fill the rest of the ring
    void'(post(16'h0D00, 24'd9, 32'd9));
    drain("receive for the head message");
    delivery_hold = 1;
    send(eager_item(16'h0D00, 24'd9, 32'd9, 100, 0));
    for (int k = 0; k < 63; k++) send(eager_item(16'h0D00, 24'd1, tag_in_bin(16'h0D00, 24'd1, k * 4, 0), 512, 0));
    wait_count(COUNT_HEADERS, headers_accepted + 64, "ring filled");
    wait_cycles(100);
    // three slots are free here
    begin
      parser_item item;
      item = eager_item(16'h0D01, 24'd1, 32'd1, 512, 0);
      item.forced = 1;
      send(item);
      send(rendezvous_item(16'h0D01, 24'd1, 32'd2, 2));
      item = eager_item(16'h0D01, 24'd1, 32'd3, 384, 9);
      item.forced = 1;
      send(item);
      send(rendezvous_item(16'h0D01, 24'd1, 32'd4, 4));
      send(rendezvous_item(16'h0D01, 24'd1, 32'd5, 5));
      item = rendezvous_item(16'h0D01, 24'd1, 32'd6, 6);
      item.forced = 1;
      send(item);
      item = eager_item(16'h0D01, 24'd1, 32'd7, 0, 0);
      item.forced = 1;
      send(item);
    end
    wait_count(COUNT_HEADERS, headers_accepted + 7, "headers without slots");
    wait_cycles(100);
    delivery_hold = 0;
    drain("ring released");
    expect_at_least(error_seen[1], 4, "no-slot errors");
    for (int k = 0; k < 63; k++) void'(post(16'h0D00, 24'd1, tag_in_bin(16'h0D00, 24'd1, k * 4, 0)));
    for (int i = 1; i <= 7; i++) void'(post(16'h0D01, 24'd1, 32'(i)));
    drain("stored messages received");

    // code 2: eager lengths above 512, payload discarded
    send(eager_item(16'h0D02, 24'd1, 32'd1, 513, 0));
    send(eager_item(16'h0D02, 24'd1, 32'd2, 1000, 33));
    send(eager_item(16'h0D02, 24'd1, 32'd3, 200, 5));
    void'(post(16'h0D02, 24'd1, 32'd3));
    drain("lengths above 512");
    expect_at_least(error_seen[2], 2, "length errors");

    // codes 3 to 6
    send(raw_item(header_beat(3, 5, 16'h0D03, 24'd1, 32'd1, 64, '1)));
    raw_command(command_beat(2, 0, 1, 16'h0D03, 24'd7, 32'd8, 32'hCAFE));
    raw_command(command_beat(3, 1, 0, 16'h0D03, 24'd9, 32'd10, 32'hBEEF));
    send(config_item(8'd3, 32'h0));
    raw_command(command_beat(1, 0, 0, 16'h0D03, 24'd0, 32'd0, 32'd77));
    drain("codes 3 to 6");
    expect_at_least(error_seen[3], 1, "reserved kind errors");
    expect_at_least(error_seen[4], 2, "reserved opcode errors");
    expect_at_least(error_seen[5], 1, "config address errors");
    expect_at_least(error_seen[6], 1, "resume outside host mode errors");

    // zero-length eager messages
    for (int i = 0; i < 3; i++) begin
      void'(post(16'h0D04, 24'd1, 32'(i)));
      send(eager_item(16'h0D04, 24'd1, 32'(i), 0, 17 * i));
    end
    send(eager_item(16'h0D04, 24'd2, 32'd9, 0, 63));
    void'(post(16'h0D04, 24'd2, 32'd9));
    drain("zero-length messages");
  endtask

  task automatic test_random();
    set_stalls(15, 15, 15, 80, 80);
    for (int round = 0; round < 6; round++) begin
      random_traffic(250, 16'h0E00 + 16'(round * 16), 12, 25);
      if (rng.chance(40)) begin
        int at;
        at = rng.range(0, parser_queue.size());
        parser_queue.insert(at, config_item(8'd0, control_value(1)));
      end
      if (rng.chance(30)) begin
        write_age_limit(rng.range(9, 12));
      end
      case (round % 3)
        0: set_stalls(15, 15, 15, 80, 80);
        1: set_stalls(30, 5, 5, 40, 60);
        default: set_stalls(5, 30, 30, 95, 20);
      endcase
      while (parser_queue.size() + command_queue.size() > 200) @(negedge clk);
    end
    drain("random traffic");
    write_age_limit(14);
  endtask

  function automatic void init_state();
    header_busy = 0;
    payload_busy = 0;
    command_busy = 0;
    last_header_cycle = 0;
    last_command_cycle = 0;
    completion_hold = 0;
    delivery_hold = 0;
    host_consumed = 0;
    host_mode_entries = 0;
    refusals = 0;
    acceptances = 0;
    host_matched = 0;
    completion_pending = 0;
    completion_stalled = 0;
    completion_last = '0;
    delivery_stalled = 0;
    delivery_data_last = '0;
    delivery_last_last = 0;
    quiet = 0;
    awaiting_first_access = 0;
    first_access_check = 0;
    first_access_pending = 0;
    headers_accepted = 0;
    commands_accepted = 0;
    beats_accepted = 0;
    beats_delivered = 0;
    completions_seen = 0;
    for (int i = 0; i < 8; i++) begin
      status_seen[i] = 0;
      error_seen[i] = 0;
    end
    check_completions = 0;
    check_beats = 0;
    check_credits = 0;
    check_protocol = 0;
    check_latency = 0;
    check_reset = 0;
    check_scenario = 0;
    check_path = 0;
    check_flush = 0;
    check_idle = 0;
    latency_worst = 0;
    latency_probes = 0;
    latency_enforced = 0;
    credit_returns = 0;
    most_states = 0;
    match_window = 0;
    match_window_cycles = 0;
    match_window_transfers = 0;
    match_window_starved = 0;
    payload_window = 0;
    payload_window_cycles = 0;
    payload_window_in = 0;
    payload_window_out = 0;
    payload_window_starved = 0;
    completion_fence = 0;
    completion_message = -1;
    flush_part_last = -1;
    flush_cycle_last = 0;
    proven_headers = 0;
    proven_commands = 0;
    header_fence_sent = 0;
    command_fence_sent = 0;
    header_fence_index = -1;
    command_fence_index = -1;
    fences_seen = 0;
    activity = 0;
    settled_activity = -1;
    settled = 0;
    settled_reason = "";
    longest_drain = 0;
    steady_cycles = 0;
    host_keep_returns = 0;
    host_think_cycles = 0;
    delivery_beat = 0;
    receives_kept = 0;
    low_streak = 0;
  endfunction

  // watchdog, one per run, in cycles of the nominal period
  initial begin
    int limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 2000000;
    #(limit * 1.06667);
    fail($sformatf("watchdog after %0d cycles", limit));
  end

  initial begin
    string name;
    longint unsigned seed_value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("dump=%d", dump_cycle)) dump_cycle = -1;
    seed_value = longint'(seed);
    foreach (test_name[i]) seed_value = seed_value * 131 + longint'(test_name[i]);
    rng = new(seed_value);
    board = new();
    path = new();
    path_header = null;
    path_request = 0;
    saved_valid = 0;
    init_state();
    build_tag_bins();
    cycle = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    pld_valid = 1'b0;
    pld_data = '0;
    pld_last = 1'b0;
    cpl_ready = 1'b0;
    dlv_ready = 1'b0;
    next_handle = 32'h100;
    host_state = HOST_NORMAL;
    host_rank = 0;
    host_round = 0;
    control_age_limit = 14;
    set_stalls(0, 0, 0, 100, 100);
    reset_low = 1;
    reset_fall_cycle = 0;
    restart_epoch();
    repeat (8) @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    reset_low = 0;
    reset_rise_cycle = cycle;
    ring[0].released_at = cycle;
    last_popped_release = cycle;
    awaiting_first_access = 1;
    first_access_check = 0;

    // one receive and its message on an idle block: the newest entry has age 0
    wait_count(COUNT_CREDIT_RETURNS, 1, "credits after the first reset", 1000);
    void'(post(16'hFFF0, 24'd1, 32'd1));
    drain("newest entry receive");
    send(rendezvous_item(16'hFFF0, 24'd1, 32'd1, 0));
    drain("newest entry message");

    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "wildcard": test_wildcard();
      "host_list": test_host_list();
      "host_ring": test_host_ring();
      "host_age": test_host_age();
      "host_order": test_host_order();
      "ring_held": test_ring_held();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "config": test_config();
      "errors": test_errors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // a short directed test may follow on the emptied block
    begin : second_test
      string then_name;
      if ($value$plusargs("then=%s", then_name)) begin
        drain("first test");
        empty_block("first test");
        test_name = {test_name, "+", then_name};
        case (then_name)
          "host_order": test_host_order();
          "ring_held": test_ring_held();
          default: fail($sformatf("unknown test %s", then_name));
        endcase
      end
    end
    finish_run();
    report();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
