// Ack crossbar (A1). Every port head is steered to bank (seq + ctx) mod 8, and heads that name the same
// segment are merged into one request whose child bitmap holds each child once; repeats are counted as
// errors here. Each bank takes one request per cycle, its ports served in round robin, and only while its
// queue is sure to have room when the request arrives there one cycle later.
module ack_crossbar import rte_pkg::*; #(
  parameter int PORTS = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [PORTS-1:0]                head_valid,
  input  logic [PORTS-1:0][CTX_W-1:0]     head_ctx,
  input  logic [PORTS-1:0][SEQ_W-1:0]     head_seq,
  input  logic [PORTS-1:0][2:0]           head_child,
  output logic [PORTS-1:0]                head_pop,
  input  logic [BANKS-1:0][1:0]           queue_count,
  input  logic [BANKS-1:0]                queue_pop,
  output logic [BANKS-1:0]                request_valid,
  output logic [BANKS-1:0][CTX_W-1:0]     request_ctx,
  output logic [BANKS-1:0][SEQ_W-1:0]     request_seq,
  output logic [BANKS-1:0][CHILDREN-1:0]  request_children,
  output logic [1:0]                      duplicate_count
);

  localparam int PORT_W = $clog2(PORTS);

  logic [PORTS-1:0][2:0]          port_bank;
  logic [PORTS-1:0][PORTS-1:0]    same;
  logic [BANKS-1:0]               room;
  logic [BANKS-1:0]               grant;
  logic [BANKS-1:0][PORT_W-1:0]   winner;
  logic [BANKS-1:0][PORT_W-1:0]   pointer;
  logic [BANKS-1:0][CHILDREN-1:0] merged;
  logic [PORTS-1:0]               taken;
  logic [PORTS-1:0]               repeated;
  logic [1:0]                     repeats;

  // bank and segment compare
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_bank[p] = head_seq[p][2:0] + head_ctx[p][2:0];
      for (int q = 0; q < PORTS; q++) begin
        same[p][q] = head_valid[p] & head_valid[q] & (head_ctx[p] == head_ctx[q])
                     & (head_seq[p] == head_seq[q]);
      end
    end
  end

  // queue room one cycle ahead
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      room[b] = ({1'b0, queue_count[b]} + {2'b0, request_valid[b]}) <= ({2'b0, queue_pop[b]} + 3'd1);
    end
  end

  // round robin per bank and merge
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = 1'b0;
      winner[b] = '0;
      for (int i = 0; i < PORTS; i++) begin
        logic [PORT_W-1:0] port;
        port = pointer[b] + PORT_W'(i);
        if (!grant[b] && head_valid[port] && port_bank[port] == 3'(b)) begin
          grant[b] = room[b];
          winner[b] = port;
        end
      end
      merged[b] = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (same[winner[b]][q]) begin
          merged[b][head_child[q]] = 1'b1;
        end
      end
    end
  end

  // ports taken and repeated child bits
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      taken[q] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        taken[q] = taken[q] | (grant[b] & same[winner[b]][q]);
      end
      repeated[q] = 1'b0;
      for (int p = 0; p < q; p++) begin
        repeated[q] = repeated[q] | (same[p][q] & (head_child[p] == head_child[q]));
      end
      repeated[q] = repeated[q] & taken[q];
    end
    repeats = '0;
    for (int q = 1; q < PORTS; q++) begin
      repeats = repeats + {1'b0, repeated[q]};
    end
  end

  assign head_pop = taken;

  // A1 request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      duplicate_count <= '0;
    end else begin
      request_valid <= grant;
      duplicate_count <= repeats;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                request_clk;
    logic [PORT_W-1:0]   pointer_q;
    logic [CTX_W-1:0]    ctx_q;
    logic [SEQ_W-1:0]    seq_q;
    logic [CHILDREN-1:0] children_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(grant[b] | rst),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (rst) begin
        pointer_q <= '0;
        ctx_q <= '0;
        seq_q <= '0;
        children_q <= '0;
      end else begin
        pointer_q <= winner[b] + PORT_W'(1);
        ctx_q <= head_ctx[winner[b]];
        seq_q <= head_seq[winner[b]];
        children_q <= merged[b];
      end
    end

    assign pointer[b] = pointer_q;
    assign request_ctx[b] = ctx_q;
    assign request_seq[b] = seq_q;
    assign request_children[b] = children_q;
  end

endmodule
