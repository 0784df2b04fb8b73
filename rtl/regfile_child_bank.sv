// Child bank macro with the clock gates of its read and write ports
module regfile_child_bank (
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [5:0] read_addr,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_addr),
    .ren_in(read_enable),
    .rclk(read_clk),
    .wdata_in(write_data),
    .waddr_in(write_addr),
    .wen_in(write_enable),
    .wmask_in({64{1'b1}}),
    .wclk(write_clk)
  );

endmodule
