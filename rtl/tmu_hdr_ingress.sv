module tmu_hdr_ingress (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic scan_en,

  input  logic [255:0] hdr_data,
  input  logic hdr_valid,
  output logic hdr_ready,

  input  logic [7:0] tail,
  input  logic [8:0] free_slots,
  output logic allocate,
  output logic [2:0] allocate_slots,

  output tmu_pkg::header_op_t header_op,
  output logic header_op_valid,
  input  logic header_op_ready,
  // a header transferred at the port and not yet taken into the operation queue
  output logic header_held,

  output logic message_valid,
  output logic message_discard,
  output logic message_rendezvous,
  output logic [9:0] message_length,
  output logic [5:0] message_offset,
  output logic [7:0] message_first_slot,
  output logic message_start_bank,
  input  logic message_ready,

  output logic [127:0] descriptor,
  input  logic descriptor_ready
);

  import tmu_pkg::*;

  localparam int OP_DEPTH = 8;
  localparam int MESSAGE_DEPTH = 16;
  localparam int DESCRIPTOR_DEPTH = 4;
  localparam int MESSAGE_WIDTH = 27;

  // port register
  logic [255:0] header;
  logic header_valid;
  logic header_taken;

  tmu_skid #(.WIDTH(256)) u_port (
    .clk(clk),
    .reset(port_reset),
    .in_data(hdr_data),
    .in_valid(hdr_valid),
    .in_ready(hdr_ready),
    .out_data(header),
    .out_valid(header_valid),
    .out_ready(header_taken)
  );

  assign header_held = header_valid;

  // header fields
  logic [1:0] kind;
  key_t key;
  logic [29:0] length;
  logic [7:0] config_address;
  logic [31:0] config_value;

  assign kind = header[1:0];
  assign key.context_id = header[23:8];
  assign key.source = header[47:24];
  assign key.tag = header[79:48];
  assign length = header[109:80];
  assign config_address = header[15:8];
  assign config_value = header[47:16];

  // bin hash as one parity tree per bit, since the CRC is linear in the key
  function automatic logic [7:0][71:0] hash_taps();
    logic [7:0][71:0] taps;
    logic [7:0] column;
    for (int j = 0; j < 72; j++) begin
      column = bin_hash(key_t'(72'd1 << j));
      for (int i = 0; i < 8; i++) begin
        taps[i][j] = column[i];
      end
    end
    return taps;
  endfunction

  localparam logic [7:0][71:0] HASH_TAPS = hash_taps();

  logic [7:0] bin;

  for (genvar i = 0; i < 8; i++) begin : g_hash
    assign bin[i] = ^(key & HASH_TAPS[i]);
  end

  // classification
  logic is_eager;
  logic is_rendezvous;
  logic is_config;
  logic too_long;
  logic next_bank;
  message_t message;
  logic [2:0] slots;
  logic [3:0] rows;
  logic slots_free;
  logic accepted;
  logic odd_rows;

  assign is_eager = kind == HDR_EAGER;
  assign is_rendezvous = kind == HDR_RENDEZVOUS;
  assign is_config = kind == HDR_CONFIG;
  assign too_long = is_eager && length > 30'(MAX_EAGER_BYTES);

  assign message.rendezvous = is_rendezvous;
  assign message.length = length;
  assign message.first_slot = tail;
  assign message.start_bank = next_bank;

  assign slots = message_slots(message);
  assign rows = eager_rows(length);
  assign slots_free = free_slots >= {6'd0, slots};
  assign accepted = (is_rendezvous || (is_eager && !too_long)) && slots_free;
  assign odd_rows = is_rendezvous || rows[0];

  // operation for the engine
  header_op_t op;

  always_comb begin
    op = '0;
    if (kind == 2'd3) begin
      op.op = HOP_ERROR;
      op.error_code = ERR_HEADER_KIND;
    end else if (is_config) begin
      if (config_address == CFG_CONTROL) begin
        op.op = HOP_CONFIG;
        op.config_address = config_address;
        op.config_value = config_value;
      end else begin
        op.op = HOP_ERROR;
        op.error_code = ERR_CONFIG_ADDRESS;
      end
    end else if (accepted) begin
      op.op = HOP_MESSAGE;
      op.key = key;
      op.bin = bin;
      op.message = message;
    end else begin
      op.op = HOP_ERROR;
      op.key = key;
      op.message.length = length;
      op.error_code = too_long ? ERR_LENGTH : ERR_NO_SLOTS;
    end
  end

  // queue space and hand-off
  logic op_full;
  logic message_full;
  logic descriptor_full;
  logic message_push;
  logic descriptor_push;
  logic op_push;

  // a rejected eager header still goes to the writer so that its payload is dropped
  assign message_push = accepted || is_eager;
  assign descriptor_push = accepted && is_rendezvous;
  assign header_taken = header_valid && !op_full && !(message_push && message_full) && !(descriptor_push && descriptor_full);
  assign op_push = header_taken;

  assign allocate = header_taken && accepted;
  assign allocate_slots = slots;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_bank <= 1'b0;
    end else if (allocate && odd_rows) begin
      next_bank <= !next_bank;
    end
  end

  // engine operation queue
  header_op_t op_entries [OP_DEPTH];
  logic [2:0] op_write_pointer;
  logic [2:0] op_read_pointer;
  logic [3:0] op_count;
  logic op_pop;

  assign op_pop = header_op_valid && header_op_ready;
  assign op_full = op_count == 4'(OP_DEPTH);
  assign header_op_valid = op_count != 4'd0;
  assign header_op = op_entries[op_read_pointer];

  for (genvar i = 0; i < OP_DEPTH; i++) begin : g_op
    logic entry_clk;
    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(op_push && op_write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    header_op_t entry;
    always_ff @(posedge entry_clk) begin
      entry <= op;
    end
    assign op_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_write_pointer <= '0;
      op_read_pointer <= '0;
      op_count <= '0;
    end else begin
      if (op_push) begin
        op_write_pointer <= op_write_pointer + 3'd1;
      end
      if (op_pop) begin
        op_read_pointer <= op_read_pointer + 3'd1;
      end
      op_count <= op_count + 4'(op_push) - 4'(op_pop);
    end
  end

  // writer message queue
  logic [MESSAGE_WIDTH-1:0] message_entries [MESSAGE_DEPTH];
  logic [MESSAGE_WIDTH-1:0] message_in;
  logic [MESSAGE_WIDTH-1:0] message_head;
  logic [3:0] message_write_pointer;
  logic [3:0] message_read_pointer;
  logic [4:0] message_count;
  logic message_write;
  logic message_pop;

  assign message_in = {!accepted, is_rendezvous, length[9:0], header[7:2], tail, next_bank};
  assign message_write = header_taken && message_push;
  assign message_pop = message_valid && message_ready;
  assign message_full = message_count == 5'(MESSAGE_DEPTH);
  assign message_valid = message_count != 5'd0;
  assign message_head = message_entries[message_read_pointer];
  assign {message_discard, message_rendezvous, message_length, message_offset, message_first_slot, message_start_bank} = message_head;

  for (genvar i = 0; i < MESSAGE_DEPTH; i++) begin : g_message
    logic entry_clk;
    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(message_write && message_write_pointer == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    logic [MESSAGE_WIDTH-1:0] entry;
    always_ff @(posedge entry_clk) begin
      entry <= message_in;
    end
    assign message_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      message_write_pointer <= '0;
      message_read_pointer <= '0;
      message_count <= '0;
    end else begin
      if (message_write) begin
        message_write_pointer <= message_write_pointer + 4'd1;
      end
      if (message_pop) begin
        message_read_pointer <= message_read_pointer + 4'd1;
      end
      message_count <= message_count + 5'(message_write) - 5'(message_pop);
    end
  end

  // rendezvous descriptors, taken by the writer in message order
  logic [127:0] descriptor_entries [DESCRIPTOR_DEPTH];
  logic [1:0] descriptor_write_pointer;
  logic [1:0] descriptor_read_pointer;
  logic [2:0] descriptor_count;
  logic descriptor_write;

  assign descriptor_write = header_taken && descriptor_push;
  assign descriptor_full = descriptor_count == 3'(DESCRIPTOR_DEPTH);
  assign descriptor = descriptor_entries[descriptor_read_pointer];

  for (genvar i = 0; i < DESCRIPTOR_DEPTH; i++) begin : g_descriptor
    logic entry_clk;
    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(descriptor_write && descriptor_write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    logic [127:0] entry;
    always_ff @(posedge entry_clk) begin
      entry <= header[255:128];
    end
    assign descriptor_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_write_pointer <= '0;
      descriptor_read_pointer <= '0;
      descriptor_count <= '0;
    end else begin
      if (descriptor_write) begin
        descriptor_write_pointer <= descriptor_write_pointer + 2'd1;
      end
      if (descriptor_ready) begin
        descriptor_read_pointer <= descriptor_read_pointer + 2'd1;
      end
      descriptor_count <= descriptor_count + 3'(descriptor_write) - 3'(descriptor_ready);
    end
  end

endmodule
