// Two-entry lane output buffer
// The head entry drives the port from its register and the second entry catches a push while the
// head waits. The lane ready input only steers the entry clocks and valid bits, never the data
// multiplexers, and the pipeline sees only the registered free flag.
module lane_buffer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic [127:0] push_data,
  output logic free,
  output logic out_valid,
  output logic [127:0] out_data,
  input  logic out_ready
);

  logic spare_valid;
  logic [127:0] spare_data;
  logic pop;
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign pop = out_valid & out_ready;
  assign head_load = pop | (push & ~out_valid);
  assign spare_load = push & out_valid & (~pop | spare_valid);
  assign free = ~spare_valid;

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= pop ? (spare_valid | push) : (out_valid | push);
      spare_valid <= spare_load | (spare_valid & ~pop);
    end
  end

  // head entry
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      out_data <= '0;
    end else begin
      out_data <= spare_valid ? spare_data : push_data;
    end
  end

  // second entry
  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load | rst),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (rst) begin
      spare_data <= '0;
    end else begin
      spare_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && spare_valid));
    end
  end

endmodule
