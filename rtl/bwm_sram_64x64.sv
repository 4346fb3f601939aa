module bwm_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // Each clock pin is gated by its own port's enable, because the macro
  // draws its clock energy on every edge, enabled or not.
  logic read_clk;
  logic write_clk;

  bwm_macro_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  bwm_macro_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  // every write is a full word
  fakeregfile_64x64 u_sram (
    .rclk(read_clk),
    .wclk(write_clk),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
