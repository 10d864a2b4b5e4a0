module tmu_ring_bank (
  input  logic clk,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [511:0] write_data,
  input  logic read_enable,
  input  logic [7:0] read_address,
  output logic [511:0] read_data
);

  logic enable;
  logic [7:0] address;

  // the writer wins a collision, although delivery never asks for a busy bank
  assign enable = write_enable | read_enable;
  assign address = write_enable ? write_address : read_address;

  for (genvar i = 0; i < 4; i++) begin : g_sram
    tmu_sram_256x128 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write_enable),
      .address(address),
      .write_data(write_data[128*i +: 128]),
      .read_data(read_data[128*i +: 128])
    );
  end

endmodule
