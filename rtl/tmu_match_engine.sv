module tmu_match_engine #(parameter int LIST_ENTRIES = 8) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  tmu_pkg::header_op_t  header_op,
  input  logic                 header_op_valid,
  output logic                 header_op_ready,
  input  logic                 header_held,
  input  tmu_pkg::command_op_t command_op,
  input  logic                 command_op_valid,
  output logic                 command_op_ready,
  output tmu_pkg::completion_t completion,
  output logic                 completion_valid,
  input  logic                 completion_space,
  input  logic                 ring_stalled
);

  import tmu_pkg::*;

  // slot kinds
  localparam logic [2:0] SLOT_HEADER = 3'd0;
  localparam logic [2:0] SLOT_COMMAND = 3'd1;
  localparam logic [2:0] SLOT_SWEEP = 3'd2;
  localparam logic [2:0] SLOT_FINAL = 3'd3;
  localparam logic [2:0] SLOT_FLUSH_TABLE = 3'd4;
  localparam logic [2:0] SLOT_FLUSH_LIST = 3'd5;

  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_DRAIN = 2'd1;
  localparam logic [1:0] MODE_FLUSH = 2'd2;
  localparam logic [1:0] MODE_HOST = 2'd3;

  // ring_stalled must hold this long with no header in flight, because the
  // claim of a just matched head message reaches the ring a few cycles late
  localparam logic [4:0] STALL_CYCLES = 5'd16;

  localparam logic TABLE_PRQ = 1'b0;
  localparam logic TABLE_UMQ = 1'b1;

  typedef struct packed {
    logic [2:0]  slot;
    logic [1:0]  op;
    logic        host;
    logic        wildcard_post;
    logic        any_source;
    logic        any_tag;
    key_t        key;
    logic [7:0]  bin;
    message_t    message;
    logic [31:0] handle;
    logic [7:0]  error_code;
    logic [7:0]  config_value;
    logic        sweep_read;
    logic        late;
    logic        flush_table;
    logic        flush_way;
    logic [4:0]  list_index;
  } operation_t;

  function automatic logic key_match(input key_t stored, input key_t searched, input logic any_source, input logic any_tag);
    return stored.context_id == searched.context_id
        && (any_source || stored.source == searched.source)
        && (any_tag || stored.tag == searched.tag);
  endfunction

  function automatic logic [31:0] group_mask(input logic [3:0] group, input logic [9:0] pointer);
    if (pointer[9] || group < pointer[8:5]) return 32'd0;
    if (group > pointer[8:5]) return 32'hffff_ffff;
    return 32'hffff_ffff << pointer[4:0];
  endfunction

  function automatic logic [15:0] limit_mask(input logic [3:0] limit);
    logic [3:0] bounded;
    bounded = limit > 4'd14 ? 4'd14 : limit < 4'd4 ? 4'd4 : limit;
    return 16'hffff << bounded;
  endfunction

  // state
  logic [1:0]   mode;
  logic         refused;
  logic         turn_command;
  logic [15:0]  age_mask;
  logic [15:0]  prq_count;
  logic [15:0]  umq_count;
  logic [7:0]   prq_scrub;
  logic [7:0]   umq_scrub;
  logic [31:0]  host_count;
  logic [4:0]   stall_count;
  logic [1:0]   flush_phase;
  logic [1:0]   next_flush_phase;

  // pipeline
  logic         issue_valid;
  operation_t   issue;
  logic [7:0]   issue_prq_bin;
  logic [7:0]   issue_umq_bin;
  logic         issue_prq_scrub;
  logic         issue_umq_scrub;
  logic         stage1_valid;
  operation_t   stage1;
  logic         stage1_late_match;
  logic [7:0]   stage1_umq_bin;
  logic         stage2_valid;
  operation_t   stage2;
  logic         stage2_late_match;
  logic [7:0]   stage2_umq_bin;

  // decision, applied at the next edge
  logic         decision_valid;
  logic         decision_completion_valid;
  completion_t  decision_completion;
  logic         decision_count_host;
  logic         decision_remove_way;
  logic         decision_remove_table;
  logic [7:0]   decision_remove_bin;
  logic         decision_remove_way_index;
  logic         decision_remove_list;
  logic [4:0]   decision_remove_list_index;
  logic         decision_insert_way;
  logic         decision_insert_list;
  logic         decision_insert_table;
  logic [7:0]   decision_insert_bin;
  logic         decision_insert_way_index;
  logic [4:0]   decision_insert_list_index;
  key_t         decision_insert_key;
  logic         decision_insert_any_source;
  logic         decision_insert_any_tag;
  logic [15:0]  decision_insert_stamp;
  logic [39:0]  decision_insert_payload;
  logic         decision_step_prq;
  logic         decision_step_umq;
  logic         decision_late;
  logic         decision_late_spill;
  logic         decision_clear;

  // wildcard sweep
  logic         sweep_start;
  logic         sweep_active;
  key_t         sweep_key;
  logic         sweep_any_source;
  logic         sweep_any_tag;
  logic [31:0]  sweep_handle;
  logic         best_valid;
  logic [15:0]  best_age;
  key_t         best_key;
  logic [39:0]  best_payload;
  logic [7:0]   best_bin;
  logic         best_way;
  logic         late_capture;
  logic         late_valid;
  logic         late_spilled;
  logic [15:0]  late_age;
  key_t         late_key;
  logic [39:0]  late_payload;
  logic         late_in_list;
  logic [4:0]   late_list_index;
  logic [7:0]   late_bin;
  logic         late_way;

  // tables and list
  logic         prq_entry_read;
  logic [1:0]   prq_entry_valid;
  logic [1:0]   prq_entry_hit;
  logic [1:0][15:0]  prq_entry_age;
  logic [1:0][127:0] prq_entry_data;
  logic [1:0]   prq_peek;
  logic [511:0] prq_flags;
  logic         umq_entry_read;
  logic [1:0]   umq_entry_valid;
  logic [1:0]   umq_entry_hit;
  logic [1:0][15:0]  umq_entry_age;
  logic [1:0][127:0] umq_entry_data;
  logic [1:0]   umq_peek;
  logic [511:0] umq_flags;

  logic         list_hit;
  logic [4:0]   list_index;
  logic         list_table;
  logic         list_any_source;
  logic         list_any_tag;
  key_t         list_key;
  logic [39:0]  list_payload;
  logic [15:0]  list_age;
  logic         list_free_any;
  logic [4:0]   list_free_index;
  logic         list_used_any;
  logic [4:0]   list_used_index;
  logic         list_aged;

  logic [15:0]  prq_count_next;
  logic [15:0]  umq_count_next;

  assign prq_count_next = prq_count + {15'd0, decision_step_prq};
  assign umq_count_next = umq_count + {15'd0, decision_step_umq};

  // find the next valid way from a pointer, over two cycles
  logic [511:0] finder_vector;
  logic [15:0]  finder_groups_next;
  logic [15:0]  finder_groups;
  logic [9:0]   finder_pointer;
  logic [1:0]   finder_wait;
  logic         finder_found;
  logic [8:0]   finder_index;

  assign finder_vector = mode == MODE_FLUSH && flush_phase == 2'd0 ? prq_flags : umq_flags;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      finder_groups_next[group] = |(finder_vector[group * 32 +: 32] & group_mask(4'(group), finder_pointer));
    end
  end

  always_ff @(posedge clk) begin
    finder_groups <= finder_groups_next;
  end

  always_comb begin
    logic [3:0]  group;
    logic [31:0] bits;
    logic [4:0]  position;

    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (finder_groups[g]) group = 4'(g);
    end
    bits = finder_vector[{group, 5'd0} +: 32] & group_mask(group, finder_pointer);
    position = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (bits[b]) position = 5'(b);
    end
    finder_found = bits != 32'd0;
    finder_index = {group, position};
  end

  // issue
  logic         slot_open;
  logic         resume_busy;
  logic         final_busy;
  logic         header_allowed;
  logic         command_allowed;
  logic         sweep_ready;
  logic         sweep_done;
  logic         sweep_step;
  logic         final_want;
  logic         side_want;
  logic         take_header;
  logic         take_command;
  logic         take_final;
  logic         take_sweep;
  logic         take_flush_table;
  logic         take_flush_list;
  logic         take_any;
  logic         command_wildcard;
  logic         prq_search;
  logic         umq_search;
  logic         config_write;
  operation_t   next_issue;

  function automatic logic is_resume(input logic valid, input logic [2:0] slot, input logic [1:0] op);
    return valid && slot == SLOT_COMMAND && op == COP_RESUME;
  endfunction

  assign slot_open = !issue_valid && !stage2_valid && completion_space;
  assign resume_busy = is_resume(issue_valid, issue.slot, issue.op)
                    || is_resume(stage1_valid, stage1.slot, stage1.op)
                    || is_resume(stage2_valid, stage2.slot, stage2.op);
  assign final_busy = (issue_valid && issue.slot == SLOT_FINAL)
                   || (stage1_valid && stage1.slot == SLOT_FINAL)
                   || (stage2_valid && stage2.slot == SLOT_FINAL);

  assign header_allowed = slot_open && !resume_busy
                       && (mode == MODE_NORMAL || (mode == MODE_HOST && !refused));
  assign command_allowed = slot_open && !resume_busy && !final_busy
                        && ((mode == MODE_NORMAL && !sweep_active) || mode == MODE_HOST);

  assign sweep_ready = sweep_active && finder_wait == 2'd0;
  assign sweep_step = sweep_ready && finder_found;
  assign final_want = slot_open && sweep_done;
  assign side_want = (command_allowed && command_op_valid) || final_want;

  assign header_op_ready = header_allowed && !(side_want && turn_command);
  assign command_op_ready = command_allowed && !(header_allowed && header_op_valid && !turn_command);

  assign take_header = header_op_valid && header_op_ready;
  assign take_command = command_op_valid && command_op_ready;
  assign take_final = final_want && !take_header;
  assign take_sweep = slot_open && sweep_step && !take_header;
  assign take_flush_table = mode == MODE_FLUSH && slot_open && !flush_phase[1] && finder_wait == 2'd0 && finder_found;
  assign take_flush_list = mode == MODE_FLUSH && slot_open && flush_phase == 2'd2 && list_used_any;
  assign take_any = take_header || take_command || take_final || take_sweep || take_flush_table || take_flush_list;

  assign command_wildcard = command_op.op == COP_POST && (command_op.any_source || command_op.any_tag);
  assign sweep_start = take_command && command_wildcard && mode == MODE_NORMAL;
  assign prq_search = take_header && header_op.op == HOP_MESSAGE && mode == MODE_NORMAL;
  assign umq_search = take_command && command_op.op == COP_POST && !command_wildcard && mode == MODE_NORMAL;

  always_comb begin
    next_issue = '0;
    if (take_header) begin
      next_issue.slot = SLOT_HEADER;
      next_issue.op = header_op.op;
      next_issue.host = mode == MODE_HOST;
      next_issue.key = header_op.key;
      next_issue.bin = header_op.bin;
      next_issue.message = header_op.message;
      next_issue.error_code = header_op.error_code;
      next_issue.config_value = header_op.config_value[7:0];
      next_issue.late = sweep_active;
      next_issue.sweep_read = sweep_step;
    end else if (take_command) begin
      next_issue.slot = SLOT_COMMAND;
      next_issue.op = command_op.op;
      next_issue.host = mode == MODE_HOST;
      next_issue.wildcard_post = command_wildcard;
      next_issue.any_source = command_op.any_source;
      next_issue.any_tag = command_op.any_tag;
      next_issue.key = command_op.key;
      next_issue.bin = command_op.bin;
      next_issue.handle = command_op.handle;
      next_issue.error_code = command_op.error_code;
    end else if (take_final) begin
      next_issue.slot = SLOT_FINAL;
      next_issue.op = COP_POST;
      next_issue.wildcard_post = 1'b1;
      next_issue.any_source = sweep_any_source;
      next_issue.any_tag = sweep_any_tag;
      next_issue.key = sweep_key;
      next_issue.handle = sweep_handle;
    end else if (take_sweep) begin
      next_issue.slot = SLOT_SWEEP;
      next_issue.sweep_read = 1'b1;
    end else if (take_flush_table) begin
      next_issue.slot = SLOT_FLUSH_TABLE;
      next_issue.bin = finder_index[8:1];
      next_issue.flush_way = finder_index[0];
      next_issue.flush_table = flush_phase[0];
    end else if (take_flush_list) begin
      next_issue.slot = SLOT_FLUSH_LIST;
      next_issue.list_index = list_used_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      issue_valid <= take_any;
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      issue <= next_issue;
      issue_prq_scrub <= !prq_search && !(take_flush_table && !flush_phase[0]);
      issue_umq_scrub <= !umq_search && !(take_flush_table && flush_phase[0]) && !next_issue.sweep_read;
    end
    if (issue_valid) begin
      stage1 <= issue;
      stage1_late_match <= key_match(issue.key, sweep_key, sweep_any_source, sweep_any_tag);
      stage1_umq_bin <= issue_umq_bin;
    end
    if (stage1_valid) begin
      stage2 <= stage1;
      stage2_late_match <= stage1_late_match;
      stage2_umq_bin <= stage1_umq_bin;
    end
  end

  // the scrubber reads one bin in every read slot that no search, sweep or
  // flush takes, and in idle cycles until a full pass has followed the last
  // store or configuration write, so an aged entry is seen within 256 reads
  logic         prq_occupied;
  logic         umq_occupied;
  logic [8:0]   prq_scrub_left;
  logic [8:0]   umq_scrub_left;
  logic         prq_scrub_read;
  logic         umq_scrub_read;
  logic         prq_read;
  logic         umq_read;
  logic [7:0]   prq_scrub_next;
  logic [7:0]   umq_scrub_next;

  always_ff @(posedge clk) begin
    prq_occupied <= |prq_flags;
    umq_occupied <= |umq_flags;
  end

  always_ff @(posedge clk) begin
    if (reset || config_write || decision_step_prq) begin
      prq_scrub_left <= 9'd256;
    end else if (!issue_valid && prq_scrub_read) begin
      prq_scrub_left <= prq_scrub_left - 9'd1;
    end
    if (reset || config_write || decision_step_umq) begin
      umq_scrub_left <= 9'd256;
    end else if (!issue_valid && umq_scrub_read) begin
      umq_scrub_left <= umq_scrub_left - 9'd1;
    end
  end

  assign prq_scrub_read = issue_valid ? issue_prq_scrub
                        : prq_occupied && prq_scrub_left != 9'd0
                       && !(decision_insert_way && decision_insert_table == TABLE_PRQ);
  assign umq_scrub_read = issue_valid ? issue_umq_scrub
                        : umq_occupied && umq_scrub_left != 9'd0
                       && !(decision_insert_way && decision_insert_table == TABLE_UMQ);
  assign prq_read = issue_valid || prq_scrub_read;
  assign umq_read = issue_valid || umq_scrub_read;
  assign prq_scrub_next = prq_scrub + {7'd0, prq_scrub_read};
  assign umq_scrub_next = umq_scrub + {7'd0, umq_scrub_read};

  always_ff @(posedge clk) begin
    if (reset) begin
      prq_scrub <= 8'd0;
      umq_scrub <= 8'd0;
    end else begin
      prq_scrub <= prq_scrub_next;
      umq_scrub <= umq_scrub_next;
    end
  end

  // read addresses for the next cycle, from one register each
  always_ff @(posedge clk) begin
    issue_prq_bin <= prq_search ? header_op.bin
                   : take_flush_table && !flush_phase[0] ? finder_index[8:1]
                   : prq_scrub_next;
    issue_umq_bin <= umq_search ? command_op.bin
                   : (take_flush_table && flush_phase[0]) || (take_any && next_issue.sweep_read) ? finder_index[8:1]
                   : umq_scrub_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_command <= 1'b0;
    end else if (take_header) begin
      turn_command <= 1'b1;
    end else if (take_command || take_final) begin
      turn_command <= 1'b0;
    end
  end

  // tables
  tmu_match_table u_prq (
    .clk                (clk),
    .reset              (reset),
    .read_enable        (prq_read),
    .read_bin           (issue_prq_bin),
    .compare_key        (issue.key),
    .compare_any_source (1'b0),
    .compare_any_tag    (1'b0),
    .count_next         (prq_count_next),
    .entry_read         (prq_entry_read),
    .entry_valid        (prq_entry_valid),
    .entry_hit          (prq_entry_hit),
    .entry_age          (prq_entry_age),
    .entry_data         (prq_entry_data),
    .write_enable       (decision_insert_way && decision_insert_table == TABLE_PRQ),
    .write_bin          (decision_insert_bin),
    .write_way          (decision_insert_way_index),
    .write_data         ({decision_insert_payload, decision_insert_stamp, decision_insert_key}),
    .remove_enable      (decision_remove_way && decision_remove_table == TABLE_PRQ),
    .remove_bin         (decision_remove_bin),
    .remove_way         (decision_remove_way_index),
    .flush_enable       (take_flush_table && !flush_phase[0]),
    .flush_index        (finder_index),
    .clear_all          (decision_clear),
    .peek_bin           (stage2.bin),
    .peek_valid         (prq_peek),
    .valid_flags        (prq_flags)
  );

  tmu_match_table u_umq (
    .clk                (clk),
    .reset              (reset),
    .read_enable        (umq_read),
    .read_bin           (issue_umq_bin),
    .compare_key        (issue.sweep_read ? sweep_key : issue.key),
    .compare_any_source (issue.sweep_read && sweep_any_source),
    .compare_any_tag    (issue.sweep_read && sweep_any_tag),
    .count_next         (umq_count_next),
    .entry_read         (umq_entry_read),
    .entry_valid        (umq_entry_valid),
    .entry_hit          (umq_entry_hit),
    .entry_age          (umq_entry_age),
    .entry_data         (umq_entry_data),
    .write_enable       (decision_insert_way && decision_insert_table == TABLE_UMQ),
    .write_bin          (decision_insert_bin),
    .write_way          (decision_insert_way_index),
    .write_data         ({decision_insert_payload, decision_insert_stamp, decision_insert_key}),
    .remove_enable      (decision_remove_way && decision_remove_table == TABLE_UMQ),
    .remove_bin         (decision_remove_bin),
    .remove_way         (decision_remove_way_index),
    .flush_enable       (take_flush_table && flush_phase[0]),
    .flush_index        (finder_index),
    .clear_all          (decision_clear),
    .peek_bin           (stage2.bin),
    .peek_valid         (umq_peek),
    .valid_flags        (umq_flags)
  );

  // overflow and wildcard list
  logic list_search;

  assign list_search = issue_valid
                    && ((issue.slot == SLOT_HEADER && issue.op == HOP_MESSAGE && !issue.host)
                     || (issue.slot == SLOT_COMMAND && issue.op == COP_POST && !issue.wildcard_post && !issue.host)
                     || issue.slot == SLOT_FINAL);

  tmu_match_list #(.ENTRIES(LIST_ENTRIES)) u_list (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .search_enable     (list_search),
    .search_table      (issue.slot != SLOT_HEADER),
    .search_key        (issue.key),
    .search_any_source (issue.any_source),
    .search_any_tag    (issue.any_tag),
    .select_enable     (issue_valid && issue.slot == SLOT_FLUSH_LIST),
    .select_index      (issue.list_index),
    .prq_count_next    (prq_count_next),
    .umq_count_next    (umq_count_next),
    .age_mask          (age_mask),
    .winner_hit        (list_hit),
    .winner_index      (list_index),
    .winner_table      (list_table),
    .winner_any_source (list_any_source),
    .winner_any_tag    (list_any_tag),
    .winner_key        (list_key),
    .winner_payload    (list_payload),
    .winner_age        (list_age),
    .remove_enable     (decision_remove_list),
    .remove_index      (decision_remove_list_index),
    .insert_enable     (decision_insert_list),
    .insert_index      (decision_insert_list_index),
    .insert_table      (decision_insert_table),
    .insert_key        (decision_insert_key),
    .insert_any_source (decision_insert_any_source),
    .insert_any_tag    (decision_insert_any_tag),
    .insert_stamp      (decision_insert_stamp),
    .insert_payload    (decision_insert_payload),
    .flush_enable      (take_flush_list),
    .flush_index       (list_used_index),
    .clear_all         (decision_clear),
    .free_any          (list_free_any),
    .free_index        (list_free_index),
    .used_any          (list_used_any),
    .used_index        (list_used_index),
    .aged              (list_aged)
  );

  // candidates: both ways (or sweep best and late candidate) and the list winner
  logic [2:0]         candidate_hit;
  logic [2:0][15:0]   candidate_age;
  key_t [2:0]         candidate_key;
  logic [2:0][39:0]   candidate_payload;
  logic [2:0]         candidate_any_source;
  logic [2:0]         candidate_any_tag;
  logic [2:0]         pick;
  logic               any_hit;
  key_t               winner_key;
  logic [39:0]        winner_payload;
  logic [15:0]        winner_age;
  logic               winner_any_source;
  logic               winner_any_tag;

  always_comb begin
    if (stage2.slot == SLOT_FINAL) begin
      candidate_hit[1:0] = {late_valid, best_valid};
      candidate_age[0] = best_age;
      candidate_age[1] = late_age;
      candidate_key[0] = best_key;
      candidate_key[1] = late_key;
      candidate_payload[0] = best_payload;
      candidate_payload[1] = late_payload;
    end else if (stage2.slot == SLOT_COMMAND) begin
      candidate_hit[1:0] = umq_entry_hit;
      candidate_age[1:0] = umq_entry_age;
      candidate_key[0] = umq_entry_data[0][71:0];
      candidate_key[1] = umq_entry_data[1][71:0];
      candidate_payload[0] = umq_entry_data[0][127:88];
      candidate_payload[1] = umq_entry_data[1][127:88];
    end else begin
      candidate_hit[1:0] = prq_entry_hit;
      candidate_age[1:0] = prq_entry_age;
      candidate_key[0] = prq_entry_data[0][71:0];
      candidate_key[1] = prq_entry_data[1][71:0];
      candidate_payload[0] = prq_entry_data[0][127:88];
      candidate_payload[1] = prq_entry_data[1][127:88];
    end
    candidate_any_source[1:0] = 2'b00;
    candidate_any_tag[1:0] = 2'b00;
    candidate_hit[2] = list_hit;
    candidate_age[2] = list_age;
    candidate_key[2] = list_key;
    candidate_payload[2] = list_payload;
    candidate_any_source[2] = list_any_source;
    candidate_any_tag[2] = list_any_tag;

    // oldest hit; equal ages only occur for one entry seen twice
    pick[0] = candidate_hit[0]
           && (!candidate_hit[1] || candidate_age[0] >= candidate_age[1])
           && (!candidate_hit[2] || candidate_age[0] >= candidate_age[2]);
    pick[1] = candidate_hit[1] && !pick[0]
           && (!candidate_hit[2] || candidate_age[1] >= candidate_age[2]);
    pick[2] = candidate_hit[2] && !pick[0] && !pick[1];
    any_hit = |candidate_hit;

    winner_key = '0;
    winner_payload = '0;
    winner_age = '0;
    winner_any_source = 1'b0;
    winner_any_tag = 1'b0;
    for (int c = 0; c < 3; c++) begin
      winner_key = winner_key | (pick[c] ? candidate_key[c] : '0);
      winner_payload = winner_payload | (pick[c] ? candidate_payload[c] : 40'd0);
      winner_age = winner_age | (pick[c] ? candidate_age[c] : 16'd0);
      winner_any_source = winner_any_source | (pick[c] && candidate_any_source[c]);
      winner_any_tag = winner_any_tag | (pick[c] && candidate_any_tag[c]);
    end
  end

  // decision
  logic         make_completion;
  completion_t  next_completion;
  logic         remove_way;
  logic         remove_table;
  logic [7:0]   remove_bin;
  logic         remove_way_index;
  logic         remove_list;
  logic [4:0]   remove_list_index;
  logic         insert_way;
  logic         insert_list;
  logic         insert_table;
  logic         insert_way_index;
  logic [15:0]  insert_stamp;
  logic [39:0]  insert_payload;
  logic         store_fail;
  logic         resume_accept;
  logic         resume_refuse;
  logic         late_store;
  logic         late_spill;

  logic         store;
  logic [1:0]   store_occupied;

  // stamps and ages at the decision assume that no earlier decision is still
  // pending, which the two-cycle slot spacing guarantees
  assert property (@(posedge clk) disable iff (reset !== 1'b0) stage2_valid |-> !decision_valid);

  // an operation that stores, or fails to store, takes its store's next order
  // stamp, and so does a wildcard receive returned because a header that it
  // may be owed was spilled: whatever that store held before it is then
  // flushed with an age of at least 1, while its own record carries age 0
  logic         stamp_taken;

  // a miss stores into the other table, wildcards into the list only
  always_comb begin
    insert_table = stage2.slot == SLOT_HEADER ? TABLE_UMQ : TABLE_PRQ;
    insert_stamp = (stage2.slot == SLOT_HEADER ? umq_count : prq_count) + 16'd1;
    store_occupied = stage2.slot == SLOT_HEADER ? umq_peek : stage2.slot == SLOT_FINAL ? 2'b11 : prq_peek;
  end

  always_comb begin
    make_completion = 1'b0;
    next_completion = '0;
    remove_way = 1'b0;
    remove_table = TABLE_PRQ;
    remove_bin = stage2.bin;
    remove_way_index = 1'b0;
    remove_list = 1'b0;
    remove_list_index = list_index;
    store = 1'b0;
    insert_payload = '0;
    resume_accept = 1'b0;
    resume_refuse = 1'b0;
    late_store = 1'b0;
    late_spill = 1'b0;

    case (stage2.slot)
      SLOT_HEADER: begin
        if (stage2.op == HOP_MESSAGE) begin
          make_completion = 1'b1;
          next_completion.has_payload = 1'b1;
          next_completion.key = stage2.key;
          next_completion.message = stage2.message;
          if (stage2.host) begin
            next_completion.status = CPL_SPILLED;
          end else if (any_hit) begin
            next_completion.status = CPL_MATCH;
            next_completion.any_source = winner_any_source;
            next_completion.any_tag = winner_any_tag;
            next_completion.handle = winner_payload[31:0];
            next_completion.age = winner_age;
            remove_table = TABLE_PRQ;
            remove_way = !pick[2];
            remove_way_index = pick[1];
            remove_list = pick[2];
          end else begin
            make_completion = 1'b0;
            store = 1'b1;
            insert_payload = stage2.message;
            late_store = stage2.late && stage2_late_match;
            next_completion.status = CPL_SPILLED;
          end
        end else if (stage2.op == HOP_ERROR) begin
          make_completion = 1'b1;
          next_completion.status = CPL_PROTOCOL_ERROR;
          next_completion.key = stage2.key;
          next_completion.message.length = stage2.message.length;
          next_completion.error_code = stage2.error_code;
        end
      end

      SLOT_COMMAND: begin
        if (stage2.op == COP_POST) begin
          next_completion.any_source = stage2.any_source;
          next_completion.any_tag = stage2.any_tag;
          next_completion.handle = stage2.handle;
          if (stage2.host) begin
            make_completion = 1'b1;
            next_completion.status = CPL_RETURNED;
            next_completion.key = stage2.key;
          end else if (!stage2.wildcard_post && any_hit) begin
            make_completion = 1'b1;
            next_completion.status = CPL_MATCH;
            next_completion.has_payload = 1'b1;
            next_completion.key = winner_key;
            next_completion.message = winner_payload;
            next_completion.age = winner_age;
            remove_table = TABLE_UMQ;
            remove_way = !pick[2];
            remove_way_index = pick[1];
            remove_list = pick[2];
          end else if (!stage2.wildcard_post) begin
            store = 1'b1;
            insert_payload = {8'd0, stage2.handle};
            next_completion.status = CPL_RETURNED;
            next_completion.key = stage2.key;
          end
        end else if (stage2.op == COP_RESUME) begin
          make_completion = 1'b1;
          if (stage2.host) begin
            next_completion.status = stage2.handle == host_count ? CPL_RESUME_ACCEPTED : CPL_RESUME_REFUSED;
            next_completion.handle = host_count;
            resume_accept = stage2.handle == host_count;
            resume_refuse = stage2.handle != host_count;
          end else begin
            next_completion.status = CPL_PROTOCOL_ERROR;
            next_completion.error_code = ERR_RESUME_OUTSIDE_HOST_MODE;
            next_completion.handle = stage2.handle;
          end
        end else begin
          make_completion = 1'b1;
          next_completion.status = CPL_PROTOCOL_ERROR;
          next_completion.error_code = stage2.error_code;
          next_completion.key = stage2.key;
          next_completion.handle = stage2.handle;
        end
      end

      SLOT_FINAL: begin
        next_completion.any_source = stage2.any_source;
        next_completion.any_tag = stage2.any_tag;
        next_completion.handle = stage2.handle;
        if (late_spilled) begin
          // a header that this receive may be owed went to the host, so the
          // receive goes there too and the host pairs them
          make_completion = 1'b1;
          next_completion.status = CPL_RETURNED;
          next_completion.key = stage2.key;
        end else if (any_hit) begin
          make_completion = 1'b1;
          next_completion.status = CPL_MATCH;
          next_completion.has_payload = 1'b1;
          next_completion.key = winner_key;
          next_completion.message = winner_payload;
          next_completion.age = winner_age;
          remove_table = TABLE_UMQ;
          if (pick[0]) begin
            remove_way = 1'b1;
            remove_bin = best_bin;
            remove_way_index = best_way;
          end else if (pick[1] && !late_in_list) begin
            remove_way = 1'b1;
            remove_bin = late_bin;
            remove_way_index = late_way;
          end else begin
            remove_list = 1'b1;
            remove_list_index = pick[1] ? late_list_index : list_index;
          end
        end else begin
          store = 1'b1;
          insert_payload = {8'd0, stage2.handle};
          next_completion.status = CPL_RETURNED;
          next_completion.key = stage2.key;
        end
      end

      SLOT_FLUSH_TABLE: begin
        make_completion = 1'b1;
        if (stage2.flush_table == TABLE_UMQ) begin
          next_completion.status = CPL_SPILLED;
          next_completion.has_payload = 1'b1;
          next_completion.key = umq_entry_data[stage2.flush_way][71:0];
          next_completion.message = umq_entry_data[stage2.flush_way][127:88];
          next_completion.age = umq_entry_age[stage2.flush_way];
        end else begin
          next_completion.status = CPL_RETURNED;
          next_completion.key = prq_entry_data[stage2.flush_way][71:0];
          next_completion.handle = prq_entry_data[stage2.flush_way][119:88];
          next_completion.age = prq_entry_age[stage2.flush_way];
        end
      end

      SLOT_FLUSH_LIST: begin
        make_completion = 1'b1;
        next_completion.key = list_key;
        next_completion.age = list_age;
        if (list_table == TABLE_UMQ) begin
          next_completion.status = CPL_SPILLED;
          next_completion.has_payload = 1'b1;
          next_completion.message = list_payload;
        end else begin
          next_completion.status = CPL_RETURNED;
          next_completion.any_source = list_any_source;
          next_completion.any_tag = list_any_tag;
          next_completion.handle = list_payload[31:0];
        end
      end

      default: begin
      end
    endcase

    // the store goes to a free way of the bin, else to the list, else it
    // fails and the operation is handed to the host
    insert_way = store && !(&store_occupied);
    insert_way_index = store_occupied[0];
    insert_list = store && &store_occupied && list_free_any;
    store_fail = store && &store_occupied && !list_free_any;
    if (store_fail) make_completion = 1'b1;
    late_spill = late_store && store_fail;
    late_store = late_store && !store_fail;
  end

  assign stamp_taken = store || (stage2.slot == SLOT_FINAL && late_spilled);

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_completion_valid <= 1'b0;
      decision_count_host <= 1'b0;
      decision_remove_way <= 1'b0;
      decision_remove_list <= 1'b0;
      decision_insert_way <= 1'b0;
      decision_insert_list <= 1'b0;
      decision_step_prq <= 1'b0;
      decision_step_umq <= 1'b0;
      decision_late <= 1'b0;
      decision_late_spill <= 1'b0;
      decision_clear <= 1'b0;
    end else begin
      decision_valid <= stage2_valid;
      decision_completion_valid <= stage2_valid && make_completion;
      decision_count_host <= stage2_valid && make_completion
                          && (next_completion.status == CPL_SPILLED || next_completion.status == CPL_RETURNED);
      decision_remove_way <= stage2_valid && remove_way;
      decision_remove_list <= stage2_valid && remove_list;
      decision_insert_way <= stage2_valid && insert_way;
      decision_insert_list <= stage2_valid && insert_list;
      decision_step_prq <= stage2_valid && stamp_taken && insert_table == TABLE_PRQ;
      decision_step_umq <= stage2_valid && stamp_taken && insert_table == TABLE_UMQ;
      decision_late <= stage2_valid && late_store;
      decision_late_spill <= stage2_valid && late_spill;
      decision_clear <= stage2_valid && resume_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      decision_completion <= next_completion;
      decision_remove_table <= remove_table;
      decision_remove_bin <= remove_bin;
      decision_remove_way_index <= remove_way_index;
      decision_remove_list_index <= remove_list_index;
      decision_insert_table <= insert_table;
      decision_insert_bin <= stage2.bin;
      decision_insert_way_index <= insert_way_index;
      decision_insert_list_index <= list_free_index;
      decision_insert_key <= stage2.key;
      decision_insert_any_source <= stage2.any_source;
      decision_insert_any_tag <= stage2.any_tag;
      decision_insert_stamp <= insert_stamp;
      decision_insert_payload <= insert_payload;
    end
  end

  assign completion = decision_completion;
  assign completion_valid = decision_completion_valid;

  // order counters
  always_ff @(posedge clk) begin
    if (reset) begin
      prq_count <= 16'd0;
      umq_count <= 16'd0;
    end else begin
      prq_count <= prq_count_next;
      umq_count <= umq_count_next;
    end
  end

  // wildcard sweep
  logic         sweep_update;
  logic [1:0]   sweep_pick;
  logic [15:0]  sweep_age;
  logic         sweep_way;
  logic [15:0]  umq_step;

  assign umq_step = {15'd0, decision_step_umq};

  always_comb begin
    sweep_pick[0] = umq_entry_hit[0]
                 && (!umq_entry_hit[1] || umq_entry_age[0] >= umq_entry_age[1])
                 && (!best_valid || umq_entry_age[0] > best_age);
    sweep_pick[1] = umq_entry_hit[1] && !sweep_pick[0]
                 && (!best_valid || umq_entry_age[1] > best_age);
    sweep_update = stage2_valid && stage2.sweep_read && |sweep_pick;
    sweep_way = sweep_pick[1];
    sweep_age = umq_entry_age[sweep_way];
  end

  // registered so that the ready outputs do not wait for the finder
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_ready && !finder_found && !take_any;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      best_valid <= 1'b0;
      late_valid <= 1'b0;
      late_spilled <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_active <= 1'b1;
        best_valid <= 1'b0;
        late_valid <= 1'b0;
        late_spilled <= 1'b0;
      end else begin
        if (take_final) sweep_active <= 1'b0;
        if (sweep_update) best_valid <= 1'b1;
        if (decision_late) late_valid <= 1'b1;
        if (decision_late_spill) late_spilled <= 1'b1;
      end
    end
  end

  // wide sweep registers load rarely, behind clock gates
  logic sweep_clock;
  logic best_clock;
  logic late_clock;

  assign late_capture = decision_late && !late_valid;

  tmu_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_start),
    .test_enable (scan_en),
    .gated_clk   (sweep_clock)
  );

  tmu_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (sweep_update),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  tmu_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_capture),
    .test_enable (scan_en),
    .gated_clk   (late_clock)
  );

  always_ff @(posedge sweep_clock) begin
    sweep_key <= command_op.key;
    sweep_any_source <= command_op.any_source;
    sweep_any_tag <= command_op.any_tag;
    sweep_handle <= command_op.handle;
  end

  always_ff @(posedge best_clock) begin
    best_key <= umq_entry_data[sweep_way][71:0];
    best_payload <= umq_entry_data[sweep_way][127:88];
    best_bin <= stage2_umq_bin;
    best_way <= sweep_way;
  end

  // late candidates arrive in order, so the first one is the oldest
  always_ff @(posedge late_clock) begin
    late_key <= decision_insert_key;
    late_payload <= decision_insert_payload;
    late_in_list <= decision_insert_list;
    late_list_index <= decision_insert_list_index;
    late_bin <= decision_insert_bin;
    late_way <= decision_insert_way_index;
  end

  // ages follow every store into the unexpected-message table
  always_ff @(posedge clk) begin
    best_age <= sweep_update ? sweep_age + umq_step : best_age + umq_step;
    late_age <= late_capture ? 16'd0 : late_age + umq_step;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finder_pointer <= 10'd0;
      finder_wait <= 2'd0;
    end else if (sweep_start) begin
      // the sweep must see the write of the operation issued just before it
      finder_pointer <= 10'd0;
      finder_wait <= 2'd3;
    end else if (next_issue.sweep_read && take_any) begin
      finder_pointer <= {finder_index[8:1] + 9'd1, 1'b0};
      finder_wait <= 2'd1;
    end else if (mode == MODE_DRAIN && !sweep_active) begin
      finder_pointer <= 10'd0;
      finder_wait <= 2'd1;
    end else if (take_flush_table || (mode == MODE_FLUSH && flush_phase != next_flush_phase)) begin
      finder_wait <= 2'd1;
    end else if (finder_wait != 2'd0) begin
      finder_wait <= finder_wait - 2'd1;
    end
  end

  // host mode
  logic         pipeline_empty;
  logic         table_aged;
  logic         host_trigger;

  assign pipeline_empty = !issue_valid && !stage1_valid && !stage2_valid && !decision_valid;
  assign config_write = issue_valid && issue.slot == SLOT_HEADER && issue.op == HOP_CONFIG;
  assign table_aged = (prq_entry_read
                    && |(prq_entry_valid & {|(prq_entry_age[1] & age_mask), |(prq_entry_age[0] & age_mask)}))
                   || (umq_entry_read
                    && |(umq_entry_valid & {|(umq_entry_age[1] & age_mask), |(umq_entry_age[0] & age_mask)}));
  assign host_trigger = (config_write && issue.config_value[0])
                     || (stage2_valid && store_fail)
                     || table_aged
                     || list_aged
                     || stall_count == STALL_CYCLES;

  always_comb begin
    next_flush_phase = flush_phase;
    if (mode == MODE_FLUSH) begin
      if (!flush_phase[1] && finder_wait == 2'd0 && !finder_found) begin
        next_flush_phase = flush_phase + 2'd1;
      end else if (flush_phase == 2'd2 && !list_used_any) begin
        next_flush_phase = 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_NORMAL;
      refused <= 1'b0;
      flush_phase <= 2'd0;
      host_count <= 32'd0;
    end else begin
      case (mode)
        MODE_NORMAL: begin
          if (host_trigger) mode <= MODE_DRAIN;
        end
        MODE_DRAIN: begin
          if (!sweep_active && pipeline_empty) mode <= MODE_FLUSH;
          flush_phase <= 2'd0;
        end
        MODE_FLUSH: begin
          if (flush_phase == 2'd3 && pipeline_empty) mode <= MODE_HOST;
          flush_phase <= next_flush_phase;
        end
        default: begin
          if (stage2_valid && resume_accept) mode <= MODE_NORMAL;
        end
      endcase

      if (stage2_valid && resume_accept) begin
        refused <= 1'b0;
      end else if (stage2_valid && resume_refuse) begin
        refused <= 1'b1;
      end

      if (stage2_valid && resume_accept) begin
        host_count <= 32'd0;
      end else if (decision_count_host) begin
        host_count <= host_count + 32'd1;
      end
    end
  end

  // configuration takes effect one edge after issue, ahead of the next slot
  always_ff @(posedge clk) begin
    if (reset) begin
      age_mask <= limit_mask(4'd14);
    end else if (config_write) begin
      age_mask <= limit_mask(issue.config_value[7:4]);
    end
  end

  // ring stall filter
  logic header_busy;

  // a header is in flight from its transfer at the port, through a wait in
  // the port register for room in the header queues, until its operation
  // leaves the pipeline
  assign header_busy = header_held
                    || header_op_valid
                    || (issue_valid && issue.slot == SLOT_HEADER)
                    || (stage1_valid && stage1.slot == SLOT_HEADER)
                    || (stage2_valid && stage2.slot == SLOT_HEADER);

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_count <= 5'd0;
    end else if (mode != MODE_NORMAL || !ring_stalled || header_busy) begin
      stall_count <= 5'd0;
    end else if (stall_count != STALL_CYCLES) begin
      stall_count <= stall_count + 5'd1;
    end
  end

endmodule
