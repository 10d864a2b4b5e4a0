module tmu_reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1.0667ns;
  localparam int ENTRY_CYCLES = 3;
  localparam int EXIT_CYCLES = 4;
  localparam int LOW_CYCLES = 8;
  localparam int CHECKED_CYCLES = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [255:0] hdr_data;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [127:0] cmd_data;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [511:0] pld_data;
  logic pld_last;
  logic pld_valid = 1'b0;
  logic pld_ready;
  logic [8:0] crd_count;
  logic crd_valid;
  logic [255:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready = 1'b1;
  logic [511:0] dlv_data;
  logic dlv_last;
  logic dlv_valid;
  logic dlv_ready = 1'b1;

  tmu dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // data inputs carry known values while every valid input stays low
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 8; i++) hdr_data[32*i +: 32] = $urandom;
    for (int i = 0; i < 4; i++) cmd_data[32*i +: 32] = $urandom;
    for (int i = 0; i < 16; i++) pld_data[32*i +: 32] = $urandom;
    pld_last = 1'($urandom_range(1));
  end

  int errors = 0;
  int checks = 0;

  function automatic string handshake_text();
    return $sformatf("hdr_ready %b cmd_ready %b pld_ready %b crd_valid %b cpl_valid %b dlv_valid %b",
                     hdr_ready, cmd_ready, pld_ready, crd_valid, cpl_valid, dlv_valid);
  endfunction

  task automatic expect_idle(string phase, int cycle);
    checks++;
    if ({hdr_ready, cmd_ready, pld_ready, crd_valid, cpl_valid, dlv_valid} !== 6'b0) begin
      errors++;
      $error("%s, cycle %0d: ready or valid output not low: %s", phase, cycle, handshake_text());
    end
  endtask

  task automatic expect_known(string phase, int cycle);
    checks++;
    if ($isunknown({hdr_ready, cmd_ready, pld_ready, crd_valid, cpl_valid, dlv_valid, crd_count})) begin
      errors++;
      $error("%s, cycle %0d: unknown control output: %s crd_count %b", phase, cycle, handshake_text(), crd_count);
    end
  endtask

  // outputs are sampled a quarter period after each rising edge
  initial begin
    for (int cycle = 1; cycle <= LOW_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      if (cycle >= ENTRY_CYCLES) begin
        expect_idle("in reset", cycle);
      end
    end

    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= EXIT_CYCLES + CHECKED_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      if (cycle >= EXIT_CYCLES) expect_known("after reset", cycle);
    end

    $display("reset check: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks == (LOW_CYCLES - ENTRY_CYCLES + 1) + CHECKED_CYCLES + 1) begin
      $display("RESET CHECK PASS");
    end else begin
      $fatal(1, "RESET CHECK FAIL");
    end
    $finish;
  end

  initial begin
    #(1000 * PERIOD);
    $fatal(1, "RESET CHECK FAIL: watchdog");
  end
endmodule
