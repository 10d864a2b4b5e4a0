// synchroniser with its output polarity inverted: the block is held in
// reset while rst_n is high and runs while it is low
module tmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign reset = second_stage;

endmodule
