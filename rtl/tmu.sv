module tmu #(parameter int LIST_ENTRIES = 8) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [255:0] hdr_data,
  input  logic hdr_valid,
  output logic hdr_ready,

  input  logic [127:0] cmd_data,
  input  logic cmd_valid,
  output logic cmd_ready,

  input  logic [511:0] pld_data,
  input  logic pld_last,
  input  logic pld_valid,
  output logic pld_ready,

  output logic [8:0] crd_count,
  output logic crd_valid,

  output logic [255:0] cpl_data,
  output logic cpl_valid,
  input  logic cpl_ready,

  output logic [511:0] dlv_data,
  output logic dlv_last,
  output logic dlv_valid,
  input  logic dlv_ready
);

  import tmu_pkg::*;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchroniser and one register for each unit
  // the port handshake registers also take the synchroniser output, so the
  // ports close a cycle before the units are reset
  logic reset_sync;
  logic reset_header;
  logic reset_command;
  logic reset_engine;
  logic reset_writer;
  logic reset_manager;
  logic reset_delivery;
  logic reset_completion;

  tmu_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset_sync)
  );

  always_ff @(posedge clk) begin
    reset_header <= reset_sync;
    reset_command <= reset_sync;
    reset_engine <= reset_sync;
    reset_writer <= reset_sync;
    reset_manager <= reset_sync;
    reset_delivery <= reset_sync;
    reset_completion <= reset_sync;
  end

  // header ingress
  header_op_t header_op;
  logic header_op_valid;
  logic header_op_ready;
  logic [7:0] tail;
  logic [8:0] free_slots;
  logic allocate;
  logic [2:0] allocate_slots;
  logic message_valid;
  logic message_discard;
  logic message_rendezvous;
  logic [9:0] message_length;
  logic [5:0] message_offset;
  logic [7:0] message_first_slot;
  logic message_start_bank;
  logic message_ready;
  logic [127:0] descriptor;
  logic descriptor_ready;
  logic header_held;

  tmu_hdr_ingress u_hdr_ingress (
    .clk(clk),
    .reset(reset_header),
    .port_reset(reset_header | reset_sync),
    .scan_en(scan_en),
    .hdr_data(hdr_data),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .tail(tail),
    .free_slots(free_slots),
    .allocate(allocate),
    .allocate_slots(allocate_slots),
    .header_op(header_op),
    .header_op_valid(header_op_valid),
    .header_op_ready(header_op_ready),
    .header_held(header_held),
    .message_valid(message_valid),
    .message_discard(message_discard),
    .message_rendezvous(message_rendezvous),
    .message_length(message_length),
    .message_offset(message_offset),
    .message_first_slot(message_first_slot),
    .message_start_bank(message_start_bank),
    .message_ready(message_ready),
    .descriptor(descriptor),
    .descriptor_ready(descriptor_ready)
  );

  // command ingress
  command_op_t command_op;
  logic command_op_valid;
  logic command_op_ready;

  tmu_cmd_ingress u_cmd_ingress (
    .clk(clk),
    .reset(reset_command),
    .port_reset(reset_command | reset_sync),
    .scan_en(scan_en),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .command_op(command_op),
    .command_op_valid(command_op_valid),
    .command_op_ready(command_op_ready)
  );

  // match engine
  completion_t completion;
  logic completion_valid;
  logic completion_space;
  logic ring_stalled;

  tmu_match_engine #(.LIST_ENTRIES(LIST_ENTRIES)) u_match_engine (
    .clk(clk),
    .reset(reset_engine),
    .scan_en(scan_en),
    .header_op(header_op),
    .header_op_valid(header_op_valid),
    .header_op_ready(header_op_ready),
    .header_held(header_held),
    .command_op(command_op),
    .command_op_valid(command_op_valid),
    .command_op_ready(command_op_ready),
    .completion(completion),
    .completion_valid(completion_valid),
    .completion_space(completion_space),
    .ring_stalled(ring_stalled)
  );

  // ring writer and banks
  logic [1:0] write_enable;
  logic [7:0] write_address;
  logic [511:0] write_data;
  logic fill;
  logic [7:0] fill_slot;
  logic [1:0] read_enable;
  logic [7:0] read_address;
  logic [511:0] bank0_data;
  logic [511:0] bank1_data;

  tmu_ring_writer u_ring_writer (
    .clk(clk),
    .reset(reset_writer),
    .port_reset(reset_writer | reset_sync),
    .pld_data(pld_data),
    .pld_last(pld_last),
    .pld_valid(pld_valid),
    .pld_ready(pld_ready),
    .message_valid(message_valid),
    .message_discard(message_discard),
    .message_rendezvous(message_rendezvous),
    .message_length(message_length),
    .message_offset(message_offset),
    .message_first_slot(message_first_slot),
    .message_start_bank(message_start_bank),
    .message_ready(message_ready),
    .descriptor(descriptor),
    .descriptor_ready(descriptor_ready),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .fill(fill),
    .fill_slot(fill_slot)
  );

  tmu_ring_bank u_ring_bank0 (
    .clk(clk),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable[0]),
    .read_address(read_address),
    .read_data(bank0_data)
  );

  tmu_ring_bank u_ring_bank1 (
    .clk(clk),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable[1]),
    .read_address(read_address),
    .read_data(bank1_data)
  );

  // ring manager
  logic claim;
  logic [7:0] claim_slot;
  logic release_request;
  logic [7:0] release_slot;
  logic [2:0] release_slots;
  logic [255:0] filled;

  tmu_ring_manager u_ring_manager (
    .clk(clk),
    .reset(reset_manager),
    .port_reset(reset_manager | reset_sync),
    .allocate(allocate),
    .allocate_slots(allocate_slots),
    .tail(tail),
    .free_slots(free_slots),
    .fill(fill),
    .fill_slot(fill_slot),
    .claim(claim),
    .claim_slot(claim_slot),
    .release_request(release_request),
    .release_slot(release_slot),
    .release_slots(release_slots),
    .filled(filled),
    .crd_count(crd_count),
    .crd_valid(crd_valid),
    .ring_stalled(ring_stalled)
  );

  // completion and delivery
  logic request_valid;
  logic [7:0] request_slot;
  logic request_bank;
  logic [3:0] request_rows;
  logic [2:0] request_slots;
  logic [3:0] request_free;

  tmu_completion u_completion (
    .clk(clk),
    .reset(reset_completion),
    .port_reset(reset_completion | reset_sync),
    .scan_en(scan_en),
    .completion(completion),
    .completion_valid(completion_valid),
    .completion_space(completion_space),
    .claim(claim),
    .claim_slot(claim_slot),
    .request_valid(request_valid),
    .request_slot(request_slot),
    .request_bank(request_bank),
    .request_rows(request_rows),
    .request_slots(request_slots),
    .request_free(request_free),
    .cpl_data(cpl_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready)
  );

  tmu_delivery u_delivery (
    .clk(clk),
    .reset(reset_delivery),
    .port_reset(reset_delivery | reset_sync),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_slot(request_slot),
    .request_bank(request_bank),
    .request_rows(request_rows),
    .request_slots(request_slots),
    .request_free(request_free),
    .filled(filled),
    .writer_busy(write_enable),
    .read_enable(read_enable),
    .read_address(read_address),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .release_request(release_request),
    .release_slot(release_slot),
    .release_slots(release_slots),
    .dlv_data(dlv_data),
    .dlv_last(dlv_last),
    .dlv_valid(dlv_valid),
    .dlv_ready(dlv_ready)
  );

endmodule
