// Count bank with its request queue and read-modify-write pipeline (A2 to A5). Each cycle the arbiter
// schedules one slot: the retire tag read, the issue write (which may share the slot with a tag read) or
// the head of the ack queue, in that order. A slot scheduled at edge e reads at e, registers its new word
// in A4 at e + 1 and writes it at e + 2, so the write port always belongs to the slot of two cycles
// before. Reads take a word still in A4 or A5 from the pipeline, because the macro returns an undefined
// word when a word is read at the edge that writes it.
module count_bank import rte_pkg::*; #(
  parameter int INFLIGHT = 8,
  localparam int SLOT_W = $clog2(INFLIGHT),
  localparam int WORD_W = CTX_W + SLOT_W - 3,
  localparam int WORDS = 2 ** WORD_W
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                request_valid,
  input  logic [CTX_W-1:0]    request_ctx,
  input  logic [SEQ_W-1:0]    request_seq,
  input  logic [CHILDREN-1:0] request_children,
  output logic [1:0]          queue_count,
  output logic                queue_pop,
  input  logic                issue_load,
  input  logic [CTX_W-1:0]    issue_ctx,
  input  logic [SEQ_W-1:0]    issue_seq,
  input  logic [CHILDREN-1:0] issue_outstanding,
  input  logic [3:0]          issue_remaining,
  input  logic [TAG_W-1:0]    issue_tag,
  input  logic                issue_abort,
  output logic                issue_slot_free,
  output logic                issue_busy,
  input  logic                tag_request,
  input  logic [WORD_W-1:0]   tag_word,
  output logic                tag_valid,
  output logic [TAG_W-1:0]    tag_data,
  output logic                result_land,
  output logic                result_land_done,
  output logic                result_land_abort,
  output logic                result_hit,
  output logic [2:0]          result_hit_count,
  output logic                result_complete,
  output logic [CTX_W-1:0]    result_ctx,
  output logic [SEQ_W-1:0]    result_seq,
  output logic [TAG_W-1:0]    result_tag,
  output logic [2:0]          miss_count
);

  localparam int ENTRY_W = CTX_W + SEQ_W + CHILDREN;

  function automatic logic [WORD_W-1:0] word_of(input logic [CTX_W-1:0] ctx, input logic [SLOT_W-1:0] slot);
    logic [CTX_W+SLOT_W-1:0] full;
    full = {ctx, slot};
    return WORD_W'(full >> 3);
  endfunction

  function automatic logic [3:0] popcount(input logic [CHILDREN-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < CHILDREN; i++) begin
      total = total + {3'b0, bits[i]};
    end
    return total;
  endfunction

  // A2 request queue
  logic [ENTRY_W-1:0] queue0;
  logic [ENTRY_W-1:0] queue1;
  logic [ENTRY_W-1:0] incoming;
  logic [1:0]         queue_left;
  logic               queue_load0;
  logic               queue_load1;
  logic               queue_shift;
  logic               queue_clk0;
  logic               queue_clk1;
  logic [CTX_W-1:0]   head_ctx;
  logic [SEQ_W-1:0]   head_seq;
  logic [CHILDREN-1:0] head_children;

  assign incoming = {request_ctx, request_seq, request_children};
  assign queue_left = queue_count - {1'b0, queue_pop};
  assign queue_shift = queue_pop & (queue_count == 2'd2);
  assign queue_load0 = (request_valid & (queue_left == 2'd0)) | queue_shift;
  assign queue_load1 = request_valid & (queue_left == 2'd1);
  assign {head_ctx, head_seq, head_children} = queue0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_left + {1'b0, request_valid};
    end
  end

  clock_gate u_queue_gate0 (
    .clk(clk),
    .enable(queue_load0 | rst),
    .test_enable(scan_en),
    .gated_clk(queue_clk0)
  );

  clock_gate u_queue_gate1 (
    .clk(clk),
    .enable(queue_load1 | rst),
    .test_enable(scan_en),
    .gated_clk(queue_clk1)
  );

  always_ff @(posedge queue_clk0) begin
    if (rst) begin
      queue0 <= '0;
    end else if (queue_shift) begin
      queue0 <= queue1;
    end else begin
      queue0 <= incoming;
    end
  end

  always_ff @(posedge queue_clk1) begin
    if (rst) begin
      queue1 <= '0;
    end else begin
      queue1 <= incoming;
    end
  end

  // issue slot
  logic                slot_valid;
  logic [CTX_W-1:0]    slot_ctx;
  logic [63:0]         slot_data;
  logic                slot_abort;
  logic                slot_clk;
  logic [WORD_W-1:0]   slot_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue_load;
    end
  end

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(issue_load | rst),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot_ctx <= '0;
      slot_data <= '0;
      slot_abort <= 1'b0;
    end else begin
      slot_ctx <= issue_ctx;
      slot_data <= {issue_remaining, issue_outstanding, issue_seq, 4'b0, issue_tag};
      slot_abort <= issue_abort;
    end
  end

  assign slot_word = word_of(slot_ctx, slot_data[CW_SEQ_LO+SLOT_W-1:CW_SEQ_LO]);

  // retire tag read request
  logic              tag_pending;
  logic [WORD_W-1:0] tag_pending_word;
  logic              tag_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pending <= 1'b0;
    end else begin
      tag_pending <= tag_request;
    end
  end

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_request | rst),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      tag_pending_word <= '0;
    end else begin
      tag_pending_word <= tag_word;
    end
  end

  // arbiter
  logic              schedule_tag;
  logic              schedule_issue;
  logic              schedule_ack;
  logic              schedule_any;
  logic              read_enable;
  logic [WORD_W-1:0] head_word;
  logic [WORD_W-1:0] read_word;
  logic [WORD_W-1:0] write_word;

  assign schedule_tag = tag_pending;
  assign schedule_issue = slot_valid;
  assign schedule_ack = (queue_count != 2'd0) & ~tag_pending & ~slot_valid;
  assign schedule_any = schedule_tag | schedule_issue | schedule_ack;
  assign read_enable = schedule_tag | schedule_ack;
  assign head_word = word_of(head_ctx, head_seq[SLOT_W-1:0]);
  assign read_word = schedule_tag ? tag_pending_word : head_word;
  assign write_word = schedule_issue ? slot_word : head_word;
  assign queue_pop = schedule_ack;

  // the slot is scheduled in the cycle after it is loaded
  assign issue_slot_free = ~slot_valid | schedule_issue;

  // words that have held a segment since reset
  logic [WORDS-1:0] written;
  logic             written_clk;

  clock_gate u_written_gate (
    .clk(clk),
    .enable(schedule_issue | rst),
    .test_enable(scan_en),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written[slot_word] <= 1'b1;
    end
  end

  // A3 registers
  logic                a3_ack;
  logic                a3_issue;
  logic                a3_tag;
  logic [WORD_W-1:0]   a3_write_word;
  logic [CTX_W-1:0]    a3_ctx;
  logic [SEQ_W-1:0]    a3_seq;
  logic [CHILDREN-1:0] a3_children;
  logic [63:0]         a3_data;
  logic                a3_abort;
  logic                a3_written;
  logic                a3_from_a4;
  logic                a3_from_a5;
  logic                a3_clk;

  logic                a4_write;
  logic [WORD_W-1:0]   a4_word;
  logic [63:0]         a4_data;
  logic [63:0]         a5_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      a3_ack <= 1'b0;
      a3_issue <= 1'b0;
      a3_tag <= 1'b0;
    end else begin
      a3_ack <= schedule_ack;
      a3_issue <= schedule_issue;
      a3_tag <= schedule_tag;
    end
  end

  clock_gate u_a3_gate (
    .clk(clk),
    .enable(schedule_any | rst),
    .test_enable(scan_en),
    .gated_clk(a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    if (rst) begin
      a3_write_word <= '0;
      a3_ctx <= '0;
      a3_seq <= '0;
      a3_children <= '0;
      a3_data <= '0;
      a3_abort <= 1'b0;
      a3_written <= 1'b0;
      a3_from_a4 <= 1'b0;
      a3_from_a5 <= 1'b0;
    end else begin
      a3_write_word <= write_word;
      a3_ctx <= schedule_issue ? slot_ctx : head_ctx;
      a3_seq <= schedule_issue ? slot_data[CW_SEQ_HI:CW_SEQ_LO] : head_seq;
      a3_children <= head_children;
      a3_data <= slot_data;
      a3_abort <= slot_abort;
      a3_written <= written[read_word];
      a3_from_a4 <= (a3_ack | a3_issue) & (a3_write_word == read_word);
      a3_from_a5 <= a4_write & (a4_word == read_word);
    end
  end

  // A3 bank read and modify
  logic [63:0]         read_data;
  logic [63:0]         stored;
  logic                seq_match;
  logic [CHILDREN-1:0] hits;
  logic [CHILDREN-1:0] outstanding_next;
  logic [3:0]          remaining_next;
  logic [3:0]          hit_total;
  logic [2:0]          miss_total;
  logic                ack_write;
  logic                ack_complete;
  logic [63:0]         word_next;

  regfile_count_bank #(
    .WORDS(WORDS)
  ) u_regfile (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_word),
    .read_data(read_data),
    .write_enable(a4_write),
    .write_address(a4_word),
    .write_data(a4_data)
  );

  assign stored = (a3_from_a4 & a4_write) ? a4_data : (a3_from_a5 ? a5_data : read_data);

  assign seq_match = a3_written & (stored[CW_SEQ_HI:CW_SEQ_LO] == a3_seq);
  assign hits = seq_match ? (a3_children & stored[CW_OUTSTANDING_HI:CW_OUTSTANDING_LO]) : '0;
  assign hit_total = popcount(hits);
  // merged requests carry at most four children
  assign miss_total = 3'(popcount(a3_children & ~hits));
  assign outstanding_next = stored[CW_OUTSTANDING_HI:CW_OUTSTANDING_LO] & ~hits;
  assign remaining_next = stored[CW_REMAINING_HI:CW_REMAINING_LO] - hit_total;
  assign ack_write = a3_ack & (hits != '0);
  assign ack_complete = ack_write & (outstanding_next == '0);
  assign word_next = a3_issue ? a3_data : {remaining_next, outstanding_next, stored[CW_SEQ_HI:0]};

  assign tag_valid = a3_tag;
  assign tag_data = stored[CW_TAG_HI:CW_TAG_LO];

  // A4 registers
  logic       a4_clk;
  logic       a5_clk;
  logic       a4_land_done;
  logic       a4_land_abort;
  logic       a4_complete;
  logic [2:0] a4_hit_count;
  logic [CTX_W-1:0] a4_ctx;
  logic [SEQ_W-1:0] a4_seq;
  logic       a4_land;
  logic       a4_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      a4_write <= 1'b0;
      a4_land <= 1'b0;
      a4_hit <= 1'b0;
      a4_complete <= 1'b0;
      miss_count <= '0;
    end else begin
      a4_write <= a3_issue | ack_write;
      a4_land <= a3_issue;
      a4_hit <= ack_write;
      a4_complete <= ack_complete;
      miss_count <= a3_ack ? miss_total : 3'd0;
    end
  end

  clock_gate u_a4_gate (
    .clk(clk),
    .enable(a3_ack | a3_issue | rst),
    .test_enable(scan_en),
    .gated_clk(a4_clk)
  );

  always_ff @(posedge a4_clk) begin
    if (rst) begin
      a4_word <= '0;
      a4_data <= '0;
      a4_land_done <= 1'b0;
      a4_land_abort <= 1'b0;
      a4_hit_count <= '0;
      a4_ctx <= '0;
      a4_seq <= '0;
    end else begin
      a4_word <= a3_write_word;
      a4_data <= word_next;
      a4_land_done <= a3_abort | (a3_data[CW_REMAINING_HI:CW_REMAINING_LO] == 4'd0);
      a4_land_abort <= a3_abort;
      a4_hit_count <= hit_total[2:0];
      a4_ctx <= a3_ctx;
      a4_seq <= a3_seq;
    end
  end

  // A5 copy of the word written at this edge
  clock_gate u_a5_gate (
    .clk(clk),
    .enable(a4_write | rst),
    .test_enable(scan_en),
    .gated_clk(a5_clk)
  );

  always_ff @(posedge a5_clk) begin
    if (rst) begin
      a5_data <= '0;
    end else begin
      a5_data <= a4_data;
    end
  end

  assign result_land = a4_land;
  assign result_land_done = a4_land & a4_land_done;
  assign result_land_abort = a4_land & a4_land_abort;
  assign result_hit = a4_hit;
  assign result_hit_count = a4_hit_count;
  assign result_complete = a4_complete;
  assign result_ctx = a4_ctx;
  assign result_seq = a4_seq;
  assign result_tag = a4_data[CW_TAG_HI:CW_TAG_LO];
  assign issue_busy = slot_valid | a3_issue | a4_land;

  // quiet in reset and in scan test
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_mode !== 1'b0)
    !(request_valid && queue_left == 2'd2));
  issue_slot_never_overwritten: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_mode !== 1'b0)
    !(issue_load && !issue_slot_free));

endmodule
