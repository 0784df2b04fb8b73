// Upstream register (R4) shared by cumulative acks and configuration responses
module upstream_arbiter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold_valid,
  input  logic [63:0] hold_data,
  output logic        hold_taken,
  input  logic        resp_valid,
  input  logic [63:0] resp_data,
  output logic        resp_ready,
  output logic        up_valid,
  input  logic        up_ready,
  output logic [63:0] up_data
);

  logic        response_full;
  logic [63:0] response_data;
  logic        response_load;
  logic        response_taken;
  logic        response_full_next;
  logic        up_free;
  logic        up_load;
  logic        response_clk;
  logic        up_clk;

  assign up_free = ~up_valid | up_ready;

  // a waiting response wins the register
  assign response_taken = up_free & response_full;
  assign hold_taken = up_free & ~response_full & hold_valid;
  assign up_load = response_taken | hold_taken;

  assign response_load = resp_valid & resp_ready;
  assign response_full_next = (response_full & ~response_taken) | response_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_full <= 1'b0;
      resp_ready <= 1'b0;
      up_valid <= 1'b0;
    end else begin
      response_full <= response_full_next;
      resp_ready <= ~response_full_next;
      up_valid <= up_load | (up_valid & ~up_ready);
    end
  end

  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load | rst),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      response_data <= '0;
    end else begin
      response_data <= resp_data;
    end
  end

  clock_gate u_up_gate (
    .clk(clk),
    .enable(up_load | rst),
    .test_enable(scan_en),
    .gated_clk(up_clk)
  );

  always_ff @(posedge up_clk) begin
    if (rst) begin
      up_data <= '0;
    end else begin
      up_data <= response_full ? response_data : hold_data;
    end
  end

endmodule
