// Scratch bench of run cpl-hold-01 (runs/cpl-hold-01.rst): how many
// completions the block holds with cpl_ready held low, and at how many it
// issues its last operation. It reads the completion unit's queue count,
// skid and output register by hierarchical name, so it measures and does
// not check; it is not part of the bench or of CI.
// Build as the bench-drain-bad target builds the bench, with this file as
// the top (tb) in place of the bench, then run with +scenario=0..3:
//   0  30 headers of kind 3 (protocol error, no payload)
//   1  30 rendezvous headers, each matching a receive posted before
//   2  15 headers of kind 3 and 15 commands of opcode 2 on both ports
//   3  as 1, with dlv_ready held low as well
`timescale 1ns/1ps
module tb;
  logic clk = 0, rst_n = 0;
  always #0.5 clk = ~clk;
  logic [255:0] hdr_data = '0; logic hdr_valid = 0, hdr_ready;
  logic [127:0] cmd_data = '0; logic cmd_valid = 0, cmd_ready;
  logic [511:0] pld_data = '0; logic pld_last = 0, pld_valid = 0, pld_ready;
  logic [8:0] crd_count; logic crd_valid;
  logic [255:0] cpl_data; logic cpl_valid; logic cpl_ready = 0;
  logic [511:0] dlv_data; logic dlv_last, dlv_valid; logic dlv_ready = 1;
  logic [15:0] scan_out;
  tmu dut(.clk, .rst_n, .scan_en(1'b0), .scan_in(16'h0), .scan_out,
    .hdr_data, .hdr_valid, .hdr_ready, .cmd_data, .cmd_valid, .cmd_ready,
    .pld_data, .pld_last, .pld_valid, .pld_ready, .crd_count, .crd_valid,
    .cpl_data, .cpl_valid, .cpl_ready, .dlv_data, .dlv_last, .dlv_valid, .dlv_ready);
  int scenario, hdr_sent, cmd_sent, out_count, max_held, cyc, last_issue_cyc, held_at_last_issue;
  int n_hdr, n_cmd; bit go = 0;
  always @(posedge clk) begin
    if (hdr_valid && hdr_ready) hdr_sent <= hdr_sent + 1;
    if (cmd_valid && cmd_ready) cmd_sent <= cmd_sent + 1;
  end
  always @(negedge clk) begin
    hdr_valid <= go && hdr_sent < n_hdr; hdr_data <= hdr(hdr_sent);
    cmd_valid <= go && cmd_sent < n_cmd; cmd_data <= cmd(cmd_sent, 0);
  end
  function automatic int held();
    return int'(dut.u_completion.count) + int'(dut.u_completion.skid_valid) + int'(dut.u_completion.cpl_valid_q);
  endfunction
  function automatic logic [255:0] hdr(int i);
    logic [255:0] b = '0;
    case (scenario)
      0, 2: b[1:0] = 2'd3;                       // reserved kind
      1, 3: begin b[1:0] = 2'd1; b[23:8] = 16'd5; b[47:24] = 24'(i); b[79:48] = 32'd7; b[109:80] = 30'd100; end // rendezvous
    endcase
    return b;
  endfunction
  function automatic logic [127:0] cmd(int i, bit post);
    logic [127:0] b = '0;
    if (post) begin b[1:0] = 2'd0; b[23:8] = 16'd5; b[47:24] = 24'(i); b[79:48] = 32'd7; b[111:80] = 32'(i + 100); end
    else b[1:0] = 2'd2;
    return b;
  endfunction
  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (rst_n && dut.u_match_engine.take_any) begin last_issue_cyc <= cyc; held_at_last_issue <= held(); end
    if (held() > max_held) max_held <= held();
    if (cpl_valid && cpl_ready) out_count <= out_count + 1;
  end
  initial begin
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 0;
    cyc = 0; out_count = 0; max_held = 0;
    repeat (10) @(posedge clk); rst_n = 1;
    wait (crd_valid && crd_count == 9'd256); @(posedge clk);
    // scenario 1: post 30 receives first, take their completions? posts that do not match give none
    if (scenario == 1 || scenario == 3) begin
      for (int i = 0; i < 30; i++) begin
        cmd_data <= cmd(i, 1); cmd_valid <= 1; do @(posedge clk); while (!cmd_ready);
      end
      cmd_valid <= 0; repeat (50) @(posedge clk);
      $display("after posts held=%0d out=%0d", held(), out_count);
    end
    n_hdr = (scenario == 2) ? 15 : 30;
    n_cmd = (scenario == 2) ? 15 : 0;
    hdr_sent = 0; cmd_sent = 0;
    if (scenario == 3) dlv_ready = 0;
    go = 1;
    repeat (300) @(posedge clk);
    repeat (300) @(posedge clk);
    $display("scenario %0d: max held %0d, held now %0d, last issue cycle %0d with %0d held before it, queue %0d skid %0d out %0d",
      scenario, max_held, held(), last_issue_cyc, held_at_last_issue, dut.u_completion.count, dut.u_completion.skid_valid, dut.u_completion.cpl_valid_q);
    cpl_ready <= 1;
    repeat (400) @(posedge clk);
    $display("scenario %0d: sent %0d headers %0d commands, completions out %0d", scenario, hdr_sent, cmd_sent, out_count);
    $finish;
  end
endmodule
