// Child sequence numbers: eight child banks, the per-context valid flags and forwarding
// A bank word is read when a segment enters I3 and written when a segment issues from I5, so
// every issue of the same context at or after that read edge is caught in the segment's I3 and
// I4 forward registers, and one still in I5 is forwarded directly. The bank word is never used
// when a forward hit exists, because a read at the write edge returns an undefined word.
module child_window_tracker
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // lookup
  input  logic i2_move,
  input  logic child_read,
  input  logic [CTX_W-1:0] i2_ctx,
  input  logic i3_move,
  input  logic [CTX_W-1:0] i3_ctx,
  input  logic [CTX_W-1:0] i4_ctx,
  input  logic i4_second,
  input  logic freeze,

  // configuration
  input  logic flag_clear,

  // issue write from I5; i5_match says that I5 holds a writing segment of the I4 context
  input  logic i5_match,
  input  logic write_fire,
  input  logic [CTX_W-1:0] i5_ctx,
  input  logic [CHILDREN-1:0] i5_write_mask,
  input  logic [CHILDREN*SEQ_W-1:0] i5_next_seq,

  // child sequence numbers of the segment in I4
  output logic [CHILDREN*SEQ_W-1:0] child_seq
);

  // child banks
  logic [63:0] bank_word [CHILDREN];

  for (genvar k = 0; k < CHILDREN; k++) begin : g_bank
    regfile_child_bank u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(child_read),
      .read_addr(i2_ctx),
      .read_data(bank_word[k]),
      .write_enable(write_fire & i5_write_mask[k]),
      .write_addr(i5_ctx),
      .write_data({48'd0, i5_next_seq[SEQ_W*k +: SEQ_W]})
    );
  end

  // valid flags
  logic [CHILDREN-1:0] flags_of [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_flags
    logic clear_hit;
    logic set_hit;
    logic flag_clk;
    logic [CHILDREN-1:0] flag_q;

    assign clear_hit = flag_clear & (i2_ctx == CTX_W'(c));
    assign set_hit = write_fire & (i5_ctx == CTX_W'(c));

    clock_gate u_gate (
      .clk(clk),
      .enable(clear_hit | set_hit | rst),
      .test_enable(scan_en),
      .gated_clk(flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (rst || clear_hit) begin
        flag_q <= '0;
      end else begin
        flag_q <= flag_q | i5_write_mask;
      end
    end

    assign flags_of[c] = flag_q;
  end

  // I3 forward register
  logic i3_hit;
  logic i3_forward;
  logic [CHILDREN*SEQ_W-1:0] i3_forward_seq;

  assign i3_hit = write_fire & (i5_ctx == i3_ctx);

  always_ff @(posedge clk) begin
    if (rst) begin
      i3_forward <= 1'b0;
      i3_forward_seq <= '0;
    end else if (i2_move) begin
      i3_forward <= write_fire & (i5_ctx == i2_ctx);
      i3_forward_seq <= i5_next_seq;
    end else if (i3_hit) begin
      i3_forward <= 1'b1;
      i3_forward_seq <= i5_next_seq;
    end
  end

  // I4 forward register, bank words and flags
  logic i4_hit;
  logic i4_forward;
  logic [CHILDREN*SEQ_W-1:0] i4_forward_seq;
  logic [CHILDREN*SEQ_W-1:0] i4_word;
  logic [CHILDREN-1:0] i4_flags;
  logic [CHILDREN*SEQ_W-1:0] bank_seq;
  logic i4_clk;

  for (genvar k = 0; k < CHILDREN; k++) begin : g_bank_seq
    assign bank_seq[SEQ_W*k +: SEQ_W] = bank_word[k][SEQ_W-1:0];
  end

  assign i4_hit = write_fire & (i5_ctx == i4_ctx) & ~i4_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      i4_forward <= 1'b0;
      i4_forward_seq <= '0;
      i4_flags <= '0;
    end else if (i3_move) begin
      i4_forward <= i3_hit | i3_forward;
      i4_forward_seq <= i3_hit ? i5_next_seq : i3_forward_seq;
      i4_flags <= flags_of[i3_ctx];
    end else if (i4_hit) begin
      i4_forward <= 1'b1;
      i4_forward_seq <= i5_next_seq;
    end
  end

  // the second half of a segment keeps the numbers chosen for its first half
  clock_gate u_i4_gate (
    .clk(clk),
    .enable(i3_move | freeze | rst),
    .test_enable(scan_en),
    .gated_clk(i4_clk)
  );

  always_ff @(posedge i4_clk) begin
    if (rst) begin
      i4_word <= '0;
    end else if (i3_move) begin
      i4_word <= bank_seq;
    end else begin
      i4_word <= child_seq;
    end
  end

  // selection for I4
  for (genvar k = 0; k < CHILDREN; k++) begin : g_select
    always_comb begin
      if (i4_second) begin
        child_seq[SEQ_W*k +: SEQ_W] = i4_word[SEQ_W*k +: SEQ_W];
      end else if (i5_match) begin
        child_seq[SEQ_W*k +: SEQ_W] = i5_next_seq[SEQ_W*k +: SEQ_W];
      end else if (i4_forward) begin
        child_seq[SEQ_W*k +: SEQ_W] = i4_forward_seq[SEQ_W*k +: SEQ_W];
      end else if (i4_flags[k]) begin
        child_seq[SEQ_W*k +: SEQ_W] = i4_word[SEQ_W*k +: SEQ_W];
      end else begin
        child_seq[SEQ_W*k +: SEQ_W] = '0;
      end
    end
  end

endmodule
