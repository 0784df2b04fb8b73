// Ingress skid buffer, decode and admission (I0 and I1), with the per-context next and enabled
// state, the staging register, the configuration counters and the window timeout.
// The packet at the skid head reads next and oldest of its context one cycle before it enters
// I1, and a segment of the same context leaving I1 in that cycle forwards its incremented number.
// A configuration packet leaves I1 only into an empty I2..I5, and nothing follows it into I2
// until it has left I5.
module ingress_decoder
  import rte_pkg::*;
#(
  parameter int INFLIGHT = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // ingress port, valid masked by the port enable
  input  logic in_valid,
  output logic in_ready,
  // bits 117 to 100 belong to no packet field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // I1 to I2
  input  logic i2_free,
  output logic i1_move,
  output logic [3:0] i1_op,
  output logic [CTX_W-1:0] i1_ctx,
  output logic [SEQ_W-1:0] i1_seq,
  output logic [3:0] i1_item,
  output logic [TAG_W-1:0] i1_tag,
  output logic [31:0] i1_data,

  // occupancy of I2..I5
  input  logic pipe_empty,
  input  logic pipe_config,

  output logic [255:0] staging,

  // per-context state
  input  logic [CONTEXTS*SEQ_W-1:0] ctx_oldest,
  input  logic [CONTEXTS-1:0] ctx_oldest_done,
  output logic [CONTEXTS-1:0] ctx_enabled,

  // configuration effects from I5
  input  logic cfg_enable,
  input  logic cfg_load,
  input  logic cfg_disable,
  input  logic cfg_set_timeout,
  input  logic cfg_error,
  input  logic [CTX_W-1:0] cfg_ctx,
  input  logic [15:0] cfg_value,

  // window timeout
  input  logic i4_wait,
  input  logic [CTX_W-1:0] i4_ctx,
  input  logic flush_pending,
  output logic timeout_fire,
  output logic [CTX_W-1:0] timeout_ctx,

  // counters and settings
  output logic [15:0] timeout_count,
  output logic [15:0] config_error_count,
  output logic [15:0] timeout_setting
);

  // low bits of next and oldest are enough for the window checks
  localparam int DIFF_W = 6;

  // context state views
  logic [SEQ_W-1:0] oldest_of [CONTEXTS];
  logic [SEQ_W-1:0] next_of [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_oldest_view
    assign oldest_of[c] = ctx_oldest[c*SEQ_W +: SEQ_W];
  end

  // I0 skid buffer
  logic head_valid;
  logic spare_valid;
  // the skid keeps only the bits that some packet uses
  localparam int KEEP_W = 110;

  logic [KEEP_W-1:0] in_keep;
  logic [KEEP_W-1:0] head_data;
  logic [KEEP_W-1:0] spare_data;
  logic in_ready_q;
  logic push;
  logic pop;
  logic head_load;
  logic spare_load;
  logic spare_valid_next;
  logic head_clk;
  logic spare_clk;
  logic i1_free;

  assign in_keep = {in_data[IN_OP_HI:IN_OP_LO], in_data[IN_CTX_HI:IN_CTX_LO], in_data[IN_ITEM_HI:IN_ITEM_LO], in_data[IN_TAG_HI:IN_TAG_LO], in_data[63:0]};
  assign in_ready = in_ready_q;
  assign push = in_valid & in_ready_q;
  assign pop = head_valid & i1_free;
  assign head_load = pop | (push & ~head_valid);
  assign spare_load = push & head_valid & (~pop | spare_valid);
  assign spare_valid_next = spare_load | (spare_valid & ~pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      head_valid <= pop ? (spare_valid | push) : (head_valid | push);
      spare_valid <= spare_valid_next;
      in_ready_q <= ~spare_valid_next;
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_data <= '0;
    end else begin
      head_data <= spare_valid ? spare_data : in_keep;
    end
  end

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
      spare_data <= in_keep;
    end
  end

  // I1 packet register
  logic i1_valid;
  logic [63:0] i1_data_full;
  logic [SEQ_W-1:0] next_here;
  logic [DIFF_W-1:0] oldest_here;
  logic [CTX_W-1:0] head_ctx;
  logic i1_clk;

  logic [3:0] head_op;
  logic [3:0] head_item;
  logic [TAG_W-1:0] head_tag;
  logic [63:0] head_low;

  assign head_op = head_data[109:106];
  assign head_ctx = head_data[105:100];
  assign head_item = head_data[99:96];
  assign head_tag = head_data[95:64];
  assign head_low = head_data[63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= pop | (i1_valid & ~i1_move);
    end
  end

  clock_gate u_i1_gate (
    .clk(clk),
    .enable(pop | rst),
    .test_enable(scan_en),
    .gated_clk(i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    if (rst) begin
      i1_op <= '0;
      i1_ctx <= '0;
      i1_item <= '0;
      i1_tag <= '0;
      i1_data_full <= '0;
    end else begin
      i1_op <= head_op;
      i1_ctx <= head_ctx;
      i1_item <= head_item;
      i1_tag <= head_tag;
      i1_data_full <= head_low;
    end
  end

  assign i1_data = i1_data_full[31:0];
  assign i1_seq = next_here;

  // I1 admission
  logic i1_is_segment;
  logic [DIFF_W-1:0] in_flight;
  logic window_open;
  logic i1_ok;
  logic admit;
  logic [SEQ_W-1:0] next_after;
  logic load_now;
  logic load_head;
  logic load_here;

  assign i1_is_segment = (i1_op == OP_SEGMENT);
  assign in_flight = next_here[DIFF_W-1:0] - oldest_here;
  assign window_open = (in_flight < DIFF_W'(INFLIGHT));
  assign i1_ok = i1_is_segment ? (window_open & ~pipe_config) : pipe_empty;
  assign i1_move = i1_valid & i2_free & i1_ok;
  assign i1_free = ~i1_valid | i1_move;
  assign admit = i1_move & i1_is_segment;
  assign next_after = next_here + 1'b1;

  // an ENABLE with load is forwarded because the arrays change at the same edge
  assign load_now = cfg_enable & cfg_load;
  assign load_head = load_now & (cfg_ctx == head_ctx);
  assign load_here = load_now & (cfg_ctx == i1_ctx);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_here <= '0;
      oldest_here <= '0;
    end else if (pop) begin
      if (admit && (i1_ctx == head_ctx)) begin
        next_here <= next_after;
      end else if (load_head) begin
        next_here <= cfg_value;
      end else begin
        next_here <= next_of[head_ctx];
      end
      oldest_here <= load_head ? cfg_value[DIFF_W-1:0] : oldest_of[head_ctx][DIFF_W-1:0];
    end else begin
      if (load_here) begin
        next_here <= cfg_value;
      end
      oldest_here <= load_here ? cfg_value[DIFF_W-1:0] : oldest_of[i1_ctx][DIFF_W-1:0];
    end
  end

  // staging register
  for (genvar p = 0; p < 4; p++) begin : g_staging
    logic stage_hit;
    logic stage_clk;
    logic [63:0] stage_q;

    assign stage_hit = i1_move & (i1_op == OP_STAGE) & (i1_item[1:0] == 2'(p));

    clock_gate u_gate (
      .clk(clk),
      .enable(stage_hit | rst),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (rst) begin
        stage_q <= '0;
      end else begin
        stage_q <= i1_data_full;
      end
    end

    assign staging[64*p +: 64] = stage_q;
  end

  // per-context next and enabled
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic admit_hit;
    logic config_hit;
    logic timeout_hit;
    logic state_clk;
    logic [SEQ_W-1:0] next_q;
    logic enabled_q;

    assign admit_hit = admit & (i1_ctx == CTX_W'(c));
    assign config_hit = (cfg_enable | cfg_disable) & (cfg_ctx == CTX_W'(c));
    assign timeout_hit = timeout_fire & (timeout_ctx == CTX_W'(c));

    clock_gate u_gate (
      .clk(clk),
      .enable(admit_hit | config_hit | timeout_hit | rst),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        next_q <= '0;
        enabled_q <= 1'b0;
      end else begin
        if (admit_hit) begin
          next_q <= next_after;
        end else if (config_hit && cfg_enable && cfg_load) begin
          next_q <= cfg_value;
        end
        if (timeout_hit || (config_hit && cfg_disable)) begin
          enabled_q <= 1'b0;
        end else if (config_hit && cfg_enable) begin
          enabled_q <= 1'b1;
        end
      end
    end

    assign next_of[c] = next_q;
    assign ctx_enabled[c] = enabled_q;
  end

  // window timeout
  // The wait is sampled into registers and counted one cycle later, which keeps the oldest-done
  // lookup off the stall path.
  logic i1_wait;
  logic wait_now;
  logic wait_stage_now;
  logic [CTX_W-1:0] wait_ctx_now;
  logic wait_q;
  logic wait_stage_q;
  logic [CTX_W-1:0] wait_ctx_q;
  logic [15:0] wait_count;
  logic same_wait;
  logic counting;

  assign i1_wait = i1_valid & i1_is_segment & ~window_open & ~pipe_config;
  assign wait_now = i4_wait | i1_wait;
  assign wait_stage_now = i4_wait;
  assign wait_ctx_now = i4_wait ? i4_ctx : i1_ctx;
  assign same_wait = wait_now & wait_q & (wait_stage_now == wait_stage_q) & (wait_ctx_now == wait_ctx_q);
  assign counting = same_wait & ~ctx_oldest_done[wait_ctx_q] & ~flush_pending & (timeout_setting != 16'd0);
  assign timeout_fire = counting & ((wait_count + 16'd1) == timeout_setting);
  assign timeout_ctx = wait_ctx_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_q <= 1'b0;
      wait_stage_q <= 1'b0;
      wait_ctx_q <= '0;
      wait_count <= '0;
    end else begin
      wait_q <= wait_now;
      wait_stage_q <= wait_stage_now;
      wait_ctx_q <= wait_ctx_now;
      if (!same_wait || timeout_fire) begin
        wait_count <= '0;
      end else if (counting) begin
        wait_count <= wait_count + 16'd1;
      end
    end
  end

  // counters and settings
  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_count <= '0;
      config_error_count <= '0;
      timeout_setting <= TIMEOUT_RESET;
    end else begin
      if (timeout_fire && (timeout_count != 16'hffff)) begin
        timeout_count <= timeout_count + 16'd1;
      end
      if (cfg_error && (config_error_count != 16'hffff)) begin
        config_error_count <= config_error_count + 16'd1;
      end
      if (cfg_set_timeout) begin
        timeout_setting <= cfg_value;
      end
    end
  end

endmodule
