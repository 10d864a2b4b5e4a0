module tmu_ring_manager (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,

  input  logic allocate,
  input  logic [2:0] allocate_slots,
  output logic [7:0] tail,
  output logic [8:0] free_slots,

  input  logic fill,
  input  logic [7:0] fill_slot,
  input  logic claim,
  input  logic [7:0] claim_slot,
  input  logic release_request,
  input  logic [7:0] release_slot,
  input  logic [2:0] release_slots,
  output logic [255:0] filled,

  output logic [8:0] crd_count,
  output logic crd_valid,
  output logic ring_stalled
);

  function automatic logic [255:0] slot_range(input logic [7:0] first, input logic [2:0] count);
    logic [255:0] one_hot;
    logic [255:0] mask;
    one_hot = 256'd1 << first;
    mask = one_hot;
    if (count > 3'd1) mask = mask | {one_hot[254:0], one_hot[255]};
    if (count > 3'd2) mask = mask | {one_hot[253:0], one_hot[255:254]};
    if (count > 3'd3) mask = mask | {one_hot[252:0], one_hot[255:253]};
    return mask;
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) index = 4'(i);
    end
    return index;
  endfunction

  // tail and free count, updated in the cycle of the allocation
  logic [8:0] tail_q;
  logic [8:0] free_q;
  logic [8:0] head_q;
  logic [8:0] head_previous_q;
  logic [8:0] returned;
  logic [8:0] free_base;

  assign tail = tail_q[7:0];
  assign free_slots = free_q;
  assign returned = head_q - head_previous_q;
  assign free_base = free_q + returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_q <= '0;
      free_q <= 9'd256;
    end else begin
      if (allocate) begin
        tail_q <= tail_q + 9'(allocate_slots);
        free_q <= free_base - 9'(allocate_slots);
      end else begin
        free_q <= free_base;
      end
    end
  end

  // used bitmap, one cycle behind the tail
  logic allocate_q;
  logic [7:0] allocate_slot_q;
  logic [2:0] allocate_count_q;
  logic [255:0] used_q;
  logic [8:0] used_tail_q;
  logic [255:0] release_mask;
  logic [255:0] release_first;
  logic [255:0] allocate_mask;
  logic [255:0] used_kept;

  assign release_mask = release_request ? slot_range(release_slot, release_slots) : '0;
  assign release_first = release_request ? 256'd1 << release_slot : '0;
  assign allocate_mask = allocate_q ? slot_range(allocate_slot_q, allocate_count_q) : '0;
  assign used_kept = used_q & ~release_mask;

  always_ff @(posedge clk) begin
    allocate_slot_q <= tail_q[7:0];
    allocate_count_q <= allocate_slots;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_q <= 1'b0;
      used_q <= '0;
      used_tail_q <= '0;
    end else begin
      allocate_q <= allocate;
      used_q <= used_kept | allocate_mask;
      used_tail_q <= tail_q;
    end
  end

  // filled and claimed flags sit on the first slot of a message
  logic [255:0] filled_q;
  logic [255:0] claimed_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      filled_q <= '0;
      claimed_q <= '0;
    end else begin
      filled_q <= (filled_q & ~release_first) | (fill ? 256'd1 << fill_slot : '0);
      claimed_q <= (claimed_q & ~release_first) | (claim ? 256'd1 << claim_slot : '0);
    end
  end

  assign filled = filled_q;

  // group summary of the used slots, with releases but without the newest
  // allocation, so it matches the tail registered beside it
  logic [15:0] group_any_q;
  logic [3:0] group_first_q [16];
  logic [8:0] summary_tail_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_any_q <= '0;
      summary_tail_q <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_any_q[g] <= |used_kept[16*g +: 16];
      end
      summary_tail_q <= used_tail_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_first_q[g] <= lowest(used_kept[16*g +: 16]);
    end
  end

  // head advance to the first used slot at or after the head, else to the tail
  logic [3:0] head_group;
  logic [3:0] head_offset;
  logic [15:0] head_bits;
  logic [15:0] upper_bits;
  logic [15:0] lower_bits;
  logic [15:0] after_groups;
  logic [15:0] before_groups;
  logic [3:0] after_group;
  logic [3:0] before_group;
  logic [8:0] head_next;

  assign head_group = head_q[7:4];
  assign head_offset = head_q[3:0];
  assign head_bits = used_q[16*head_group +: 16];
  assign upper_bits = head_bits & (16'hffff << head_offset);
  assign lower_bits = head_bits & ~(16'hffff << head_offset);
  assign after_groups = group_any_q & (16'hfffe << head_group);
  assign before_groups = group_any_q & ~(16'hffff << head_group);
  assign after_group = lowest(after_groups);
  assign before_group = lowest(before_groups);

  always_comb begin
    if (|upper_bits) begin
      head_next = {head_q[8], head_group, lowest(upper_bits)};
    end else if (|after_groups) begin
      head_next = {head_q[8], after_group, group_first_q[after_group]};
    end else if (|before_groups) begin
      head_next = {!head_q[8], before_group, group_first_q[before_group]};
    end else if (|lower_bits) begin
      head_next = {!head_q[8], head_group, lowest(lower_bits)};
    end else begin
      head_next = summary_tail_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      head_previous_q <= '0;
    end else begin
      head_q <= head_next;
      head_previous_q <= head_q;
    end
  end

  // credits for the slots passed by the last advance, and 256 after reset
  logic initial_credit_q;
  logic [8:0] crd_count_q;
  logic crd_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      initial_credit_q <= 1'b1;
    end else begin
      initial_credit_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (initial_credit_q) begin
      crd_count_q <= 9'd256;
    end else begin
      crd_count_q <= returned;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      crd_valid_q <= 1'b0;
    end else begin
      crd_valid_q <= initial_credit_q || returned != 9'd0;
    end
  end

  assign crd_count = crd_count_q;
  assign crd_valid = crd_valid_q;

  // the head message holds the ring while it is unmatched and space is short
  logic [8:0] occupied;
  logic ring_stalled_q;

  assign occupied = tail_q - head_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_stalled_q <= 1'b0;
    end else begin
      ring_stalled_q <= used_q[head_q[7:0]] && !claimed_q[head_q[7:0]] && occupied > 9'd252;
    end
  end

  assign ring_stalled = ring_stalled_q;

endmodule
