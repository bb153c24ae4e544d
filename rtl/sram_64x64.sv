module sram_64x64 (
    input  logic        clk,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

  fakeregfile_64x64 u_regfile (
      .rclk     (clk),
      .wclk     (clk),
      .ren_in   (1'b1),
      .wen_in   (1'b1),
      .raddr_in (read_address),
      .waddr_in (write_address),
      .wdata_in (write_data),
      .wmask_in ({64{1'b1}}),
      .rdata_out(read_data)
  );

endmodule
