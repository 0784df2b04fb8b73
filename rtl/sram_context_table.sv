// Context table macro with its clock gate
module sram_context_table (
  input  logic clk,
  input  logic scan_en,
  input  logic access,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(write),
    .wd_in(write_data),
    .clk(gated_clk),
    .ce_in(access)
  );

endmodule
