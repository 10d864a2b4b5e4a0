module tmu_match_list #(parameter int ENTRIES = 16) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 search_enable,
  input  logic                 search_table,
  input  tmu_pkg::key_t        search_key,
  input  logic                 search_any_source,
  input  logic                 search_any_tag,
  input  logic                 select_enable,
  input  logic [4:0]           select_index,

  input  logic [15:0]          prq_count_next,
  input  logic [15:0]          umq_count_next,
  input  logic [15:0]          age_mask,

  output logic                 winner_hit,
  output logic [4:0]           winner_index,
  output logic                 winner_table,
  output logic                 winner_any_source,
  output logic                 winner_any_tag,
  output tmu_pkg::key_t        winner_key,
  output logic [39:0]          winner_payload,
  output logic [15:0]          winner_age,

  input  logic                 remove_enable,
  input  logic [4:0]           remove_index,
  input  logic                 insert_enable,
  input  logic [4:0]           insert_index,
  input  logic                 insert_table,
  input  tmu_pkg::key_t        insert_key,
  input  logic                 insert_any_source,
  input  logic                 insert_any_tag,
  input  logic [15:0]          insert_stamp,
  input  logic [39:0]          insert_payload,
  input  logic                 flush_enable,
  input  logic [4:0]           flush_index,
  input  logic                 clear_all,

  output logic                 free_any,
  output logic [4:0]           free_index,
  output logic                 used_any,
  output logic [4:0]           used_index,
  output logic                 aged
);

  import tmu_pkg::*;

  typedef struct packed {
    logic        table_id;
    logic        any_source;
    logic        any_tag;
    key_t        key;
    logic [15:0] stamp;
    logic [39:0] payload;
  } entry_t;

  function automatic logic key_match(input key_t stored, input key_t searched, input logic any_source, input logic any_tag);
    return stored.context_id == searched.context_id
        && (any_source || stored.source == searched.source)
        && (any_tag || stored.tag == searched.tag);
  endfunction

  entry_t               entry [ENTRIES];
  logic [ENTRIES-1:0]   valid;
  // blocker[i][j] is set when entry j was inserted before entry i
  logic [ENTRIES-1:0]   blocker [ENTRIES];

  entry_t insert_entry;

  assign insert_entry = '{
    table_id:   insert_table,
    any_source: insert_any_source,
    any_tag:    insert_any_tag,
    key:        insert_key,
    stamp:      insert_stamp,
    payload:    insert_payload
  };

  // entry storage, one clock gate per entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic load;
    logic entry_clock;

    assign load = insert_enable && insert_index == 5'(i);

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    entry_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= insert_entry;
    end

    assign entry[i] = stored;
  end

  // valid flags and insertion order
  always_ff @(posedge clk) begin
    if (reset || clear_all) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (remove_enable && remove_index == 5'(i)) valid[i] <= 1'b0;
        if (flush_enable && flush_index == 5'(i)) valid[i] <= 1'b0;
        if (insert_enable && insert_index == 5'(i)) valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_enable) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (insert_index == 5'(i)) begin
            blocker[i][j] <= j != i;
          end else if (insert_index == 5'(j)) begin
            blocker[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // ages against the counter of each entry's table
  logic [15:0]          age [ENTRIES];
  logic [ENTRIES-1:0]   over_age;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      age[i] = (entry[i].table_id ? umq_count_next : prq_count_next) - entry[i].stamp;
      over_age[i] = valid[i] && (age[i] & age_mask) != 16'd0;
    end
  end

  logic [ENTRIES-1:0]   over_age_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      over_age_q <= '0;
      aged <= 1'b0;
    end else begin
      over_age_q <= over_age;
      aged <= |over_age_q;
    end
  end

  // free and used entries, lowest first
  always_comb begin
    free_any = 1'b0;
    free_index = '0;
    used_any = 1'b0;
    used_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_any = 1'b1;
        free_index = 5'(i);
      end
      if (valid[i]) begin
        used_any = 1'b1;
        used_index = 5'(i);
      end
    end
  end

  // match vector
  logic [ENTRIES-1:0]   match;
  logic [ENTRIES-1:0]   match_q;
  logic                 search_q;
  logic                 active_q;
  logic                 search_table_q;
  key_t                 search_key_q;
  logic                 search_any_source_q;
  logic                 search_any_tag_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (select_enable) begin
        match[i] = select_index == 5'(i);
      end else begin
        match[i] = search_enable && valid[i] && entry[i].table_id == search_table
                && key_match(entry[i].key, search_key, search_any_source || entry[i].any_source,
                             search_any_tag || entry[i].any_tag);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      search_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      search_q <= search_enable && !select_enable;
      active_q <= search_enable || select_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (search_enable || select_enable) begin
      match_q <= match;
      search_table_q <= search_table;
      search_key_q <= search_key;
      search_any_source_q <= search_any_source;
      search_any_tag_q <= search_any_tag;
    end
  end

  // oldest match, with the change that lands on the next edge applied
  logic [ENTRIES-1:0]   candidate;
  logic [ENTRIES-1:0]   oldest;
  logic                 insert_hit;
  logic                 insert_wins;
  logic                 hit;
  logic [4:0]           oldest_index;
  entry_t               oldest_entry;
  logic [15:0]          oldest_age;
  logic [15:0]          insert_age;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      candidate[i] = match_q[i] && !(remove_enable && remove_index == 5'(i));
    end

    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidate[i] && (candidate & blocker[i]) == '0;
    end

    insert_hit = insert_enable && search_q && insert_table == search_table_q
              && key_match(insert_key, search_key_q, search_any_source_q || insert_any_source,
                           search_any_tag_q || insert_any_tag);
    insert_wins = insert_hit && candidate == '0;
    hit = insert_hit || candidate != '0;

    oldest_index = '0;
    oldest_entry = '0;
    oldest_age = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_index = oldest_index | (oldest[i] ? 5'(i) : 5'd0);
      oldest_entry = oldest_entry | (oldest[i] ? entry[i] : '0);
      oldest_age = oldest_age | (oldest[i] ? age[i] : 16'd0);
    end

    insert_age = (insert_table ? umq_count_next : prq_count_next) - insert_stamp;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_hit <= 1'b0;
    end else begin
      winner_hit <= active_q && hit;
    end
  end

  always_ff @(posedge clk) begin
    if (active_q) begin
      winner_index <= insert_wins ? insert_index : oldest_index;
      winner_table <= insert_wins ? insert_entry.table_id : oldest_entry.table_id;
      winner_any_source <= insert_wins ? insert_entry.any_source : oldest_entry.any_source;
      winner_any_tag <= insert_wins ? insert_entry.any_tag : oldest_entry.any_tag;
      winner_key <= insert_wins ? insert_entry.key : oldest_entry.key;
      winner_payload <= insert_wins ? insert_entry.payload : oldest_entry.payload;
      winner_age <= insert_wins ? insert_age : oldest_age;
    end
  end

endmodule
