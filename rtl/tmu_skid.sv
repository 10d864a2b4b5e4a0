module tmu_skid #(parameter int WIDTH = 8) (
  input  logic clk,
  input  logic reset,
  input  logic [WIDTH-1:0] in_data,
  input  logic in_valid,
  output logic in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic out_valid,
  input  logic out_ready
);

  logic [WIDTH-1:0] port_data;
  logic port_valid;
  logic [WIDTH-1:0] hold_data;
  logic hold_valid;
  logic ready_q;
  logic load_q;
  logic port_stalled;

  // the port register takes the pins directly, and the hold register keeps
  // the beat that was waiting when the consumer stalled
  assign port_stalled = port_valid & !out_ready;

  // ready_q drives only the pin, and its twin load_q the wide enable
  always_ff @(posedge clk) begin
    if (load_q) begin
      port_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid && port_stalled) begin
      hold_data <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      hold_valid <= 1'b0;
      ready_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      if (load_q) begin
        port_valid <= in_valid;
      end
      if (hold_valid) begin
        hold_valid <= !out_ready;
        ready_q <= out_ready;
        load_q <= out_ready;
      end else begin
        hold_valid <= port_stalled;
        ready_q <= !port_stalled;
        load_q <= !port_stalled;
      end
    end
  end

  assign in_ready = ready_q;
  assign out_valid = hold_valid | port_valid;
  assign out_data = hold_valid ? hold_data : port_data;

endmodule
