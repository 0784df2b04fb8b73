// Control outputs from power-up through reset into idle, in four states
module reset_x_tb;

  localparam realtime PERIOD = 1ns;
  localparam int RESET_EDGES = 8;
  localparam int IDLE_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic up_valid;
  logic up_ready = 1'b1;
  logic [63:0] up_data;
  logic lane0_valid, lane1_valid, lane2_valid, lane3_valid;
  logic lane0_ready = 1'b1, lane1_ready = 1'b1, lane2_ready = 1'b1, lane3_ready = 1'b1;
  logic [127:0] lane0_data, lane1_data, lane2_data, lane3_data;
  logic ack0_valid = 1'b0, ack1_valid = 1'b0, ack2_valid = 1'b0, ack3_valid = 1'b0;
  logic ack0_ready, ack1_ready, ack2_ready, ack3_ready;
  logic [63:0] ack0_data = '0, ack1_data = '0, ack2_data = '0, ack3_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  armavir_rte dut (.*);

  // rst_n goes from X to 0 at time 0, which the synchronizer sees as a falling edge
  initial rst_n = 1'b0;

  logic [10:0] handshake;
  assign handshake = {in_ready, up_valid, lane0_valid, lane1_valid, lane2_valid, lane3_valid,
                      ack0_ready, ack1_ready, ack2_ready, ack3_ready, 1'b0};
  localparam string NAMES [11] = '{"in_ready", "up_valid", "lane0_valid", "lane1_valid", "lane2_valid",
                                   "lane3_valid", "ack0_ready", "ack1_ready", "ack2_ready", "ack3_ready", ""};

  int errors = 0;

  task automatic expect_low(string phase);
    for (int bit_index = 10; bit_index > 0; bit_index--) begin
      if (handshake[bit_index] !== 1'b0) begin
        errors++;
        if (errors <= 20) $display("%s at %0t: %s is %b, expected 0", phase, $realtime, NAMES[10 - bit_index], handshake[bit_index]);
      end
    end
  endtask

  task automatic expect_known(string phase);
    for (int bit_index = 10; bit_index > 0; bit_index--) begin
      if ($isunknown(handshake[bit_index])) begin
        errors++;
        if (errors <= 20) $display("%s at %0t: %s is %b", phase, $realtime, NAMES[10 - bit_index], handshake[bit_index]);
      end
    end
    if ($isunknown(scan_out)) begin
      errors++;
      if (errors <= 20) $display("%s at %0t: scan_out is %b", phase, $realtime, scan_out);
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // power-up, clock stopped
    #(PERIOD / 4);
    expect_low("power-up");
    #(PERIOD);
    expect_low("power-up");

    // reset with the clock running, checked in both phases
    for (int edges = 0; edges < RESET_EDGES; edges++) begin
      clk = 1'b1;
      #(PERIOD / 4) expect_low("reset");
      #(PERIOD / 4) clk = 1'b0;
      #(PERIOD / 4) expect_low("reset");
      #(PERIOD / 4);
    end

    // release between edges, then idle
    rst_n = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 4) expect_known("idle");
      #(PERIOD / 4) clk = 1'b0;
      #(PERIOD / 4) expect_known("idle");
    end

    // the block takes transfers again once it has left reset
    if ({in_ready, ack0_ready, ack1_ready, ack2_ready, ack3_ready} !== 5'b11111) begin
      errors++;
      $display("idle: in_ready and ackN_ready are %b after %0d cycles, expected all 1",
               {in_ready, ack0_ready, ack1_ready, ack2_ready, ack3_ready}, IDLE_CYCLES);
    end

    if (errors == 0) begin
      $display("RESET X PASS: %0d rising edges in reset, %0d idle cycles", RESET_EDGES, IDLE_CYCLES);
    end else begin
      $error("%0d unknown or early control outputs", errors);
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
