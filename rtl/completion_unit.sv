// Ack side of the block: the four ack ports, the crossbar, the eight count banks, in-order retire and
// the upstream register. Issue writes from the segment side enter the issue slot of their count bank,
// which is always free, because the bank arbiter serves the slot in the cycle after it is loaded.
module completion_unit import rte_pkg::*; #(
  parameter int INFLIGHT = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic                      ack0_valid,
  output logic                      ack0_ready,
  input  logic [63:0]               ack0_data,
  input  logic                      ack1_valid,
  output logic                      ack1_ready,
  input  logic [63:0]               ack1_data,
  input  logic                      ack2_valid,
  output logic                      ack2_ready,
  input  logic [63:0]               ack2_data,
  input  logic                      ack3_valid,
  output logic                      ack3_ready,
  input  logic [63:0]               ack3_data,
  output logic                      up_valid,
  input  logic                      up_ready,
  output logic [63:0]               up_data,
  input  logic                      issue_valid,
  output logic                      issue_ready,
  input  logic [5:0]                issue_ctx,
  input  logic [15:0]               issue_seq,
  input  logic [7:0]                issue_outstanding,
  input  logic [3:0]                issue_remaining,
  input  logic [31:0]               issue_tag,
  input  logic                      issue_abort,
  output logic                      issue_writes_pending,
  input  logic                      flush_valid,
  input  logic [5:0]                flush_ctx,
  input  logic                      load_valid,
  input  logic [5:0]                load_ctx,
  input  logic [15:0]               load_seq,
  output logic [64*16-1:0]          ctx_oldest,
  output logic [63:0]               ctx_oldest_done,
  input  logic                      resp_valid,
  input  logic [63:0]               resp_data,
  output logic                      resp_ready,
  output logic [15:0]               ack_error_count
);

  localparam int PORTS = 4;
  localparam int SLOT_W = $clog2(INFLIGHT);
  localparam int WORD_W = CTX_W + SLOT_W - 3;

  // ack ports (A0)
  logic [PORTS-1:0]            port_valid;
  logic [PORTS-1:0]            port_ready;
  logic [PORTS-1:0][63:0]      port_data;
  logic [PORTS-1:0]            head_valid;
  logic [PORTS-1:0][CTX_W-1:0] head_ctx;
  logic [PORTS-1:0][SEQ_W-1:0] head_seq;
  logic [PORTS-1:0][2:0]       head_child;
  logic [PORTS-1:0]            head_pop;

  assign port_valid = {ack3_valid, ack2_valid, ack1_valid, ack0_valid};
  assign port_data = {ack3_data, ack2_data, ack1_data, ack0_data};
  assign {ack3_ready, ack2_ready, ack1_ready, ack0_ready} = port_ready;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ack_port u_port (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .ack_valid(port_valid[p]),
      .ack_ready(port_ready[p]),
      .ack_data(port_data[p]),
      .head_valid(head_valid[p]),
      .head_ctx(head_ctx[p]),
      .head_seq(head_seq[p]),
      .head_child(head_child[p]),
      .head_pop(head_pop[p])
    );
  end

  // crossbar (A1)
  logic [BANKS-1:0][1:0]          queue_count;
  logic [BANKS-1:0]               queue_pop;
  logic [BANKS-1:0]               request_valid;
  logic [BANKS-1:0][CTX_W-1:0]    request_ctx;
  logic [BANKS-1:0][SEQ_W-1:0]    request_seq;
  logic [BANKS-1:0][CHILDREN-1:0] request_children;
  logic [1:0]                     duplicate_count;

  ack_crossbar #(
    .PORTS(PORTS)
  ) u_crossbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_ctx(head_ctx),
    .head_seq(head_seq),
    .head_child(head_child),
    .head_pop(head_pop),
    .queue_count(queue_count),
    .queue_pop(queue_pop),
    .request_valid(request_valid),
    .request_ctx(request_ctx),
    .request_seq(request_seq),
    .request_children(request_children),
    .duplicate_count(duplicate_count)
  );

  // issue routing
  logic [2:0]       issue_bank;
  logic [BANKS-1:0] issue_load;
  logic [BANKS-1:0] issue_slot_free;
  logic [BANKS-1:0] issue_busy;

  assign issue_bank = issue_seq[2:0] + issue_ctx[2:0];
  assign issue_ready = issue_slot_free[issue_bank];
  assign issue_writes_pending = |issue_busy;

  always_comb begin
    issue_load = '0;
    issue_load[issue_bank] = issue_valid & issue_ready;
  end

  // count banks (A2 to A5)
  logic [BANKS-1:0]              tag_request;
  logic [WORD_W-1:0]             tag_word;
  logic [BANKS-1:0]              tag_valid;
  logic [BANKS-1:0][TAG_W-1:0]   tag_data;
  logic [BANKS-1:0]              result_land;
  logic [BANKS-1:0]              result_land_done;
  logic [BANKS-1:0]              result_land_abort;
  logic [BANKS-1:0]              result_hit;
  logic [BANKS-1:0][2:0]         result_hit_count;
  logic [BANKS-1:0]              result_complete;
  logic [BANKS-1:0][CTX_W-1:0]   result_ctx;
  logic [BANKS-1:0][SEQ_W-1:0]   result_seq;
  logic [BANKS-1:0][TAG_W-1:0]   result_tag;
  logic [BANKS-1:0][2:0]         miss_count;
  logic [BANKS-1:0][2:0]         stale_count;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    count_bank #(
      .INFLIGHT(INFLIGHT)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .request_valid(request_valid[b]),
      .request_ctx(request_ctx[b]),
      .request_seq(request_seq[b]),
      .request_children(request_children[b]),
      .queue_count(queue_count[b]),
      .queue_pop(queue_pop[b]),
      .issue_load(issue_load[b]),
      .issue_ctx(issue_ctx),
      .issue_seq(issue_seq),
      .issue_outstanding(issue_outstanding),
      .issue_remaining(issue_remaining),
      .issue_tag(issue_tag),
      .issue_abort(issue_abort),
      .issue_slot_free(issue_slot_free[b]),
      .issue_busy(issue_busy[b]),
      .tag_request(tag_request[b]),
      .tag_word(tag_word),
      .tag_valid(tag_valid[b]),
      .tag_data(tag_data[b]),
      .result_land(result_land[b]),
      .result_land_done(result_land_done[b]),
      .result_land_abort(result_land_abort[b]),
      .result_hit(result_hit[b]),
      .result_hit_count(result_hit_count[b]),
      .result_complete(result_complete[b]),
      .result_ctx(result_ctx[b]),
      .result_seq(result_seq[b]),
      .result_tag(result_tag[b]),
      .miss_count(miss_count[b])
    );
  end

  // retire (R0 to R3)
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_taken;

  retire #(
    .INFLIGHT(INFLIGHT)
  ) u_retire (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .result_land(result_land),
    .result_land_done(result_land_done),
    .result_land_abort(result_land_abort),
    .result_hit(result_hit),
    .result_hit_count(result_hit_count),
    .result_complete(result_complete),
    .result_ctx(result_ctx),
    .result_seq(result_seq),
    .result_tag(result_tag),
    .flush_valid(flush_valid),
    .flush_ctx(flush_ctx),
    .load_valid(load_valid),
    .load_ctx(load_ctx),
    .load_seq(load_seq),
    .tag_request(tag_request),
    .tag_word(tag_word),
    .tag_valid(tag_valid),
    .tag_data(tag_data),
    .hold_valid(hold_valid),
    .hold_data(hold_data),
    .hold_taken(hold_taken),
    .ctx_oldest(ctx_oldest),
    .ctx_oldest_done(ctx_oldest_done),
    .stale_count(stale_count)
  );

  // upstream register (R4)
  upstream_arbiter u_upstream (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold_valid(hold_valid),
    .hold_data(hold_data),
    .hold_taken(hold_taken),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data)
  );

  // ack errors
  error_counter #(
    .SOURCES(2 * BANKS + 1),
    .WIDTH(3)
  ) u_errors (
    .clk(clk),
    .rst(rst),
    .counts({stale_count, miss_count, {1'b0, duplicate_count}}),
    .total(ack_error_count)
  );

endmodule
