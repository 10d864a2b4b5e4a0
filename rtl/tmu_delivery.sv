module tmu_delivery (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic scan_en,

  input  logic request_valid,
  input  logic [7:0] request_slot,
  input  logic request_bank,
  input  logic [3:0] request_rows,
  input  logic [2:0] request_slots,
  output logic [3:0] request_free,

  input  logic [255:0] filled,
  input  logic [1:0] writer_busy,
  output logic [1:0] read_enable,
  output logic [7:0] read_address,
  input  logic [511:0] bank0_data,
  input  logic [511:0] bank1_data,

  output logic release_request,
  output logic [7:0] release_slot,
  output logic [2:0] release_slots,

  output logic [511:0] dlv_data,
  output logic dlv_last,
  output logic dlv_valid,
  input  logic dlv_ready
);

  localparam int REQUEST_DEPTH = 8;
  localparam int RELEASE_DEPTH = 4;

  // request queue
  logic [15:0] request_entries [REQUEST_DEPTH];
  logic [2:0] request_write_pointer;
  logic [2:0] request_read_pointer;
  logic [3:0] request_count;
  logic [15:0] request_head;
  logic request_pop;

  assign request_head = request_entries[request_read_pointer];
  assign request_free = 4'(REQUEST_DEPTH) - request_count;

  for (genvar i = 0; i < REQUEST_DEPTH; i++) begin : g_request
    logic [15:0] entry;
    always_ff @(posedge clk) begin
      if (request_valid && request_write_pointer == 3'(i)) begin
        entry <= {request_slot, request_bank, request_rows, request_slots};
      end
    end
    assign request_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_write_pointer <= '0;
      request_read_pointer <= '0;
      request_count <= '0;
    end else begin
      if (request_valid) begin
        request_write_pointer <= request_write_pointer + 3'd1;
      end
      if (request_pop) begin
        request_read_pointer <= request_read_pointer + 3'd1;
      end
      request_count <= request_count + 4'(request_valid) - 4'(request_pop);
    end
  end

  // message being read
  logic current_valid;
  logic current_filled;
  logic [7:0] current_first_slot;
  logic [2:0] current_slots;
  logic [7:0] current_slot;
  logic current_bank;
  logic [3:0] current_row;
  logic [3:0] current_rows;

  logic [7:0] head_slot;
  logic head_bank;
  logic [3:0] head_rows;
  logic [2:0] head_slots;

  assign {head_slot, head_bank, head_rows, head_slots} = request_head;

  // read scheduling
  // the writer owns its bank in this cycle, and a read is issued only if the
  // output stage has room for it whatever dlv_ready does
  logic output_full;
  logic issue;
  logic issue_last;
  logic finish;
  logic load;

  assign issue = current_valid && current_filled && !output_full && !writer_busy[current_bank];
  assign issue_last = current_row == current_rows - 4'd1;
  assign finish = issue && issue_last;
  assign load = request_count != 4'd0 && (!current_valid || finish);
  assign request_pop = load;

  assign read_enable = {issue && current_bank, issue && !current_bank};
  assign read_address = current_slot;

  always_ff @(posedge clk) begin
    if (load) begin
      current_first_slot <= head_slot;
      current_slots <= head_slots;
      current_slot <= head_slot;
      current_bank <= head_bank;
      current_rows <= head_rows;
      current_row <= 4'd0;
    end else if (issue) begin
      current_row <= current_row + 4'd1;
      current_bank <= !current_bank;
      current_slot <= current_slot + 8'(current_row[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_filled <= 1'b0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
        current_filled <= filled[head_slot];
      end else begin
        if (finish) begin
          current_valid <= 1'b0;
        end
        current_filled <= current_filled || filled[current_first_slot];
      end
    end
  end

  // read in flight, its data is at the bank outputs in the next cycle
  logic read_q;
  logic read_bank_q;
  logic read_last_q;
  logic [511:0] read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= issue;
    end
    read_bank_q <= current_bank;
    read_last_q <= issue_last;
  end

  assign read_data = read_bank_q ? bank1_data : bank0_data;

  // output register and a two-entry queue behind it
  logic [511:0] queue_data [2];
  logic queue_last [2];
  logic queue_write_pointer;
  logic queue_read_pointer;
  logic [1:0] queue_count;
  logic output_free;
  logic queue_push;
  logic queue_pop;
  logic [511:0] dlv_data_q;
  logic dlv_last_q;
  logic dlv_valid_q;

  assign output_free = !dlv_valid_q || dlv_ready;
  assign queue_pop = output_free && queue_count != 2'd0;
  assign queue_push = read_q && !(output_free && queue_count == 2'd0);
  assign output_full = 3'(dlv_valid_q) + 3'(queue_count) + 3'(read_q) > 3'd2;

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic entry_clk;
    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && queue_write_pointer == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
    logic [511:0] entry_data;
    logic entry_last;
    always_ff @(posedge entry_clk) begin
      entry_data <= read_data;
      entry_last <= read_last_q;
    end
    assign queue_data[i] = entry_data;
    assign queue_last[i] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (queue_count != 2'd0) begin
        dlv_data_q <= queue_data[queue_read_pointer];
        dlv_last_q <= queue_last[queue_read_pointer];
      end else begin
        dlv_data_q <= read_data;
        dlv_last_q <= read_last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      dlv_valid_q <= 1'b0;
    end else if (output_free) begin
      dlv_valid_q <= queue_count != 2'd0 || read_q;
    end
  end

  assign dlv_data = dlv_data_q;
  assign dlv_last = dlv_last_q;
  assign dlv_valid = dlv_valid_q;

  // releases wait for the last beat of their message to leave the port
  logic [10:0] release_entries [RELEASE_DEPTH];
  logic [1:0] release_write_pointer;
  logic [1:0] release_read_pointer;
  logic delivered;
  logic release_q;
  logic [7:0] release_slot_q;
  logic [2:0] release_slots_q;

  assign delivered = dlv_valid_q && dlv_ready && dlv_last_q;

  for (genvar i = 0; i < RELEASE_DEPTH; i++) begin : g_release
    logic [10:0] entry;
    always_ff @(posedge clk) begin
      if (finish && release_write_pointer == 2'(i)) begin
        entry <= {current_first_slot, current_slots};
      end
    end
    assign release_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_write_pointer <= '0;
      release_read_pointer <= '0;
      release_q <= 1'b0;
    end else begin
      if (finish) begin
        release_write_pointer <= release_write_pointer + 2'd1;
      end
      if (delivered) begin
        release_read_pointer <= release_read_pointer + 2'd1;
      end
      release_q <= delivered;
    end
    {release_slot_q, release_slots_q} <= release_entries[release_read_pointer];
  end

  assign release_request = release_q;
  assign release_slot = release_slot_q;
  assign release_slots = release_slots_q;

endmodule
