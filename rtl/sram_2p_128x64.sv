// Two-port 128x64 register file

module sram_2p_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic macro_clk;

  // Gate the macro clock with a strong cell, because its clock pin is 25 fF
  clock_gate #(
    .DRIVE (8)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (write_enable | read_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_clk),
    .rclk      (macro_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
