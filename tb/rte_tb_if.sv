// Port bundle between the armavir_rte testbench and the design
interface rte_tb_if;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic up_valid;
  logic up_ready;
  logic [63:0] up_data;
  logic [3:0] lane_valid;
  logic [3:0] lane_ready;
  logic [127:0] lane_data [4];
  logic [3:0] ack_valid;
  logic [3:0] ack_ready;
  logic [63:0] ack_data [4];

endinterface
