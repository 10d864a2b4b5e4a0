module bench_drain_bad;
  // the host stops taking deliveries once the first messages have gone through
  initial begin
    wait (tmu_tb.cycle == 300);
    force tmu_tb.dlv_ready = 1'b0;
  end
endmodule

bind tmu_tb bench_drain_bad u_drain_bad();
