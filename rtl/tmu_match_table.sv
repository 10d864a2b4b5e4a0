module tmu_match_table (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 read_enable,
  input  logic [7:0]           read_bin,
  input  tmu_pkg::key_t        compare_key,
  input  logic                 compare_any_source,
  input  logic                 compare_any_tag,
  input  logic [15:0]          count_next,

  output logic                 entry_read,
  output logic [1:0]           entry_valid,
  output logic [1:0]           entry_hit,
  output logic [1:0][15:0]     entry_age,
  output logic [1:0][127:0]    entry_data,

  input  logic                 write_enable,
  input  logic [7:0]           write_bin,
  input  logic                 write_way,
  input  logic [127:0]         write_data,
  input  logic                 remove_enable,
  input  logic [7:0]           remove_bin,
  input  logic                 remove_way,
  input  logic                 flush_enable,
  input  logic [8:0]           flush_index,
  input  logic                 clear_all,

  input  logic [7:0]           peek_bin,
  output logic [1:0]           peek_valid,
  output logic [511:0]         valid_flags
);

  import tmu_pkg::*;

  // valid flags, bit {bin, way}
  logic [511:0] valid;

  always_ff @(posedge clk) begin
    if (reset || clear_all) begin
      valid <= '0;
    end else begin
      if (remove_enable) valid[{remove_bin, remove_way}] <= 1'b0;
      if (flush_enable) valid[flush_index] <= 1'b0;
      if (write_enable) valid[{write_bin, write_way}] <= 1'b1;
    end
  end

  assign valid_flags = valid;
  assign peek_valid = {valid[{peek_bin, 1'b1}], valid[{peek_bin, 1'b0}]};

  // one macro per way
  logic [1:0][127:0] read_data;

  for (genvar way = 0; way < 2; way++) begin : g_way
    logic way_write;
    assign way_write = write_enable && write_way == 1'(way);

    tmu_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (read_enable || way_write),
      .write      (way_write),
      .address    (way_write ? write_bin : read_bin),
      .write_data (write_data),
      .read_data  (read_data[way])
    );
  end

  // reads follow issue slots or fill idle cycles, writes come three cycles
  // after a slot, and slots are never three cycles apart
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_enable && write_enable));

  // read edge
  logic         read_done;
  logic [7:0]   read_bin_q;
  logic [1:0]   read_valid_q;
  key_t         compare_key_q;
  logic         compare_any_source_q;
  logic         compare_any_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bin_q <= read_bin;
      read_valid_q <= {valid[{read_bin, 1'b1}], valid[{read_bin, 1'b0}]};
      compare_key_q <= compare_key;
      compare_any_source_q <= compare_any_source;
      compare_any_tag_q <= compare_any_tag;
    end
  end

  // compare, with the update that lands on the next edge bypassed in
  logic [1:0]         bypass_valid;
  logic [1:0]         bypass_hit;
  logic [1:0][15:0]   bypass_age;
  logic [1:0][127:0]  bypass_data;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      logic   written;
      logic   removed;
      key_t   key;
      logic   same_source;
      logic   same_tag;

      written = write_enable && write_bin == read_bin_q && write_way == 1'(way);
      removed = remove_enable && remove_bin == read_bin_q && remove_way == 1'(way);
      bypass_data[way] = written ? write_data : read_data[way];
      bypass_valid[way] = written || (read_valid_q[way] && !removed);

      key = bypass_data[way][71:0];
      same_source = compare_any_source_q || key.source == compare_key_q.source;
      same_tag = compare_any_tag_q || key.tag == compare_key_q.tag;
      bypass_hit[way] = bypass_valid[way] && key.context_id == compare_key_q.context_id && same_source && same_tag;
      bypass_age[way] = count_next - bypass_data[way][87:72];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_read <= 1'b0;
    end else begin
      entry_read <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      entry_valid <= bypass_valid;
      entry_hit <= bypass_hit;
      entry_age <= bypass_age;
      entry_data <= bypass_data;
    end
  end

endmodule
