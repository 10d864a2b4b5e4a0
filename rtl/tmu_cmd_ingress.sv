module tmu_cmd_ingress (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic scan_en,

  input  logic [127:0] cmd_data,
  input  logic cmd_valid,
  output logic cmd_ready,

  output tmu_pkg::command_op_t command_op,
  output logic command_op_valid,
  input  logic command_op_ready
);

  import tmu_pkg::*;

  localparam int OP_DEPTH = 4;

  // port register
  logic [127:0] command;
  logic command_valid;
  logic command_taken;

  tmu_skid #(.WIDTH(128)) u_port (
    .clk(clk),
    .reset(port_reset),
    .in_data(cmd_data),
    .in_valid(cmd_valid),
    .in_ready(cmd_ready),
    .out_data(command),
    .out_valid(command_valid),
    .out_ready(command_taken)
  );

  // command fields
  logic [1:0] opcode;
  key_t key;
  logic [31:0] handle;

  assign opcode = command[1:0];
  assign key.context_id = command[23:8];
  assign key.source = command[47:24];
  assign key.tag = command[79:48];
  assign handle = command[111:80];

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

  command_op_t op;

  always_comb begin
    op = '0;
    op.key = key;
    op.bin = bin;
    op.handle = handle;
    if (opcode == CMD_POST) begin
      op.op = COP_POST;
      op.any_source = command[2];
      op.any_tag = command[3];
    end else if (opcode == CMD_RESUME) begin
      op.op = COP_RESUME;
    end else begin
      op.op = COP_ERROR;
      op.error_code = ERR_OPCODE;
    end
  end

  // engine operation queue
  command_op_t op_entries [OP_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic push;
  logic pop;

  assign command_taken = command_valid && count != 3'(OP_DEPTH);
  assign push = command_taken;
  assign pop = command_op_valid && command_op_ready;
  assign command_op_valid = count != 3'd0;
  assign command_op = op_entries[read_pointer];

  for (genvar i = 0; i < OP_DEPTH; i++) begin : g_op
    logic entry_clk;
    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    command_op_t entry;
    always_ff @(posedge entry_clk) begin
      entry <= op;
    end
    assign op_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule
