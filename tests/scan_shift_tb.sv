module tmu_scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10ns;
  localparam int CHAINS = 16;
  localparam int PATTERN_EXTRA = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [255:0] hdr_data = '0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [127:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [511:0] pld_data = '0;
  logic pld_last = 1'b0;
  logic pld_valid = 1'b0;
  logic pld_ready;
  logic [8:0] crd_count;
  logic crd_valid;
  logic [255:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [511:0] dlv_data;
  logic dlv_last;
  logic dlv_valid;
  logic dlv_ready = 1'b0;

  tmu dut (.*);

  always #(PERIOD / 2) clk = !clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  bit stream [CHAINS][$];

  initial begin
    #(100000 * PERIOD);
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

  int errors [CHAINS];
  int checks [CHAINS];

  // each chain takes 0011 repeated and then random bits, and scan_out must
  // follow scan_in from the chain's length on; a length off by one misses
  // about half of the bits, a wrong inversion all of them
  initial begin
    int unsigned seed;
    int flush_steps;
    int steps;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
      end
      if (length[chain] < 1) $fatal(1, "SCAN SHIFT FAIL: chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    flush_steps = longest + 2;
    steps = flush_steps + longest + PATTERN_EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < steps; step++) begin
        if (step < flush_steps) stream[chain].push_back(step[1]);
        else stream[chain].push_back(1'($urandom_range(1)));
      end
    end

    // scan_in changes on the falling edge, and scan_out is read just before it
    foreach (scan_in[chain]) scan_in[chain] = stream[chain][0];
    for (int edges = 1; edges < steps; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = stream[chain][edges - length[chain]] ^ inverted[chain];
          checks[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $error("chain %0d, shift %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream[chain][edges];
      end
    end

    begin
      int failed;
      failed = 0;
      $display("%5s %7s %8s %7s %7s", "chain", "length", "inverted", "checks", "errors");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("%5d %7d %8s %7d %7d", chain, length[chain], inverted[chain] ? "yes" : "no", checks[chain],
                 errors[chain]);
        if (errors[chain] != 0 || checks[chain] != steps - length[chain]) failed++;
      end
      if (failed != 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts at %0.0f MHz", CHAINS, steps - 1, 1000.0 / PERIOD);
    end
    $finish;
  end
endmodule
