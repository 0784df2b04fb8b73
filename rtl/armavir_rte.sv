// armavir-rte replication tree expander

// Segments in flight per context, 8 or 16 (doc/spec.rst, Parameters). A configuration that elaborates the top at
// 16 without overriding its parameter, such as the derivative armavir_rte_inflight16, defines ARMAVIR_RTE_INFLIGHT.
`ifndef ARMAVIR_RTE_INFLIGHT
`define ARMAVIR_RTE_INFLIGHT 8
`endif

module armavir_rte
  import rte_pkg::*;
#(
  parameter int INFLIGHT = `ARMAVIR_RTE_INFLIGHT
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,

  output logic up_valid,
  input  logic up_ready,
  output logic [63:0] up_data,

  output logic lane0_valid,
  input  logic lane0_ready,
  output logic [127:0] lane0_data,
  output logic lane1_valid,
  input  logic lane1_ready,
  output logic [127:0] lane1_data,
  output logic lane2_valid,
  input  logic lane2_ready,
  output logic [127:0] lane2_data,
  output logic lane3_valid,
  input  logic lane3_ready,
  output logic [127:0] lane3_data,

  input  logic ack0_valid,
  output logic ack0_ready,
  input  logic [63:0] ack0_data,
  input  logic ack1_valid,
  output logic ack1_ready,
  input  logic [63:0] ack1_data,
  input  logic ack2_valid,
  output logic ack2_ready,
  input  logic [63:0] ack2_data,
  input  logic ack3_valid,
  output logic ack3_ready,
  input  logic [63:0] ack3_data,

  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // chains are stitched in layout
  assign scan_out = '0;

  // reset
  logic sync_rst_n;
  logic [1:0] rst;
  logic port_enable;
  logic port_open;
  logic rst_segment;
  logic rst_completion;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(sync_rst_n)
  );

  reset_tree #(
    .COPIES(2)
  ) u_reset_tree (
    .clk(clk),
    .sync_rst_n(sync_rst_n),
    .rst(rst),
    .port_enable(port_enable)
  );

  assign rst_segment = rst[0];
  assign rst_completion = rst[1];

  // Every valid and ready output is masked by the synchronizer output and the port enable. The
  // handshake inputs seen by the logic are masked by the port enable alone, to keep the fan-out of
  // the asynchronous mask small. They differ only in the two edges after rst_n falls, and the
  // reset tree clears whatever the logic takes in those edges.
  assign port_open = sync_rst_n & port_enable;

  // ingress, I0 and I1
  logic in_ready_unit;
  logic i2_free;
  logic i1_move;
  logic [3:0] i1_op;
  logic [CTX_W-1:0] i1_ctx;
  logic [SEQ_W-1:0] i1_seq;
  logic [3:0] i1_item;
  logic [TAG_W-1:0] i1_tag;
  logic [31:0] i1_data;
  logic pipe_empty;
  logic pipe_config;
  logic [255:0] staging;
  logic [CONTEXTS*SEQ_W-1:0] ctx_oldest;
  logic [CONTEXTS-1:0] ctx_oldest_done;
  logic [CONTEXTS-1:0] ctx_enabled;
  logic cfg_enable;
  logic cfg_load;
  logic cfg_disable;
  logic cfg_set_timeout;
  logic cfg_error;
  logic [CTX_W-1:0] cfg_ctx;
  logic [15:0] cfg_value;
  logic i4_wait;
  logic [CTX_W-1:0] i4_ctx;
  logic flush_pending;
  logic timeout_fire;
  logic [CTX_W-1:0] timeout_ctx;
  logic [15:0] timeout_count;
  logic [15:0] config_error_count;
  logic [15:0] timeout_setting;

  assign in_ready = in_ready_unit & port_open;

  ingress_decoder #(
    .INFLIGHT(INFLIGHT)
  ) u_ingress (
    .clk(clk),
    .rst(rst_segment),
    .scan_en(scan_en),
    .in_valid(in_valid & port_enable),
    .in_ready(in_ready_unit),
    .in_data(in_data),
    .i2_free(i2_free),
    .i1_move(i1_move),
    .i1_op(i1_op),
    .i1_ctx(i1_ctx),
    .i1_seq(i1_seq),
    .i1_item(i1_item),
    .i1_tag(i1_tag),
    .i1_data(i1_data),
    .pipe_empty(pipe_empty),
    .pipe_config(pipe_config),
    .staging(staging),
    .ctx_oldest(ctx_oldest),
    .ctx_oldest_done(ctx_oldest_done),
    .ctx_enabled(ctx_enabled),
    .cfg_enable(cfg_enable),
    .cfg_load(cfg_load),
    .cfg_disable(cfg_disable),
    .cfg_set_timeout(cfg_set_timeout),
    .cfg_error(cfg_error),
    .cfg_ctx(cfg_ctx),
    .cfg_value(cfg_value),
    .i4_wait(i4_wait),
    .i4_ctx(i4_ctx),
    .flush_pending(flush_pending),
    .timeout_fire(timeout_fire),
    .timeout_ctx(timeout_ctx),
    .timeout_count(timeout_count),
    .config_error_count(config_error_count),
    .timeout_setting(timeout_setting)
  );

  // lookup, I2 and I3
  logic i2_move;
  logic child_read;
  logic [CTX_W-1:0] i2_ctx;
  logic flag_clear;
  logic i4_free;
  logic i3_move;
  logic [3:0] i3_op;
  logic [CTX_W-1:0] i3_ctx;
  logic [SEQ_W-1:0] i3_seq;
  logic [3:0] i3_item;
  logic [TAG_W-1:0] i3_tag;
  logic [31:0] i3_data;
  logic [255:0] row;
  logic [27:0] parent;
  logic [SEQ_W-1:0] i3_oldest;
  logic [5:0] i3_diff;
  logic i3_enabled;
  logic i2_valid;
  logic i2_config;
  logic i3_valid;
  logic i3_config;

  tree_lookup u_lookup (
    .clk(clk),
    .rst(rst_segment),
    .scan_en(scan_en),
    .i1_move(i1_move),
    .i1_op(i1_op),
    .i1_ctx(i1_ctx),
    .i1_seq(i1_seq),
    .i1_item(i1_item),
    .i1_tag(i1_tag),
    .i1_data(i1_data),
    .i2_free(i2_free),
    .staging(staging),
    .i2_move(i2_move),
    .child_read(child_read),
    .i2_ctx(i2_ctx),
    .flag_clear(flag_clear),
    .i4_free(i4_free),
    .i3_move(i3_move),
    .i3_op(i3_op),
    .i3_ctx(i3_ctx),
    .i3_seq(i3_seq),
    .i3_item(i3_item),
    .i3_tag(i3_tag),
    .i3_data(i3_data),
    .row(row),
    .parent(parent),
    .i3_oldest(i3_oldest),
    .i3_diff(i3_diff),
    .i3_enabled(i3_enabled),
    .ctx_oldest(ctx_oldest),
    .ctx_enabled(ctx_enabled),
    .i2_valid(i2_valid),
    .i2_config(i2_config),
    .i3_valid(i3_valid),
    .i3_config(i3_config)
  );

  // expander, I4 and I5
  logic [CHILDREN*SEQ_W-1:0] child_seq;
  logic i4_second;
  logic freeze;
  logic i5_match;
  logic write_fire;
  logic [CTX_W-1:0] i5_ctx;
  logic [CHILDREN-1:0] i5_write_mask;
  logic [CHILDREN*SEQ_W-1:0] i5_next_seq;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_push;
  logic [LANES*128-1:0] lane_push_data;
  logic issue_valid;
  logic issue_ready;
  logic [CTX_W-1:0] issue_ctx;
  logic [SEQ_W-1:0] issue_seq;
  logic [CHILDREN-1:0] issue_outstanding;
  logic [3:0] issue_remaining;
  logic [TAG_W-1:0] issue_tag;
  logic issue_abort;
  logic issue_writes_pending;
  logic flush_valid;
  logic [CTX_W-1:0] flush_ctx;
  logic load_valid;
  logic [CTX_W-1:0] load_ctx;
  logic [SEQ_W-1:0] load_seq;
  logic resp_valid;
  logic [63:0] resp_data;
  logic resp_ready;
  logic [15:0] ack_error_count;
  logic i4_valid;
  logic i4_config;
  logic i5_valid;
  logic i5_config;

  lane_expander #(
    .INFLIGHT(INFLIGHT)
  ) u_expander (
    .clk(clk),
    .rst(rst_segment),
    .scan_en(scan_en),
    .i3_move(i3_move),
    .i3_op(i3_op),
    .i3_ctx(i3_ctx),
    .i3_seq(i3_seq),
    .i3_item(i3_item),
    .i3_tag(i3_tag),
    .i3_data(i3_data),
    .row(row),
    .parent(parent),
    .i3_oldest(i3_oldest),
    .i3_diff(i3_diff),
    .i3_enabled(i3_enabled),
    .i4_free(i4_free),
    .ctx_oldest(ctx_oldest),
    .ctx_enabled(ctx_enabled),
    .child_seq(child_seq),
    .i4_ctx(i4_ctx),
    .i4_second(i4_second),
    .freeze(freeze),
    .i5_match(i5_match),
    .write_fire(write_fire),
    .i5_ctx(i5_ctx),
    .i5_write_mask(i5_write_mask),
    .i5_next_seq(i5_next_seq),
    .lane_free(lane_free),
    .lane_push(lane_push),
    .lane_data(lane_push_data),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_ctx(issue_ctx),
    .issue_seq(issue_seq),
    .issue_outstanding(issue_outstanding),
    .issue_remaining(issue_remaining),
    .issue_tag(issue_tag),
    .issue_abort(issue_abort),
    .issue_writes_pending(issue_writes_pending),
    .flush_valid(flush_valid),
    .flush_ctx(flush_ctx),
    .load_valid(load_valid),
    .load_ctx(load_ctx),
    .load_seq(load_seq),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .ack_error_count(ack_error_count),
    .timeout_count(timeout_count),
    .config_error_count(config_error_count),
    .timeout_setting(timeout_setting),
    .cfg_enable(cfg_enable),
    .cfg_load(cfg_load),
    .cfg_disable(cfg_disable),
    .cfg_set_timeout(cfg_set_timeout),
    .cfg_error(cfg_error),
    .cfg_ctx(cfg_ctx),
    .cfg_value(cfg_value),
    .timeout_fire(timeout_fire),
    .timeout_ctx(timeout_ctx),
    .i4_wait(i4_wait),
    .flush_pending(flush_pending),
    .i4_valid(i4_valid),
    .i4_config(i4_config),
    .i5_valid(i5_valid),
    .i5_config(i5_config)
  );

  assign pipe_empty = ~(i2_valid | i3_valid | i4_valid | i5_valid);
  assign pipe_config = i2_config | i3_config | i4_config | i5_config;

  // child sequence numbers
  child_window_tracker u_tracker (
    .clk(clk),
    .rst(rst_segment),
    .scan_en(scan_en),
    .i2_move(i2_move),
    .child_read(child_read),
    .i2_ctx(i2_ctx),
    .i3_move(i3_move),
    .i3_ctx(i3_ctx),
    .i4_ctx(i4_ctx),
    .i4_second(i4_second),
    .freeze(freeze),
    .flag_clear(flag_clear),
    .i5_match(i5_match),
    .write_fire(write_fire),
    .i5_ctx(i5_ctx),
    .i5_write_mask(i5_write_mask),
    .i5_next_seq(i5_next_seq),
    .child_seq(child_seq)
  );

  // lane buffers
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_valid;
  logic [127:0] lane_out [LANES];

  assign lane_ready = {lane3_ready, lane2_ready, lane1_ready, lane0_ready} & {LANES{port_enable}};

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane_buffer u_buffer (
      .clk(clk),
      .rst(rst_segment),
      .scan_en(scan_en),
      .push(lane_push[i]),
      .push_data(lane_push_data[128*i +: 128]),
      .free(lane_free[i]),
      .out_valid(lane_valid[i]),
      .out_data(lane_out[i]),
      .out_ready(lane_ready[i])
    );
  end

  assign lane0_valid = lane_valid[0] & port_open;
  assign lane1_valid = lane_valid[1] & port_open;
  assign lane2_valid = lane_valid[2] & port_open;
  assign lane3_valid = lane_valid[3] & port_open;
  assign lane0_data = lane_out[0];
  assign lane1_data = lane_out[1];
  assign lane2_data = lane_out[2];
  assign lane3_data = lane_out[3];

  // ack side
  logic ack0_ready_unit;
  logic ack1_ready_unit;
  logic ack2_ready_unit;
  logic ack3_ready_unit;
  logic up_valid_unit;

  completion_unit #(
    .INFLIGHT(INFLIGHT)
  ) u_completion (
    .clk(clk),
    .rst(rst_completion),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ack0_valid(ack0_valid & port_enable),
    .ack0_ready(ack0_ready_unit),
    .ack0_data(ack0_data),
    .ack1_valid(ack1_valid & port_enable),
    .ack1_ready(ack1_ready_unit),
    .ack1_data(ack1_data),
    .ack2_valid(ack2_valid & port_enable),
    .ack2_ready(ack2_ready_unit),
    .ack2_data(ack2_data),
    .ack3_valid(ack3_valid & port_enable),
    .ack3_ready(ack3_ready_unit),
    .ack3_data(ack3_data),
    .up_valid(up_valid_unit),
    .up_ready(up_ready & port_enable),
    .up_data(up_data),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_ctx(issue_ctx),
    .issue_seq(issue_seq),
    .issue_outstanding(issue_outstanding),
    .issue_remaining(issue_remaining),
    .issue_tag(issue_tag),
    .issue_abort(issue_abort),
    .issue_writes_pending(issue_writes_pending),
    .flush_valid(flush_valid),
    .flush_ctx(flush_ctx),
    .load_valid(load_valid),
    .load_ctx(load_ctx),
    .load_seq(load_seq),
    .ctx_oldest(ctx_oldest),
    .ctx_oldest_done(ctx_oldest_done),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .ack_error_count(ack_error_count)
  );

  assign ack0_ready = ack0_ready_unit & port_open;
  assign ack1_ready = ack1_ready_unit & port_open;
  assign ack2_ready = ack2_ready_unit & port_open;
  assign ack3_ready = ack3_ready_unit & port_open;
  assign up_valid = up_valid_unit & port_open;

endmodule
