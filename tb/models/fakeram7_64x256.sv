// Single-port RAM macro model
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] memory [64];

  initial macro_monitor_pkg::register_instance(macro_monitor_pkg::RAM_64X256);

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      rd_out <= 'x;
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (int i = 0; i < 64; i++) memory[i] = 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] = wd_in;
      macro_monitor_pkg::record_write(macro_monitor_pkg::RAM_64X256, $time, int'(addr_in), 256'(wd_in), '1);
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
