module tmu_ring_writer (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,

  input  logic [511:0] pld_data,
  input  logic pld_last,
  input  logic pld_valid,
  output logic pld_ready,

  input  logic message_valid,
  input  logic message_discard,
  input  logic message_rendezvous,
  input  logic [9:0] message_length,
  input  logic [5:0] message_offset,
  input  logic [7:0] message_first_slot,
  input  logic message_start_bank,
  output logic message_ready,
  input  logic [127:0] descriptor,
  output logic descriptor_ready,

  output logic [1:0] write_enable,
  output logic [7:0] write_address,
  output logic [511:0] write_data,

  output logic fill,
  output logic [7:0] fill_slot
);

  // port register
  logic [511:0] beat;
  logic beat_last;
  logic beat_valid;
  logic consume;

  tmu_skid #(.WIDTH(513)) u_port (
    .clk(clk),
    .reset(port_reset),
    .in_data({pld_last, pld_data}),
    .in_valid(pld_valid),
    .in_ready(pld_ready),
    .out_data({beat_last, beat}),
    .out_valid(beat_valid),
    .out_ready(consume)
  );

  // current message
  logic current_valid;
  logic current_discard;
  logic current_rendezvous;
  logic [9:0] current_length;
  logic [5:0] current_offset;
  logic [3:0] current_rows;
  logic [7:0] current_first_slot;
  logic [7:0] current_slot;
  logic current_bank;
  logic [3:0] current_row;
  logic have_held;
  logic [511:0] held;

  // last row of a message whose final beat has been taken, written from held
  logic deferred_valid;
  logic [7:0] deferred_slot;
  logic deferred_bank;
  logic [7:0] deferred_first_slot;
  logic [5:0] deferred_offset;
  logic [5:0] deferred_length;

  // byte aligner, byte j of the rotated beat is byte j + offset of the beat
  logic [511:0] rotated;

  assign rotated = 512'({beat, beat} >> {current_offset, 3'b000});

  // schedule
  logic slot_free;
  logic rows_left;
  logic last_row;
  logic emit;
  logic emit_rendezvous;
  logic emit_merge;
  logic load_held;
  logic finish;
  logic make_deferred;
  logic fill_now;

  assign slot_free = !deferred_valid;
  assign rows_left = current_row < current_rows;
  assign last_row = current_row == current_rows - 4'd1;

  always_comb begin
    consume = 1'b0;
    emit = 1'b0;
    emit_rendezvous = 1'b0;
    emit_merge = 1'b0;
    load_held = 1'b0;
    finish = 1'b0;
    make_deferred = 1'b0;
    fill_now = 1'b0;
    if (current_valid) begin
      if (current_rendezvous) begin
        if (slot_free) begin
          emit = 1'b1;
          emit_rendezvous = 1'b1;
          finish = 1'b1;
          fill_now = 1'b1;
        end
      end else if (current_discard) begin
        if (beat_valid) begin
          consume = 1'b1;
          finish = beat_last;
        end
      end else if (current_offset == 6'd0) begin
        if (beat_valid && slot_free) begin
          consume = 1'b1;
          emit = rows_left;
          finish = beat_last;
          fill_now = beat_last;
        end
      end else if (!have_held) begin
        if (beat_valid && !beat_last) begin
          consume = 1'b1;
          load_held = 1'b1;
        end else if (beat_valid && slot_free) begin
          consume = 1'b1;
          emit = rows_left;
          finish = 1'b1;
          fill_now = 1'b1;
        end
      end else begin
        if (beat_valid && slot_free) begin
          consume = 1'b1;
          emit = rows_left;
          emit_merge = 1'b1;
          load_held = 1'b1;
          finish = beat_last;
          make_deferred = beat_last && current_row + 4'd1 < current_rows;
          fill_now = beat_last && !make_deferred;
        end
      end
    end
  end

  // row data
  logic [63:0] low_bytes;
  logic [63:0] length_bytes;
  logic [5:0] row_offset;
  logic [5:0] row_length;
  logic row_last;
  logic row_empty;
  logic [511:0] low_source;
  logic [511:0] high_source;
  logic [511:0] row_data;

  assign row_offset = deferred_valid ? deferred_offset : current_offset;
  assign row_length = deferred_valid ? deferred_length : current_length[5:0];
  assign row_last = deferred_valid || last_row;
  assign row_empty = !deferred_valid && current_length == 10'd0;
  assign low_bytes = 64'hffff_ffff_ffff_ffff >> row_offset;
  assign low_source = (deferred_valid || emit_merge) ? held : rotated;
  assign high_source = emit_merge ? rotated : '0;

  always_comb begin
    if (!row_last || (row_length == 6'd0 && !row_empty)) begin
      length_bytes = 64'hffff_ffff_ffff_ffff;
    end else begin
      length_bytes = (64'd1 << row_length) - 64'd1;
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      if (!length_bytes[j]) begin
        row_data[8*j +: 8] = 8'd0;
      end else if (low_bytes[j]) begin
        row_data[8*j +: 8] = low_source[8*j +: 8];
      end else begin
        row_data[8*j +: 8] = high_source[8*j +: 8];
      end
    end
  end

  // write register in front of the banks
  logic write_valid_q;
  logic write_bank_q;
  logic [7:0] write_address_q;
  logic [511:0] write_data_q;
  logic fill_q;
  logic [7:0] fill_slot_q;
  logic row_valid;

  assign row_valid = deferred_valid || emit;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      write_bank_q <= deferred_valid ? deferred_bank : current_bank;
      write_address_q <= deferred_valid ? deferred_slot : current_slot;
    end
    if (deferred_valid || (emit && !emit_rendezvous)) begin
      write_data_q <= row_data;
    end else if (emit_rendezvous) begin
      write_data_q <= {384'd0, descriptor};
    end
    fill_slot_q <= deferred_valid ? deferred_first_slot : current_first_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      write_valid_q <= row_valid;
      fill_q <= deferred_valid || fill_now;
    end
  end

  assign write_enable = {write_valid_q && write_bank_q, write_valid_q && !write_bank_q};
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign fill = fill_q;
  assign fill_slot = fill_slot_q;
  assign descriptor_ready = emit_rendezvous;

  // message sequencing
  logic load;

  assign load = message_valid && (!current_valid || finish);
  assign message_ready = load;

  always_ff @(posedge clk) begin
    if (load) begin
      current_discard <= message_discard;
      current_rendezvous <= message_rendezvous;
      current_length <= message_length;
      current_offset <= message_rendezvous ? 6'd0 : message_offset;
      current_rows <= message_rendezvous ? 4'd1 : tmu_pkg::eager_rows({20'd0, message_length});
      current_first_slot <= message_first_slot;
      current_slot <= message_first_slot;
      current_bank <= message_start_bank;
      current_row <= 4'd0;
    end else if (emit) begin
      current_row <= current_row + 4'd1;
      current_bank <= !current_bank;
      current_slot <= current_slot + 8'(current_row[0]);
    end
    if (make_deferred) begin
      deferred_slot <= current_slot + 8'(current_row[0]);
      deferred_bank <= !current_bank;
      deferred_first_slot <= current_first_slot;
      deferred_offset <= current_offset;
      deferred_length <= current_length[5:0];
    end
    if (load_held) begin
      held <= rotated;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      have_held <= 1'b0;
      deferred_valid <= 1'b0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
      end else if (finish) begin
        current_valid <= 1'b0;
      end
      if (load || finish) begin
        have_held <= 1'b0;
      end else if (load_held) begin
        have_held <= 1'b1;
      end
      deferred_valid <= make_deferred;
    end
  end

endmodule
