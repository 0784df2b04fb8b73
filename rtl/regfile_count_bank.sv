// Count bank macro with gated read and write clocks
module regfile_count_bank #(
  parameter int WORDS = 128,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_address,
  output logic [63:0]       read_data,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [63:0]       write_data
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

  if (WORDS == 128) begin : g_words128
    fakeregfile_128x64 u_macro (
      .rdata_out(read_data),
      .raddr_in(read_address),
      .ren_in(read_enable),
      .rclk(read_clk),
      .wdata_in(write_data),
      .waddr_in(write_address),
      .wen_in(write_enable),
      .wmask_in({64{1'b1}}),
      .wclk(write_clk)
    );
  end else begin : g_words64
    fakeregfile_64x64 u_macro (
      .rdata_out(read_data),
      .raddr_in(read_address),
      .ren_in(read_enable),
      .rclk(read_clk),
      .wdata_in(write_data),
      .waddr_in(write_address),
      .wen_in(write_enable),
      .wmask_in({64{1'b1}}),
      .wclk(write_clk)
    );
  end

endmodule
