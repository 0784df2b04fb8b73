// Registered reset distribution and port enable
module reset_tree #(
  parameter int COPIES = 2
) (
  input  logic clk,
  input  logic sync_rst_n,
  output logic [COPIES-1:0] rst,
  output logic port_enable
);

  logic root;

  always_ff @(posedge clk) begin
    root <= ~sync_rst_n;
  end

  // one copy per region of the block
  always_ff @(posedge clk) begin
    rst <= {COPIES{root}};
  end

  // ports open one cycle after the logic leaves reset
  always_ff @(posedge clk) begin
    if (rst[0]) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= 1'b1;
    end
  end

endmodule
