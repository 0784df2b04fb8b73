// Saturating ack error counter, summing every source of the previous cycle
module error_counter #(
  parameter int SOURCES = 17,
  parameter int WIDTH = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [SOURCES-1:0][WIDTH-1:0] counts,
  output logic [15:0]                   total
);

  localparam int SUM_W = WIDTH + $clog2(SOURCES);

  logic [SUM_W-1:0] sum;
  logic [SUM_W-1:0] cycle_sum;
  logic [16:0]      added;

  always_comb begin
    sum = '0;
    for (int i = 0; i < SOURCES; i++) begin
      sum = sum + SUM_W'(counts[i]);
    end
  end

  assign added = {1'b0, total} + 17'(cycle_sum);

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_sum <= '0;
      total <= '0;
    end else begin
      cycle_sum <= sum;
      total <= added[16] ? 16'hffff : added[15:0];
    end
  end

endmodule
