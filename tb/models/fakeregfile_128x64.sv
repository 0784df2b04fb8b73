// Register file macro model with bit mask
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0] raddr_in,
  input  logic ren_in,
  input  logic rclk,
  input  logic [63:0] wdata_in,
  input  logic [6:0] waddr_in,
  input  logic wen_in,
  input  logic [63:0] wmask_in,
  input  logic wclk
);

  // Collisions are found by time step, so time counts in ps: at a clock under 1 ns two edges can fall in one ns.
  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] memory [128];

  // read port
  logic [63:0] read_word;
  logic [63:0] garbage;
  longint unsigned read_stamp = '1;

  // The two ports run on separately gated copies of one clock, so a collision
  // is a read and a write of one word in the same time step. Each port leaves
  // its last access in these blocking variables for the other port to see,
  // whichever of the two runs first.
  longint unsigned last_read_time = '1;
  longint unsigned last_write_time = '1;
  logic [6:0] last_read_address;
  logic [6:0] last_write_address;
  longint unsigned collision_stamp = '1 - 1;

  initial macro_monitor_pkg::register_instance(macro_monitor_pkg::REGFILE_128X64);

  // port activity
  int read_port = -1;
  int write_port = -1;

  initial begin
    read_port = macro_monitor_pkg::register_port($sformatf("%m.ren_in"));
    write_port = macro_monitor_pkg::register_port($sformatf("%m.wen_in"));
  end
  always @(ren_in or read_port) macro_monitor_pkg::note_enable(read_port, ren_in);
  always @(wen_in or write_port) macro_monitor_pkg::note_enable(write_port, wen_in);
  always @(posedge rclk) macro_monitor_pkg::note_clock(read_port);
  always @(posedge wclk) macro_monitor_pkg::note_clock(write_port);

  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      read_word <= 'x;
      read_stamp <= $time;
    end else if (ren_in) begin
      last_read_time = $time;
      last_read_address = raddr_in;
      if (last_write_time == $time && last_write_address == raddr_in)
        read_word <= 64'(macro_monitor_pkg::undefined_word());
      else
        read_word <= memory[raddr_in];
      garbage <= 64'(macro_monitor_pkg::undefined_word());
      read_stamp <= $time;
    end
  end

  // write port
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      if (wen_in !== 1'b0)
        for (int i = 0; i < 128; i++) memory[i] = 'x;
    end else if (wen_in) begin
      memory[waddr_in] = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      last_write_time = $time;
      last_write_address = waddr_in;
      if (last_read_time == $time && last_read_address == waddr_in)
        collision_stamp <= $time;
      macro_monitor_pkg::record_write(macro_monitor_pkg::REGFILE_128X64, $time, int'(waddr_in),
                                      256'(memory[waddr_in]), 256'(wmask_in));
    end
  end

  assign rdata_out = (collision_stamp == read_stamp) ? garbage : read_word;

endmodule
