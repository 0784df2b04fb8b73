// Ack port skid buffer (A0)
module ack_port import rte_pkg::*; (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             ack_valid,
  output logic             ack_ready,
  input  logic [63:0]      ack_data,
  output logic             head_valid,
  output logic [CTX_W-1:0] head_ctx,
  output logic [SEQ_W-1:0] head_seq,
  output logic [2:0]       head_child,
  input  logic             head_pop
);

  localparam int ENTRY_W = CTX_W + SEQ_W + 3;

  logic [1:0]         count;
  logic [ENTRY_W-1:0] entry0;
  logic [ENTRY_W-1:0] entry1;
  logic [ENTRY_W-1:0] incoming;
  logic               push;
  logic               pop;
  logic [1:0]         remaining;
  logic [1:0]         count_next;
  logic               load0;
  logic               load1;
  logic               shift;
  logic               clk0;
  logic               clk1;
  logic               unused_ack_bits;

  assign incoming = {ack_data[ACK_CTX_HI:ACK_CTX_LO], ack_data[ACK_SEQ_HI:ACK_SEQ_LO],
                     ack_data[ACK_CHILD_HI:ACK_CHILD_LO]};
  assign unused_ack_bits = ^ack_data[ACK_CHILD_LO-1:0];

  assign push = ack_valid & ack_ready;
  assign pop = head_pop & head_valid;
  assign remaining = count - {1'b0, pop};
  assign count_next = remaining + {1'b0, push};

  // entry 0 is always the head
  assign shift = pop & (count == 2'd2);
  assign load0 = (push & (remaining == 2'd0)) | shift;
  assign load1 = push & (remaining == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      ack_ready <= 1'b0;
    end else begin
      count <= count_next;
      ack_ready <= (count_next != 2'd2);
    end
  end

  clock_gate u_gate0 (
    .clk(clk),
    .enable(load0 | rst),
    .test_enable(scan_en),
    .gated_clk(clk0)
  );

  clock_gate u_gate1 (
    .clk(clk),
    .enable(load1 | rst),
    .test_enable(scan_en),
    .gated_clk(clk1)
  );

  always_ff @(posedge clk0) begin
    if (rst) begin
      entry0 <= '0;
    end else if (shift) begin
      entry0 <= entry1;
    end else begin
      entry0 <= incoming;
    end
  end

  always_ff @(posedge clk1) begin
    if (rst) begin
      entry1 <= '0;
    end else begin
      entry1 <= incoming;
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_ctx = entry0[ENTRY_W-1 -: CTX_W];
  assign head_seq = entry0[ENTRY_W-CTX_W-1 -: SEQ_W];
  assign head_child = entry0[2:0];

  skid_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_mode !== 1'b0) !(push && count == 2'd2));

endmodule
