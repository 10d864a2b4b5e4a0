module tmu_completion (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic scan_en,

  input  tmu_pkg::completion_t completion,
  input  logic completion_valid,
  output logic completion_space,

  output logic claim,
  output logic [7:0] claim_slot,

  output logic request_valid,
  output logic [7:0] request_slot,
  output logic request_bank,
  output logic [3:0] request_rows,
  output logic [2:0] request_slots,
  input  logic [3:0] request_free,

  output logic [255:0] cpl_data,
  output logic cpl_valid,
  input  logic cpl_ready
);

  import tmu_pkg::*;

  localparam int DEPTH = 16;

  // the engine may still push up to eight records after space falls, and
  // space reaches it one cycle late, so it is raised only with ten free
  localparam int SPACE_FREE = 10;

  // completion queue, which passes the incoming record straight on when empty
  completion_t entries [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [4:0] count_next;
  completion_t head;
  logic head_valid;
  logic admit;

  assign head = count == 5'd0 ? completion : entries[read_pointer];
  assign head_valid = count != 5'd0 || completion_valid;
  assign count_next = count + 5'(completion_valid) - 5'(admit);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(completion_valid && write_pointer == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    completion_t entry;
    always_ff @(posedge entry_clk) begin
      entry <= completion;
    end
    assign entries[i] = entry;
  end

  logic space_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space_q <= 1'b0;
    end else begin
      if (completion_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (admit) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
      space_q <= count_next <= 5'(DEPTH - SPACE_FREE);
    end
  end

  assign completion_space = space_q;

  // slot claims go out as soon as the engine issues the record
  logic claim_q;
  logic [7:0] claim_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_q <= 1'b0;
    end else begin
      claim_q <= completion_valid && completion.has_payload;
    end
    claim_slot_q <= completion.message.first_slot;
  end

  assign claim = claim_q;
  assign claim_slot = claim_slot_q;

  // record format
  logic [255:0] record;
  logic [15:0] request;

  always_comb begin
    record = '0;
    record[3:0] = head.status;
    record[4] = head.has_payload;
    record[5] = head.message.rendezvous;
    record[6] = head.any_source;
    record[7] = head.any_tag;
    record[23:8] = head.key.context_id;
    record[47:24] = head.key.source;
    record[79:48] = head.key.tag;
    record[111:80] = head.handle;
    record[141:112] = head.message.length;
    record[159:144] = head.age;
    record[167:160] = head.message.first_slot;
    record[183:176] = head.error_code;
  end

  assign request[15:8] = head.message.first_slot;
  assign request[7] = head.message.start_bank;
  assign request[6:3] = head.message.rendezvous ? 4'd1 : eager_rows(head.message.length);
  assign request[2:0] = message_slots(head.message);

  // a record with payload enters the output stage only if its delivery
  // request is sure of a place in the delivery queue
  logic [3:0] pending;
  logic skid_valid;
  logic request_valid_q;

  assign admit = head_valid && !skid_valid && (!head.has_payload || pending < request_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= pending + 4'(admit && head.has_payload) - 4'(request_valid_q);
    end
  end

  // output register and skid
  logic [255:0] skid_record;
  logic skid_payload;
  logic [15:0] skid_request;
  logic [255:0] cpl_data_q;
  logic cpl_valid_q;
  logic output_payload;
  logic [15:0] output_request;
  logic output_free;
  logic skid_load;
  logic skid_clk;

  assign output_free = !cpl_valid_q || cpl_ready;
  assign skid_load = admit && !output_free;

  tmu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_record <= record;
    skid_payload <= head.has_payload;
    skid_request <= request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (admit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        cpl_data_q <= skid_record;
        output_payload <= skid_payload;
        output_request <= skid_request;
      end else begin
        cpl_data_q <= record;
        output_payload <= head.has_payload;
        output_request <= request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      cpl_valid_q <= 1'b0;
    end else if (output_free) begin
      cpl_valid_q <= skid_valid || admit;
    end
  end

  assign cpl_data = cpl_data_q;
  assign cpl_valid = cpl_valid_q;

  // delivery request once the record has left the port
  logic [15:0] request_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= cpl_valid_q && cpl_ready && output_payload;
    end
    request_q <= output_request;
  end

  assign request_valid = request_valid_q;
  assign {request_slot, request_bank, request_rows, request_slots} = request_q;

endmodule
