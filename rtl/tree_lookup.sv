// Table address and table read stages (I2 and I3)
// I2 drives the context table, the parent table and the child banks, or writes both tables for
// CTX_WRITE. The macro read lands in I3 and is registered by I4, which also takes the context's
// oldest and enabled state read here one cycle ahead.
module tree_lookup
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // from I1
  input  logic i1_move,
  input  logic [3:0] i1_op,
  input  logic [CTX_W-1:0] i1_ctx,
  input  logic [SEQ_W-1:0] i1_seq,
  input  logic [3:0] i1_item,
  input  logic [TAG_W-1:0] i1_tag,
  input  logic [31:0] i1_data,
  output logic i2_free,

  input  logic [255:0] staging,

  // child bank access
  output logic i2_move,
  output logic child_read,
  output logic [CTX_W-1:0] i2_ctx,
  output logic flag_clear,

  // to I4
  input  logic i4_free,
  output logic i3_move,
  output logic [3:0] i3_op,
  output logic [CTX_W-1:0] i3_ctx,
  output logic [SEQ_W-1:0] i3_seq,
  output logic [3:0] i3_item,
  output logic [TAG_W-1:0] i3_tag,
  output logic [31:0] i3_data,
  output logic [255:0] row,
  output logic [27:0] parent,
  output logic [SEQ_W-1:0] i3_oldest,
  output logic [5:0] i3_diff,
  output logic i3_enabled,

  input  logic [CONTEXTS*SEQ_W-1:0] ctx_oldest,
  input  logic [CONTEXTS-1:0] ctx_enabled,

  // occupancy
  output logic i2_valid,
  output logic i2_config,
  output logic i3_valid,
  output logic i3_config
);

  // I2 register
  logic [3:0] i2_op;
  logic [SEQ_W-1:0] i2_seq;
  logic [3:0] i2_item;
  logic [TAG_W-1:0] i2_tag;
  logic [31:0] i2_data;
  logic i2_clk;
  logic i3_free;

  assign i2_move = i2_valid & i3_free;
  assign i2_free = ~i2_valid | i2_move;
  assign i2_config = i2_valid & (i2_op != OP_SEGMENT);

  always_ff @(posedge clk) begin
    if (rst) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= i1_move | (i2_valid & ~i2_move);
    end
  end

  clock_gate u_i2_gate (
    .clk(clk),
    .enable(i1_move | rst),
    .test_enable(scan_en),
    .gated_clk(i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    if (rst) begin
      i2_op <= '0;
      i2_ctx <= '0;
      i2_seq <= '0;
      i2_item <= '0;
      i2_tag <= '0;
      i2_data <= '0;
    end else begin
      i2_op <= i1_op;
      i2_ctx <= i1_ctx;
      i2_seq <= i1_seq;
      i2_item <= i1_item;
      i2_tag <= i1_tag;
      i2_data <= i1_data;
    end
  end

  // table access
  logic table_read;
  logic table_write;
  logic table_access;

  assign table_read = i2_move & ((i2_op == OP_SEGMENT) | (i2_op == OP_CTX_READ));
  assign table_write = i2_move & (i2_op == OP_CTX_WRITE);
  assign table_access = table_read | table_write;
  assign child_read = i2_move & (i2_op == OP_SEGMENT);
  assign flag_clear = table_write;

  sram_context_table u_context_table (
    .clk(clk),
    .scan_en(scan_en),
    .access(table_access),
    .write(table_write),
    .addr(i2_ctx),
    .write_data(staging),
    .read_data(row)
  );

  sram_parent_table u_parent_table (
    .clk(clk),
    .scan_en(scan_en),
    .access(table_access),
    .write(table_write),
    .addr(i2_ctx),
    .write_data(i2_data[27:0]),
    .read_data(parent)
  );

  // I3 register
  logic i3_clk;

  assign i3_move = i3_valid & i4_free;
  assign i3_free = ~i3_valid | i3_move;
  assign i3_config = i3_valid & (i3_op != OP_SEGMENT);

  always_ff @(posedge clk) begin
    if (rst) begin
      i3_valid <= 1'b0;
    end else begin
      i3_valid <= i2_move | (i3_valid & ~i3_move);
    end
  end

  clock_gate u_i3_gate (
    .clk(clk),
    .enable(i2_move | rst),
    .test_enable(scan_en),
    .gated_clk(i3_clk)
  );

  always_ff @(posedge i3_clk) begin
    if (rst) begin
      i3_op <= '0;
      i3_ctx <= '0;
      i3_seq <= '0;
      i3_item <= '0;
      i3_tag <= '0;
      i3_data <= '0;
    end else begin
      i3_op <= i2_op;
      i3_ctx <= i2_ctx;
      i3_seq <= i2_seq;
      i3_item <= i2_item;
      i3_tag <= i2_tag;
      i3_data <= i2_data;
    end
  end

  // context state for I4
  logic [SEQ_W-1:0] oldest_of [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_oldest_view
    assign oldest_of[c] = ctx_oldest[c*SEQ_W +: SEQ_W];
  end

  assign i3_oldest = oldest_of[i3_ctx];
  assign i3_diff = i3_seq[5:0] - i3_oldest[5:0];
  assign i3_enabled = ctx_enabled[i3_ctx];

endmodule
