package tmu_pkg;

  // header kinds (hdr_data[1:0])
  localparam logic [1:0] HDR_EAGER = 2'd0;
  localparam logic [1:0] HDR_RENDEZVOUS = 2'd1;
  localparam logic [1:0] HDR_CONFIG = 2'd2;

  // command opcodes (cmd_data[1:0])
  localparam logic [1:0] CMD_POST = 2'd0;
  localparam logic [1:0] CMD_RESUME = 2'd1;

  // completion status (cpl_data[3:0])
  localparam logic [3:0] CPL_MATCH = 4'd0;
  localparam logic [3:0] CPL_SPILLED = 4'd1;
  localparam logic [3:0] CPL_RETURNED = 4'd2;
  localparam logic [3:0] CPL_RESUME_ACCEPTED = 4'd3;
  localparam logic [3:0] CPL_RESUME_REFUSED = 4'd4;
  localparam logic [3:0] CPL_PROTOCOL_ERROR = 4'd5;

  // protocol error codes (cpl_data[183:176])
  localparam logic [7:0] ERR_NO_SLOTS = 8'd1;
  localparam logic [7:0] ERR_LENGTH = 8'd2;
  localparam logic [7:0] ERR_HEADER_KIND = 8'd3;
  localparam logic [7:0] ERR_OPCODE = 8'd4;
  localparam logic [7:0] ERR_CONFIG_ADDRESS = 8'd5;
  localparam logic [7:0] ERR_RESUME_OUTSIDE_HOST_MODE = 8'd6;

  // configuration register addresses
  localparam logic [7:0] CFG_CONTROL = 8'd0;

  localparam int SLOTS = 256;
  localparam int MAX_EAGER_BYTES = 512;

  typedef struct packed {
    logic [15:0] context_id;
    logic [23:0] source;
    logic [31:0] tag;
  } key_t;

  // a message as stored in the ring
  typedef struct packed {
    logic        rendezvous;
    logic [29:0] length;
    logic [7:0]  first_slot;
    logic        start_bank;
  } message_t;

  // operation kinds from header ingress to the match engine
  localparam logic [1:0] HOP_MESSAGE = 2'd0;
  localparam logic [1:0] HOP_CONFIG = 2'd1;
  localparam logic [1:0] HOP_ERROR = 2'd2;

  typedef struct packed {
    logic [1:0]  op;
    key_t        key;
    logic [7:0]  bin;
    message_t    message;
    logic [7:0]  config_address;
    logic [31:0] config_value;
    logic [7:0]  error_code;
  } header_op_t;

  // operation kinds from command ingress to the match engine
  localparam logic [1:0] COP_POST = 2'd0;
  localparam logic [1:0] COP_RESUME = 2'd1;
  localparam logic [1:0] COP_ERROR = 2'd2;

  typedef struct packed {
    logic [1:0]  op;
    logic        any_source;
    logic        any_tag;
    key_t        key;
    logic [7:0]  bin;
    logic [31:0] handle;
    logic [7:0]  error_code;
  } command_op_t;

  // completion request from the match engine; has_payload marks a message
  // whose ring rows are delivered on dlv_ behind this completion
  typedef struct packed {
    logic [3:0]  status;
    logic        has_payload;
    logic        any_source;
    logic        any_tag;
    key_t        key;
    logic [31:0] handle;
    logic [15:0] age;
    message_t    message;
    logic [7:0]  error_code;
  } completion_t;

  // bin hash: CRC-8, polynomial x^8 + x^2 + x + 1, initial value 0,
  // over the 72-bit key {context, source, tag} from bit 71 down to bit 0
  function automatic logic [7:0] bin_hash(input key_t key);
    logic [71:0] bits;
    logic [7:0] crc;
    logic feedback;
    bits = key;
    crc = 8'h00;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // ring rows of an eager message: one per 64 bytes, at least one
  function automatic logic [3:0] eager_rows(input logic [29:0] length);
    logic [29:0] rows;
    rows = (length + 30'd63) >> 6;
    if (rows == 30'd0) rows = 30'd1;
    return rows[3:0];
  endfunction

  // slots of a message: one per 128 bytes of an eager message, at least one
  function automatic logic [2:0] message_slots(input message_t message);
    logic [29:0] slots;
    if (message.rendezvous) return 3'd1;
    slots = (message.length + 30'd127) >> 7;
    if (slots == 30'd0) slots = 30'd1;
    return slots[2:0];
  endfunction

endpackage
