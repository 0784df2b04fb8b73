// Scan shift through every chain of the routed netlist
module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic up_valid;
  logic up_ready = 1'b0;
  logic [63:0] up_data;
  logic lane0_valid, lane1_valid, lane2_valid, lane3_valid;
  logic lane0_ready = 1'b0, lane1_ready = 1'b0, lane2_ready = 1'b0, lane3_ready = 1'b0;
  logic [127:0] lane0_data, lane1_data, lane2_data, lane3_data;
  logic ack0_valid = 1'b0, ack1_valid = 1'b0, ack2_valid = 1'b0, ack3_valid = 1'b0;
  logic ack0_ready, ack1_ready, ack2_ready, ack3_ready;
  logic [63:0] ack0_data = '0, ack1_data = '0, ack2_data = '0, ack3_data = '0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  armavir_rte dut (.*);

  // One pattern bit a chain a cycle, from a 32-bit LFSR seeded apart for each chain so that
  // crossed chains show too.
  logic [31:0] lfsr [CHAINS];
  bit history [CHAINS][$];

  initial begin
    int longest;
    int cycles;
    int compared;
    int errors;

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    cycles = 2 * longest + 4;
    foreach (lfsr[chain]) lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    compared = 0;
    errors = 0;

    for (int edges = 0; edges < cycles; edges++) begin
      // sample a quarter period after the falling edge, then drive the next bit
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = edges - CHAIN_LENGTH[chain];
        if (source >= 0) begin
          expected = history[chain][source] ^ CHAIN_INVERTS[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d, shift %0d: scan_out is %b, expected %b", chain, edges, scan_out[chain], expected);
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        history[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    if (errors == 0 && compared > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared after %0d shifts", CHAINS, compared, cycles);
    end else begin
      $error("%0d of %0d scan bits wrong", errors, compared);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
