// Self-checking testbench of armavir_rte
module armavir_rte_tb;

  import rte_env_pkg::*;

  rte_tb_if bus ();
  rte_env env;

  // design inputs, written here only
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic up_ready = 1'b0;
  logic [3:0] lane_ready = '0;
  logic [3:0] ack_valid = '0;
  logic [63:0] ack_data [4] = '{default: '0};
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  armavir_rte dut (
    .clk(bus.clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(bus.in_ready),
    .in_data(in_data),
    .up_valid(bus.up_valid),
    .up_ready(up_ready),
    .up_data(bus.up_data),
    .lane0_valid(bus.lane_valid[0]),
    .lane0_ready(lane_ready[0]),
    .lane0_data(bus.lane_data[0]),
    .lane1_valid(bus.lane_valid[1]),
    .lane1_ready(lane_ready[1]),
    .lane1_data(bus.lane_data[1]),
    .lane2_valid(bus.lane_valid[2]),
    .lane2_ready(lane_ready[2]),
    .lane2_data(bus.lane_data[2]),
    .lane3_valid(bus.lane_valid[3]),
    .lane3_ready(lane_ready[3]),
    .lane3_data(bus.lane_data[3]),
    .ack0_valid(ack_valid[0]),
    .ack0_ready(bus.ack_ready[0]),
    .ack0_data(ack_data[0]),
    .ack1_valid(ack_valid[1]),
    .ack1_ready(bus.ack_ready[1]),
    .ack1_data(ack_data[1]),
    .ack2_valid(ack_valid[2]),
    .ack2_ready(bus.ack_ready[2]),
    .ack2_data(ack_data[2]),
    .ack3_valid(ack_valid[3]),
    .ack3_ready(bus.ack_ready[3]),
    .ack3_data(ack_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock from +period_ns, first edge after a quiet start
  real period_ns = 1.0;

  initial begin
    bus.clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(2.0 * period_ns);
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  // the monitors read the inputs back through the port bundle
  assign bus.rst_n = rst_n;
  assign bus.in_valid = in_valid;
  assign bus.in_data = in_data;
  assign bus.up_ready = up_ready;
  assign bus.lane_ready = lane_ready;
  assign bus.ack_valid = ack_valid;
  assign bus.ack_data = ack_data;

  // inputs a quarter period after each rising edge
  always @(posedge bus.clk) begin
    #(period_ns / 4.0);
    if (env != null) begin
      env.drive_inputs();
      in_valid = env.next_in_valid;
      in_data = env.next_in_data;
      up_ready = env.next_up_ready;
      lane_ready = env.next_lane_ready;
      ack_valid = env.next_ack_valid;
      ack_data = env.next_ack_data;
      scan_en = env.next_scan_en;
      test_mode = env.next_test_mode;
    end
  end

  // resets that a run asks for
  always @(posedge bus.clk) begin
    if (env != null && env.reset_request) begin
      #(period_ns * env.reset_fall_phase);
      rst_n = 1'b0;
      in_valid = 1'b0;
      ack_valid = '0;
      env.reset_fell();
      #(period_ns / 1000.0);
      env.reset_fell_check();
      repeat (env.reset_edges) @(posedge bus.clk);
      #(period_ns * env.reset_rise_phase);
      rst_n = 1'b1;
      env.reset_rose();
    end
  end

  // Power-on reset. rst_n starts high for a moment, so the synchronizer's
  // asynchronous clear sees a falling edge in every simulator; the outputs
  // must then be low before the clock runs, and the reset lasts 8 edges.
  initial begin
    #(period_ns / 10.0);
    rst_n = 1'b0;
    wait (env != null);
    #(period_ns);
    env.power_up_check();
    repeat (8) @(posedge bus.clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    env.reset_rose();
    env.powered = 1'b1;
  end

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    env = new(bus, test_name, seed, period_ns);
    env.run();
  end

endmodule
