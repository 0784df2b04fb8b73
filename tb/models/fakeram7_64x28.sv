// Single-port RAM macro model
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [27:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  // write stamps count in ps, like the register files' own
  timeunit 1ps;
  timeprecision 1ps;

  logic [27:0] memory [64];

  initial macro_monitor_pkg::register_instance(macro_monitor_pkg::RAM_64X28);

  // port activity
  int port = -1;

  initial port = macro_monitor_pkg::register_port($sformatf("%m.ce_in"));
  always @(ce_in or port) macro_monitor_pkg::note_enable(port, ce_in);
  always @(posedge clk) macro_monitor_pkg::note_clock(port);

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      rd_out <= 'x;
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (int i = 0; i < 64; i++) memory[i] = 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] = wd_in;
      macro_monitor_pkg::record_write(macro_monitor_pkg::RAM_64X28, $time, int'(addr_in), 256'(wd_in), '1);
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
