// Window check and lane packing (I4) and issue (I5)
// I4 checks the child windows against oldest and packs the valid children onto the lanes in slot
// order, four at a time, so a segment of five to eight children spends two cycles in I4. I5 loads
// the lane buffers, writes the child banks and hands the count-bank issue write to the completion
// unit in one cycle, only when every lane it needs has a free entry and the bank's issue slot is
// free. Configuration packets execute in I5, and FLUSH waits there until every issue write has
// landed; a timeout flush waits the same way with I5 empty.
module lane_expander
  import rte_pkg::*;
#(
  parameter int INFLIGHT = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // from I3
  input  logic i3_move,
  input  logic [3:0] i3_op,
  input  logic [CTX_W-1:0] i3_ctx,
  input  logic [SEQ_W-1:0] i3_seq,
  input  logic [3:0] i3_item,
  input  logic [TAG_W-1:0] i3_tag,
  input  logic [31:0] i3_data,
  input  logic [255:0] row,
  input  logic [27:0] parent,
  input  logic [SEQ_W-1:0] i3_oldest,
  input  logic [5:0] i3_diff,
  input  logic i3_enabled,
  output logic i4_free,

  input  logic [CONTEXTS*SEQ_W-1:0] ctx_oldest,
  input  logic [CONTEXTS-1:0] ctx_enabled,

  // child sequence numbers
  input  logic [CHILDREN*SEQ_W-1:0] child_seq,
  output logic [CTX_W-1:0] i4_ctx,
  output logic i4_second,
  output logic freeze,
  output logic i5_match,
  output logic write_fire,
  output logic [CTX_W-1:0] i5_ctx,
  output logic [CHILDREN-1:0] i5_write_mask,
  output logic [CHILDREN*SEQ_W-1:0] i5_next_seq,

  // lane buffers
  input  logic [LANES-1:0] lane_free,
  output logic [LANES-1:0] lane_push,
  output logic [LANES*128-1:0] lane_data,

  // completion unit
  output logic issue_valid,
  input  logic issue_ready,
  output logic [CTX_W-1:0] issue_ctx,
  output logic [SEQ_W-1:0] issue_seq,
  output logic [CHILDREN-1:0] issue_outstanding,
  output logic [3:0] issue_remaining,
  output logic [TAG_W-1:0] issue_tag,
  output logic issue_abort,
  input  logic issue_writes_pending,
  output logic flush_valid,
  output logic [CTX_W-1:0] flush_ctx,
  output logic load_valid,
  output logic [CTX_W-1:0] load_ctx,
  output logic [SEQ_W-1:0] load_seq,
  output logic resp_valid,
  output logic [63:0] resp_data,
  input  logic resp_ready,
  input  logic [15:0] ack_error_count,

  // status sources
  input  logic [15:0] timeout_count,
  input  logic [15:0] config_error_count,
  input  logic [15:0] timeout_setting,

  // configuration effects
  output logic cfg_enable,
  output logic cfg_load,
  output logic cfg_disable,
  output logic cfg_set_timeout,
  output logic cfg_error,
  output logic [CTX_W-1:0] cfg_ctx,
  output logic [15:0] cfg_value,

  // window timeout
  input  logic timeout_fire,
  input  logic [CTX_W-1:0] timeout_ctx,
  output logic i4_wait,
  output logic flush_pending,

  // occupancy
  output logic i4_valid,
  output logic i4_config,
  output logic i5_valid,
  output logic i5_config
);

  localparam int WINDOW_MAX = INFLIGHT - 1;

  logic [SEQ_W-1:0] oldest_of [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_oldest_view
    assign oldest_of[c] = ctx_oldest[c*SEQ_W +: SEQ_W];
  end

  // I4 register
  logic [3:0] i4_op;
  logic [SEQ_W-1:0] i4_seq;
  logic [3:0] i4_item;
  logic [TAG_W-1:0] i4_tag;
  logic [31:0] i4_data;
  logic [255:0] i4_row;
  logic [27:0] i4_parent;
  logic [SEQ_W-1:0] i4_oldest;
  logic [5:0] i4_diff;
  logic i4_enabled;
  logic i4_many;
  logic row_many;
  logic i4_move;
  logic i4_last;
  logic i4_stay;
  logic i5_free;
  logic i4_clk;

  assign i4_config = i4_valid & (i4_op != OP_SEGMENT);
  assign i4_free = ~i4_valid | (i4_move & i4_last);
  assign i4_stay = i4_valid & ~(i4_move & i4_last);
  assign freeze = i4_move & ~i4_last;

  // more than four children, counted in I3 to keep the count off the stall path
  always_comb begin
    logic [3:0] row_count;
    row_count = '0;
    for (int k = 0; k < CHILDREN; k++) begin
      row_count = row_count + {3'b000, row[32*k+CE_VALID]};
    end
    row_many = (row_count > 4'd4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      i4_valid <= 1'b0;
      i4_second <= 1'b0;
      i4_diff <= '0;
      i4_enabled <= 1'b0;
      i4_many <= 1'b0;
    end else begin
      i4_valid <= i3_move | i4_stay;
      if (i3_move) begin
        i4_many <= row_many;
        i4_second <= 1'b0;
        i4_diff <= i3_diff;
        i4_enabled <= i3_enabled & ~(timeout_fire & (timeout_ctx == i3_ctx));
      end else begin
        if (freeze) begin
          i4_second <= 1'b1;
        end
        // a stalled segment sees oldest move with one cycle of delay
        i4_diff <= i4_seq[5:0] - oldest_of[i4_ctx][5:0];
        i4_enabled <= i4_enabled & ~(timeout_fire & (timeout_ctx == i4_ctx));
      end
    end
  end

  clock_gate u_i4_gate (
    .clk(clk),
    .enable(i3_move | rst),
    .test_enable(scan_en),
    .gated_clk(i4_clk)
  );

  always_ff @(posedge i4_clk) begin
    if (rst) begin
      i4_op <= '0;
      i4_ctx <= '0;
      i4_seq <= '0;
      i4_item <= '0;
      i4_tag <= '0;
      i4_data <= '0;
      i4_row <= '0;
      i4_parent <= '0;
      i4_oldest <= '0;
    end else begin
      i4_op <= i3_op;
      i4_ctx <= i3_ctx;
      i4_seq <= i3_seq;
      i4_item <= i3_item;
      i4_tag <= i3_tag;
      i4_data <= i3_data;
      i4_row <= row;
      i4_parent <= parent;
      i4_oldest <= i3_oldest;
    end
  end

  // child windows
  logic i4_is_segment;
  logic i4_abort;
  logic [CHILDREN-1:0] child_valid;
  logic [CHILDREN-1:0] child_late;
  logic window_ok;
  logic [3:0] child_count;
  logic i4_ready;

  assign i4_is_segment = (i4_op == OP_SEGMENT);
  assign i4_abort = i4_is_segment & ~i4_second & ~i4_enabled;

  for (genvar k = 0; k < CHILDREN; k++) begin : g_window
    logic [3:0] window_m1;
    logic [3:0] limit;

    assign window_m1 = i4_row[32*k+CE_WINDOW_HI:32*k+CE_WINDOW_LO];

    // windows above INFLIGHT act as INFLIGHT
    if (INFLIGHT < 16) begin : g_clamp
      assign limit = (window_m1 > 4'(WINDOW_MAX)) ? 4'(WINDOW_MAX) : window_m1;
    end else begin : g_full
      assign limit = window_m1;
    end
    assign child_valid[k] = i4_row[32*k+CE_VALID] & i4_is_segment & ~i4_abort;
    assign child_late[k] = child_valid[k] & (i4_diff > {2'b00, limit});
  end

  assign window_ok = ~|child_late;

  always_comb begin
    child_count = '0;
    for (int k = 0; k < CHILDREN; k++) begin
      child_count = child_count + {3'b000, child_valid[k]};
    end
  end

  assign i4_ready = ~i4_is_segment | i4_second | i4_abort | window_ok;
  assign i4_last = ~i4_is_segment | i4_second | i4_abort | ~i4_many;
  assign i4_move = i4_valid & i4_ready & i5_free & ~flush_pending;
  assign i4_wait = i4_valid & i4_is_segment & ~i4_second & ~i4_abort & ~window_ok;

  // lane packing in slot order
  logic [2:0] position [CHILDREN];
  logic [LANES-1:0] pack_used;
  logic [26:0] pack_route [LANES];
  logic [2:0] pack_slot [LANES];
  logic [SEQ_W-1:0] pack_seq [LANES];

  always_comb begin
    position[0] = '0;
    for (int k = 1; k < CHILDREN; k++) begin
      position[k] = position[k-1] + {2'b00, child_valid[k-1]};
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_pack
    logic [CHILDREN-1:0] pick;

    for (genvar k = 0; k < CHILDREN; k++) begin : g_pick
      assign pick[k] = child_valid[k] & (position[k] == {i4_second, 2'(i)});
    end

    assign pack_used[i] = |pick;

    always_comb begin
      pack_route[i] = '0;
      pack_slot[i] = '0;
      pack_seq[i] = '0;
      for (int k = 0; k < CHILDREN; k++) begin
        pack_route[i] = pack_route[i] | ({27{pick[k]}} & i4_row[32*k+CE_ROUTE_LO +: CE_ROUTE_HI+1]);
        pack_slot[i] = pack_slot[i] | ({3{pick[k]}} & 3'(k));
        pack_seq[i] = pack_seq[i] | ({SEQ_W{pick[k]}} & child_seq[SEQ_W*k +: SEQ_W]);
      end
    end
  end

  // configuration results
  logic [31:0] status_value;
  logic [31:0] table_value;
  logic [31:0] cfg_result;
  logic cfg_bad;

  always_comb begin
    case (i4_item)
      4'd0: status_value = {i4_enabled, 10'd0, i4_diff[4:0], i4_seq};
      4'd1: status_value = {16'd0, i4_oldest};
      4'd2: status_value = {16'd0, ack_error_count};
      4'd3: status_value = {16'd0, timeout_count};
      4'd4: status_value = {16'd0, config_error_count};
      4'd5: status_value = {16'd0, timeout_setting};
      default: status_value = '0;
    endcase
  end

  always_comb begin
    if (i4_item[3]) begin
      table_value = {4'd0, i4_parent};
    end else begin
      table_value = i4_row[32*i4_item[2:0] +: 32];
    end
  end

  always_comb begin
    case (i4_op)
      OP_SEGMENT: cfg_bad = 1'b0;
      OP_STAGE: cfg_bad = 1'b0;
      OP_CTX_WRITE: cfg_bad = 1'b0;
      OP_CTX_READ: cfg_bad = (i4_item > 4'd8);
      OP_ENABLE: cfg_bad = i4_data[16] & (i4_diff != 6'd0);
      OP_DISABLE: cfg_bad = 1'b0;
      OP_FLUSH: cfg_bad = 1'b0;
      OP_STATUS_READ: cfg_bad = (i4_item > 4'd5);
      OP_SET_TIMEOUT: cfg_bad = 1'b0;
      default: cfg_bad = 1'b1;
    endcase
  end

  always_comb begin
    if (cfg_bad) begin
      cfg_result = '0;
    end else if (i4_op == OP_CTX_READ) begin
      cfg_result = table_value;
    end else begin
      cfg_result = status_value;
    end
  end

  // I5 register
  logic [3:0] i5_op;
  logic [SEQ_W-1:0] i5_seq;
  logic [3:0] i5_item;
  logic [TAG_W-1:0] i5_tag;
  logic [31:0] i5_data;
  logic [27:0] i5_parent;
  logic [LANES-1:0] i5_used;
  logic [26:0] i5_route [LANES];
  logic [2:0] i5_slot [LANES];
  logic [SEQ_W-1:0] i5_seq_child [LANES];
  logic i5_issue;
  logic i5_write;
  logic [CHILDREN-1:0] i5_outstanding;
  logic [3:0] i5_remaining;
  logic i5_abort;
  logic [31:0] i5_result;
  logic i5_bad;
  logic i5_exit;
  logic i5_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      i5_valid <= 1'b0;
    end else begin
      i5_valid <= i4_move | (i5_valid & ~i5_exit);
    end
  end

  clock_gate u_i5_gate (
    .clk(clk),
    .enable(i4_move | rst),
    .test_enable(scan_en),
    .gated_clk(i5_clk)
  );

  always_ff @(posedge i5_clk) begin
    if (rst) begin
      i5_op <= '0;
      i5_ctx <= '0;
      i5_seq <= '0;
      i5_item <= '0;
      i5_tag <= '0;
      i5_data <= '0;
      i5_parent <= '0;
      i5_used <= '0;
      i5_issue <= 1'b0;
      i5_write <= 1'b0;
      i5_outstanding <= '0;
      i5_remaining <= '0;
      i5_abort <= 1'b0;
      i5_write_mask <= '0;
      i5_next_seq <= '0;
      i5_result <= '0;
      i5_bad <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        i5_route[i] <= '0;
        i5_slot[i] <= '0;
        i5_seq_child[i] <= '0;
      end
    end else begin
      i5_op <= i4_op;
      i5_ctx <= i4_ctx;
      i5_seq <= i4_seq;
      i5_item <= i4_item;
      i5_tag <= i4_tag;
      i5_data <= i4_data;
      i5_parent <= i4_parent;
      i5_used <= pack_used;
      i5_issue <= i4_is_segment & ~i4_second;
      i5_write <= i4_is_segment & ~i4_second & (|child_valid);
      i5_outstanding <= child_valid;
      i5_remaining <= child_count;
      i5_abort <= i4_abort;
      i5_write_mask <= child_valid;
      i5_result <= cfg_result;
      i5_bad <= cfg_bad;
      for (int k = 0; k < CHILDREN; k++) begin
        i5_next_seq[SEQ_W*k +: SEQ_W] <= child_seq[SEQ_W*k +: SEQ_W] + 1'b1;
      end
      for (int i = 0; i < LANES; i++) begin
        i5_route[i] <= pack_route[i];
        i5_slot[i] <= pack_slot[i];
        i5_seq_child[i] <= pack_seq[i];
      end
    end
  end

  // I5 issue
  logic i5_is_segment;
  logic i5_is_read;
  logic i5_is_flush;
  logic flush_refused;
  logic lanes_ok;
  logic segment_go;
  logic config_go;
  logic config_done;
  logic config_flush;
  logic timeout_flush;
  logic [CTX_W-1:0] flush_pending_ctx;

  assign i5_is_segment = (i5_op == OP_SEGMENT);
  assign i5_is_read = (i5_op == OP_CTX_READ) | (i5_op == OP_STATUS_READ);
  assign i5_is_flush = (i5_op == OP_FLUSH);
  assign flush_refused = i5_is_flush & ctx_enabled[i5_ctx];
  assign i5_config = i5_valid & ~i5_is_segment;
  assign lanes_ok = &(~i5_used | lane_free);
  assign segment_go = lanes_ok & (~i5_issue | issue_ready);

  always_comb begin
    if (i5_is_read) begin
      config_go = resp_ready;
    end else if (i5_is_flush && !flush_refused) begin
      config_go = ~issue_writes_pending;
    end else begin
      config_go = 1'b1;
    end
  end

  assign i5_exit = i5_valid & (i5_is_segment ? segment_go : config_go);
  assign i5_free = ~i5_valid | i5_exit;

  // issue write
  assign issue_valid = i5_valid & i5_is_segment & i5_issue & lanes_ok & issue_ready;
  assign issue_ctx = i5_ctx;
  assign issue_seq = i5_seq;
  assign issue_outstanding = i5_outstanding;
  assign issue_remaining = i5_remaining;
  assign issue_tag = i5_tag;
  assign issue_abort = i5_abort;

  // lane descriptors
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_push[i] = i5_exit & i5_is_segment & i5_used[i];
    assign lane_data[128*i +: 128] = {i5_route[i], i5_parent, i5_ctx, i5_seq, i5_slot[i], i5_seq_child[i], i5_data};
  end

  // child bank write
  logic i5_write_valid;
  logic i4_writes;
  logic match_next;

  assign i5_write_valid = i5_valid & i5_is_segment & i5_write;
  assign write_fire = i5_exit & i5_is_segment & i5_write;
  assign i4_writes = i4_is_segment & ~i4_second & (|child_valid);

  // The I5-to-I4 context match is registered a cycle ahead, because it selects every child
  // sequence number of I4. The stage moves pick among compares that start early.
  always_comb begin
    if (i4_move) begin
      match_next = i4_writes & (~i3_move | (i3_ctx == i4_ctx));
    end else if (i3_move) begin
      match_next = i5_write_valid & ~i5_exit & (i3_ctx == i5_ctx);
    end else begin
      match_next = i5_write_valid & ~i5_exit & (i4_ctx == i5_ctx);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      i5_match <= 1'b0;
    end else begin
      i5_match <= match_next;
    end
  end

  // configuration effects
  assign config_done = i5_exit & ~i5_is_segment;
  assign cfg_error = config_done & (i5_bad | flush_refused);
  assign cfg_enable = config_done & (i5_op == OP_ENABLE) & ~i5_bad;
  assign cfg_load = i5_data[16];
  assign cfg_disable = config_done & (i5_op == OP_DISABLE);
  assign cfg_set_timeout = config_done & (i5_op == OP_SET_TIMEOUT);
  assign cfg_ctx = i5_ctx;
  assign cfg_value = i5_data[15:0];

  assign load_valid = cfg_enable & cfg_load;
  assign load_ctx = i5_ctx;
  assign load_seq = i5_data[15:0];

  assign resp_valid = i5_valid & i5_is_read;
  assign resp_data = {UP_RESPONSE, i5_op, i5_ctx, i5_item, 16'd0, i5_result};

  // flush, from a packet or from the window timeout
  assign config_flush = config_done & i5_is_flush & ~flush_refused;
  assign timeout_flush = flush_pending & ~i5_valid & ~issue_writes_pending;
  assign flush_valid = config_flush | timeout_flush;
  assign flush_ctx = config_flush ? i5_ctx : flush_pending_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      flush_pending_ctx <= '0;
    end else if (timeout_fire) begin
      flush_pending <= 1'b1;
      flush_pending_ctx <= timeout_ctx;
    end else if (timeout_flush) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(|(lane_push & ~lane_free)));
      assert (!(timeout_fire && flush_pending));
    end
  end

endmodule
