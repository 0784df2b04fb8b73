// Packet builders, field helpers and the transaction scoreboard of the armavir_rte testbench
package rte_tb_pkg;

  import rte_pkg::*;

  // in-flight segments per context, 16 or 8; set from the count-bank macros
  // in use before the first packet
  int inflight = 16;

  // An ack that has not reached its count word this many edges after it was
  // accepted is taken as dropped. Far above the 6-cycle bound, so only a lost
  // ack reaches it.
  localparam int ACK_LIMIT = 64;

  // Count writes are allowed this many edges after rst_n falls, because the
  // reset tree reaches the pipeline by the third edge.
  localparam int RESET_GRACE = 4;

  localparam int ACK_PORTS = 4;

  // packets
  function automatic logic [127:0] packet(logic [3:0] opcode, int ctx);
    logic [127:0] word;
    word = '0;
    word[IN_OP_HI:IN_OP_LO] = opcode;
    word[IN_CTX_HI:IN_CTX_LO] = ctx[5:0];
    return word;
  endfunction

  function automatic logic [127:0] segment_packet(int ctx, logic [31:0] tag, logic [31:0] payload);
    logic [127:0] word;
    word = packet(OP_SEGMENT, ctx);
    word[IN_TAG_HI:IN_TAG_LO] = tag;
    word[31:0] = payload;
    return word;
  endfunction

  function automatic logic [127:0] stage_packet(int ctx, int pair, logic [31:0] high, logic [31:0] low);
    logic [127:0] word;
    word = packet(OP_STAGE, ctx);
    word[97:96] = pair[1:0];
    word[63:32] = high;
    word[31:0] = low;
    return word;
  endfunction

  function automatic logic [127:0] ctx_write_packet(int ctx, logic [27:0] parent);
    logic [127:0] word;
    word = packet(OP_CTX_WRITE, ctx);
    word[27:0] = parent;
    return word;
  endfunction

  function automatic logic [127:0] read_packet(logic [3:0] opcode, int ctx, int item);
    logic [127:0] word;
    word = packet(opcode, ctx);
    word[IN_ITEM_HI:IN_ITEM_LO] = item[3:0];
    return word;
  endfunction

  function automatic logic [127:0] enable_packet(int ctx, bit load, logic [15:0] first);
    logic [127:0] word;
    word = packet(OP_ENABLE, ctx);
    word[16] = load;
    word[15:0] = first;
    return word;
  endfunction

  function automatic logic [127:0] timeout_packet(logic [15:0] cycles);
    logic [127:0] word;
    word = packet(OP_SET_TIMEOUT, 0);
    word[15:0] = cycles;
    return word;
  endfunction

  function automatic logic [63:0] ack_word(int ctx, logic [15:0] seq, int child);
    logic [63:0] word;
    word = '0;
    word[ACK_CTX_HI:ACK_CTX_LO] = ctx[5:0];
    word[ACK_SEQ_HI:ACK_SEQ_LO] = seq;
    word[ACK_CHILD_HI:ACK_CHILD_LO] = child[2:0];
    return word;
  endfunction

  function automatic logic [31:0] child_entry(int window, logic [26:0] route);
    logic [31:0] entry;
    entry = '0;
    entry[CE_VALID] = 1'b1;
    entry[CE_WINDOW_HI:CE_WINDOW_LO] = 4'(window - 1);
    entry[CE_ROUTE_HI:CE_ROUTE_LO] = route;
    return entry;
  endfunction

  function automatic int bank_of(int ctx, logic [15:0] seq);
    return (int'(seq) + ctx) & 7;
  endfunction

  function automatic int word_of(int ctx, logic [15:0] seq);
    if (inflight == 16) return (ctx << 1) | int'(seq[3]);
    return ctx;
  endfunction

  function automatic int word_context(int address);
    if (inflight == 16) return address >> 1;
    return address;
  endfunction

  function automatic int segment_key(int ctx, logic [15:0] seq);
    return (ctx << 16) | int'(seq);
  endfunction

  function automatic int ack_key(int ctx, logic [15:0] seq, int child);
    return (ctx << 19) | (int'(seq) << 3) | child;
  endfunction

  function automatic int popcount8(logic [7:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += int'(bits[i]);
    return count;
  endfunction

  // scoreboard records
  typedef struct {
    int ctx;
    logic [15:0] seq;
    logic [31:0] tag;
    logic [31:0] payload;
    bit must_abort;
    bit [7:0] sent;
    bit [7:0] observed;
    bit [7:0] acked;
    int window;
    bit issue_written;
    longint issue_edge;
    bit completed;
    longint completed_edge;
    bit flushed;
    longint flush_edge;
    longint last_ack_edge;
    int last_ack_port;
    longint counted_edge[CHILDREN];
    longint admit_edge;
    int write_epoch;
    int enable_epoch;
  } segment_t;

  typedef struct {
    int ctx;
    logic [15:0] seq;
    int slot;
    logic [26:0] route;
    logic [27:0] parent;
    logic [31:0] payload;
    int write_epoch;
  } lane_expect_t;

  typedef enum int {ACK_MATCH, ACK_ERROR, ACK_MAY} ack_class_e;

  typedef struct {
    int key;
    int ctx;
    logic [15:0] seq;
    int child;
    ack_class_e kind;
    longint stamp;
    int port;
  } ack_pending_t;

  typedef struct {
    logic [3:0] opcode;
    int ctx;
    int item;
    longint stamp;
    bit check_data;
    logic [31:0] data;
    // dynamic status items
    logic [15:0] next;
    logic [15:0] oldest_low;
    bit enabled;
    bit enabled_either;
    int errors_low;
    int timeouts_low;
  } response_t;

  typedef struct {
    bit valid;
    logic [63:0] data;
  } shadow_t;

  class rte_scoreboard;

    string test_name;
    int failures;
    longint now;

    // configuration state, in stream order
    bit enabled[CONTEXTS];
    logic [15:0] next[CONTEXTS];
    logic [15:0] retired[CONTEXTS];
    logic [31:0] row[CONTEXTS][CHILDREN];
    logic [27:0] parent[CONTEXTS];
    bit row_known[CONTEXTS];
    int write_epoch[CONTEXTS];
    int enable_epoch[CONTEXTS];
    longint last_retire_edge[CONTEXTS];
    int last_run_length[CONTEXTS];
    int runs_seen[CONTEXTS];
    logic [31:0] staging[CHILDREN];
    logic [15:0] timeout_setting;
    int config_errors;

    // in-flight segments, lane expectations and child sequence numbers
    segment_t segments[int];
    int unissued[$];
    lane_expect_t lane_queue[LANES][$];
    int child_sequence[longint];

    // acks and count words
    ack_pending_t pending[$];
    shadow_t shadow[BANKS][2 * CONTEXTS];
    longint error_events[$];
    int errors_certain;
    int errors_ambiguous;
    int acks_accepted;
    int acks_counted;

    // configuration responses
    response_t responses[$];

    // window timeouts
    bit timeouts_allowed;
    int timeouts_seen;

    // reset
    bit in_reset;
    longint reset_edge;

    // latency measurement
    bit measure_latency;
    int ack_to_count_max;
    int last_ack_to_up_max;
    int ack_to_count_bound;
    int last_ack_to_up_bound;
    int up_measured;
    int last_up_cycles;
    // worst figures of each ack port and count bank pair, -1 until measured
    int pair_count_max[ACK_PORTS][BANKS];
    int pair_up_max[ACK_PORTS][BANKS];
    int retired_segments;
    int aborted_segments;

    function new(string name);
      test_name = name;
      failures = 0;
      now = 0;
      timeouts_allowed = 0;
      measure_latency = 0;
      ack_to_count_bound = 6;
      last_ack_to_up_bound = 10;
      up_measured = 0;
      last_up_cycles = 0;
      foreach (pair_count_max[p, b]) begin
        pair_count_max[p][b] = -1;
        pair_up_max[p][b] = -1;
      end
      foreach (shadow[b, w]) shadow[b][w].valid = 1'b0;
      clear();
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= 40) $display("BENCH FAIL edge %0d test %s: %s", now, test_name, message);
    endfunction

    function void note(string message);
      $display("edge %0d: %s", now, message);
    endfunction

    // Everything but the count-word shadow and the pending write check goes
    // back to its reset value; the SRAMs keep their words across a reset.
    function void clear();
      for (int c = 0; c < CONTEXTS; c++) begin
        enabled[c] = 1'b0;
        next[c] = '0;
        retired[c] = '0;
        row_known[c] = 1'b0;
        parent[c] = '0;
        for (int k = 0; k < CHILDREN; k++) row[c][k] = '0;
        write_epoch[c] = 0;
        enable_epoch[c] = 0;
        last_retire_edge[c] = -1000;
        last_run_length[c] = 0;
        runs_seen[c] = 0;
      end
      for (int k = 0; k < CHILDREN; k++) staging[k] = '0;
      timeout_setting = TIMEOUT_RESET;
      config_errors = 0;
      segments.delete();
      unissued.delete();
      for (int l = 0; l < LANES; l++) lane_queue[l].delete();
      child_sequence.delete();
      pending.delete();
      error_events.delete();
      errors_certain = 0;
      errors_ambiguous = 0;
      responses.delete();
      timeouts_seen = 0;
    endfunction

    function void reset_asserted(longint stamp);
      now = stamp;
      in_reset = 1'b1;
      reset_edge = stamp;
      clear();
    endfunction

    function void reset_released(longint stamp);
      in_reset = 1'b0;
    endfunction

    function bit live(int key);
      return segments.exists(key);
    endfunction

    function bit segment_done(int key);
      segment_t seg;
      seg = segments[key];
      return seg.completed || seg.must_abort || seg.flushed;
    endfunction

    // first segment of a context that the block cannot have retired yet
    function logic [15:0] first_not_done(int ctx);
      logic [15:0] seq;
      seq = retired[ctx];
      while (seq != next[ctx]) begin
        if (!segment_done(segment_key(ctx, seq))) return seq;
        seq = seq + 16'd1;
      end
      return seq;
    endfunction

    function void issued(int key);
      foreach (unissued[i]) begin
        if (unissued[i] == key) begin
          unissued.delete(i);
          break;
        end
      end
    endfunction

    function void add_error(longint stamp);
      errors_certain++;
      error_events.push_back(stamp);
    endfunction

    // ingress
    function void ingress(longint stamp, logic [127:0] word);
      logic [3:0] opcode;
      int ctx;
      int item;
      response_t response;
      now = stamp;
      opcode = word[IN_OP_HI:IN_OP_LO];
      ctx = int'(word[IN_CTX_HI:IN_CTX_LO]);
      item = int'(word[IN_ITEM_HI:IN_ITEM_LO]);
      if ($test$plusargs("debug_board") && opcode != OP_SEGMENT && opcode != OP_STAGE && opcode != OP_CTX_READ
          && opcode != OP_STATUS_READ)
        note($sformatf("packet opcode %h ctx %0d, enabled %0d, %0d in flight", opcode, ctx, enabled[ctx],
                       16'(next[ctx] - retired[ctx])));
      case (opcode)
        OP_SEGMENT: admit(stamp, ctx, word[IN_TAG_HI:IN_TAG_LO], word[31:0]);
        OP_STAGE: begin
          staging[2 * int'(word[97:96])] = word[31:0];
          staging[2 * int'(word[97:96]) + 1] = word[63:32];
        end
        OP_CTX_WRITE: begin
          for (int k = 0; k < CHILDREN; k++) row[ctx][k] = staging[k];
          parent[ctx] = word[27:0];
          row_known[ctx] = 1'b1;
          write_epoch[ctx]++;
        end
        OP_CTX_READ: begin
          response = new_response(opcode, ctx, item, stamp);
          if (item > 8) begin
            config_errors++;
            response.data = '0;
          end else if (item == 8) begin
            response.data = {4'b0, parent[ctx]};
            response.check_data = row_known[ctx];
          end else begin
            response.data = row[ctx][item];
            response.check_data = row_known[ctx];
          end
          responses.push_back(response);
        end
        OP_ENABLE: enable(stamp, ctx, word[16], word[15:0]);
        OP_DISABLE: enabled[ctx] = 1'b0;
        OP_FLUSH: begin
          if (enabled[ctx]) config_errors++;
          else flush(stamp, ctx);
        end
        OP_STATUS_READ: begin
          response = new_response(opcode, ctx, item, stamp);
          if (item > 5) begin
            config_errors++;
            response.data = '0;
          end else begin
            response.next = next[ctx];
            response.oldest_low = retired[ctx];
            response.enabled = enabled[ctx];
            response.enabled_either = timeouts_allowed && enabled[ctx];
            response.errors_low = 0;
            foreach (error_events[i]) if (error_events[i] <= stamp - ACK_LIMIT) response.errors_low++;
            response.timeouts_low = timeouts_seen;
            case (item)
              4: response.data = 32'(config_errors);
              5: response.data = 32'(timeout_setting);
              default: response.check_data = 1'b0;
            endcase
          end
          responses.push_back(response);
        end
        OP_SET_TIMEOUT: timeout_setting = word[15:0];
        default: config_errors++;
      endcase
    endfunction

    function response_t new_response(logic [3:0] opcode, int ctx, int item, longint stamp);
      response_t response;
      response.opcode = opcode;
      response.ctx = ctx;
      response.item = item;
      response.stamp = stamp;
      response.check_data = 1'b1;
      response.data = '0;
      response.next = '0;
      response.oldest_low = '0;
      response.enabled = 1'b0;
      response.enabled_either = 1'b0;
      response.errors_low = 0;
      response.timeouts_low = 0;
      return response;
    endfunction

    function void admit(longint stamp, int ctx, logic [31:0] tag, logic [31:0] payload);
      segment_t seg;
      int key;
      int count;
      lane_expect_t expect_entry;
      seg.ctx = ctx;
      seg.seq = next[ctx];
      seg.tag = tag;
      seg.payload = payload;
      seg.must_abort = !enabled[ctx];
      seg.sent = '0;
      seg.observed = '0;
      seg.acked = '0;
      seg.window = inflight;
      seg.issue_written = 1'b0;
      seg.issue_edge = 0;
      seg.completed = 1'b0;
      seg.completed_edge = 0;
      seg.flushed = 1'b0;
      seg.flush_edge = 0;
      seg.last_ack_edge = -1;
      seg.last_ack_port = -1;
      for (int k = 0; k < CHILDREN; k++) seg.counted_edge[k] = -1;
      seg.admit_edge = stamp;
      seg.write_epoch = write_epoch[ctx];
      seg.enable_epoch = enable_epoch[ctx];
      key = segment_key(ctx, seg.seq);
      if (segments.exists(key)) fail($sformatf("ctx %0d seq %0d admitted while its slot is still in flight", ctx, seg.seq));
      if (enabled[ctx]) begin
        if (!row_known[ctx]) fail($sformatf("bench: ctx %0d enabled with no row written since reset", ctx));
        count = 0;
        for (int k = 0; k < CHILDREN; k++) begin
          if (row[ctx][k][CE_VALID]) begin
            seg.sent[k] = 1'b1;
            if (int'(row[ctx][k][CE_WINDOW_HI:CE_WINDOW_LO]) + 1 < seg.window)
              seg.window = int'(row[ctx][k][CE_WINDOW_HI:CE_WINDOW_LO]) + 1;
            expect_entry.ctx = ctx;
            expect_entry.seq = seg.seq;
            expect_entry.slot = k;
            expect_entry.route = row[ctx][k][CE_ROUTE_HI:CE_ROUTE_LO];
            expect_entry.parent = parent[ctx];
            expect_entry.payload = payload;
            expect_entry.write_epoch = write_epoch[ctx];
            lane_queue[count % LANES].push_back(expect_entry);
            count++;
          end
        end
      end
      unissued.push_back(key);
      segments[key] = seg;
      next[ctx] = next[ctx] + 16'd1;
    endfunction

    function void enable(longint stamp, int ctx, bit load, logic [15:0] first);
      bit busy;
      bit stuck;
      if (!load) begin
        if (!enabled[ctx]) enable_epoch[ctx]++;
        enabled[ctx] = 1'b1;
        return;
      end
      busy = next[ctx] != retired[ctx];
      stuck = 1'b0;
      if (busy) begin
        logic [15:0] seq;
        seq = first_not_done(ctx);
        if (seq != next[ctx]) begin
          stuck = 1'b1;
          foreach (pending[i]) if (pending[i].ctx == ctx && pending[i].seq == seq) stuck = 1'b0;
        end
        if (!stuck) fail($sformatf("bench: ENABLE with load on ctx %0d while retire is racing it", ctx));
        config_errors++;
        return;
      end
      if (!enabled[ctx]) enable_epoch[ctx]++;
      enabled[ctx] = 1'b1;
      next[ctx] = first;
      retired[ctx] = first;
    endfunction

    function void flush(longint stamp, int ctx);
      foreach (segments[key]) begin
        if (segments[key].ctx == ctx && !segments[key].must_abort && !segments[key].completed && !segments[key].flushed) begin
          segments[key].flushed = 1'b1;
          segments[key].flush_edge = stamp;
        end
      end
      foreach (pending[i]) begin
        if (pending[i].kind == ACK_MATCH && pending[i].ctx == ctx) pending[i].kind = ACK_MAY;
      end
    endfunction

    // A window timeout is seen only in its effects: an issue write with no
    // children, a descriptor of a later segment first, or an aborted retire,
    // for a context that should be sending. The stalled segment is the
    // context's oldest one not issued yet, and it and every later unissued
    // segment of its enable period are aborted.
    function void infer_timeout(int ctx, string evidence);
      int head;
      segment_t seg;
      int stall_epoch;
      longint timeout_edge;
      if (!timeouts_allowed) begin
        fail($sformatf("ctx %0d behaves as if a window timeout fired (%s), none was expected", ctx, evidence));
      end
      if (timeout_setting == 0) fail($sformatf("ctx %0d window timeout (%s) while TIMEOUT is 0", ctx, evidence));
      head = -1;
      foreach (unissued[i]) begin
        if (segments[unissued[i]].ctx == ctx) begin
          head = unissued[i];
          break;
        end
      end
      if (head < 0) begin
        fail($sformatf("ctx %0d window timeout (%s) with no stalled segment", ctx, evidence));
        return;
      end
      seg = segments[head];
      timeout_edge = seg.admit_edge + longint'(timeout_setting);
      if (now < timeout_edge)
        fail($sformatf("window timeout on ctx %0d after %0d cycles, TIMEOUT is %0d", ctx, now - seg.admit_edge, timeout_setting));
      note($sformatf("window timeout inferred on ctx %0d at seq %0d (%s)", ctx, seg.seq, evidence));
      timeouts_seen++;
      stall_epoch = seg.enable_epoch;
      if (enable_epoch[ctx] == stall_epoch) enabled[ctx] = 1'b0;
      foreach (segments[key]) begin
        if (segments[key].ctx == ctx && !segments[key].must_abort && !segments[key].flushed && segments[key].observed != 0
            && !(segments[key].completed && segments[key].completed_edge < timeout_edge)) begin
          segments[key].flushed = 1'b1;
          segments[key].flush_edge = timeout_edge;
          for (int k = 0; k < CHILDREN; k++)
            if (segments[key].counted_edge[k] >= timeout_edge) errors_ambiguous++;
        end
      end
      foreach (unissued[i]) begin
        seg = segments[unissued[i]];
        if (seg.ctx == ctx && seg.enable_epoch == stall_epoch && seg.observed == 0 && !seg.must_abort) begin
          segments[unissued[i]].must_abort = 1'b1;
          segments[unissued[i]].sent = '0;
          for (int l = 0; l < LANES; l++)
            for (int j = lane_queue[l].size() - 1; j >= 0; j--)
              if (lane_queue[l][j].ctx == ctx && lane_queue[l][j].seq == seg.seq) lane_queue[l].delete(j);
        end
      end
      foreach (pending[i]) begin
        if (pending[i].kind == ACK_MATCH && pending[i].ctx == ctx) pending[i].kind = ACK_MAY;
      end
    endfunction

    // lanes
    function void lane(longint stamp, int index, logic [127:0] word);
      lane_expect_t expected;
      int ctx;
      logic [15:0] seq;
      int slot;
      int key;
      longint sequence_key;
      logic [15:0] child_seq;
      logic [15:0] limit;
      now = stamp;
      ctx = int'(word[72:67]);
      seq = word[66:51];
      slot = int'(word[50:48]);
      if (lane_queue[index].size() == 0) begin
        fail($sformatf("lane %0d unexpected descriptor ctx %0d seq %0d slot %0d", index, ctx, seq, slot));
        return;
      end
      expected = lane_queue[index][0];
      if (timeouts_allowed && (ctx != expected.ctx || seq !== expected.seq)
          && segments.exists(segment_key(expected.ctx, expected.seq))
          && segments[segment_key(expected.ctx, expected.seq)].observed == 0) begin
        infer_timeout(expected.ctx, $sformatf("lane %0d sends ctx %0d seq %0d first", index, ctx, seq));
        if (lane_queue[index].size() == 0) begin
          fail($sformatf("lane %0d unexpected descriptor ctx %0d seq %0d slot %0d", index, ctx, seq, slot));
          return;
        end
      end
      expected = lane_queue[index].pop_front();
      if (ctx != expected.ctx || seq !== expected.seq || slot != expected.slot) begin
        fail($sformatf("lane %0d descriptor ctx %0d seq %0d slot %0d, expected ctx %0d seq %0d slot %0d",
                       index, ctx, seq, slot, expected.ctx, expected.seq, expected.slot));
        return;
      end
      if (word[127:101] !== expected.route || word[100:73] !== expected.parent || word[31:0] !== expected.payload)
        fail($sformatf("lane %0d ctx %0d seq %0d slot %0d route %h parent %h payload %h, expected %h %h %h", index, ctx,
                       seq, slot, word[127:101], word[100:73], word[31:0], expected.route, expected.parent,
                       expected.payload));
      sequence_key = (longint'(expected.write_epoch) << 16) | longint'((ctx << 3) | slot);
      child_seq = child_sequence.exists(sequence_key) ? 16'(child_sequence[sequence_key]) : 16'd0;
      if (word[47:32] !== child_seq)
        fail($sformatf("lane %0d ctx %0d seq %0d slot %0d child sequence %0d, expected %0d", index, ctx, seq, slot,
                       word[47:32], child_seq));
      child_sequence[sequence_key] = int'(child_seq) + 1;
      // A flush may retire a segment whose descriptor still waits in a lane
      // buffer, so a descriptor can leave after its segment has retired.
      key = segment_key(ctx, seq);
      if (!segments.exists(key)) return;
      limit = first_not_done(ctx);
      if (16'(seq - limit) < 16'h8000 && 16'(seq - limit) >= 16'(segments[key].window))
        fail($sformatf("ctx %0d seq %0d sent while seq %0d is not done, window %0d", ctx, seq, limit, segments[key].window));
      segments[key].observed[slot] = 1'b1;
      issued(key);
    endfunction

    // acks
    function void ack(longint stamp, logic [63:0] word, int port);
      int ctx;
      logic [15:0] seq;
      int child;
      int key;
      int segkey;
      ack_pending_t entry;
      shadow_t word_state;
      bit repeated;
      now = stamp;
      acks_accepted++;
      ctx = int'(word[ACK_CTX_HI:ACK_CTX_LO]);
      seq = word[ACK_SEQ_HI:ACK_SEQ_LO];
      child = int'(word[ACK_CHILD_HI:ACK_CHILD_LO]);
      key = ack_key(ctx, seq, child);
      segkey = segment_key(ctx, seq);
      entry.key = key;
      entry.ctx = ctx;
      entry.seq = seq;
      entry.child = child;
      entry.stamp = stamp;
      entry.port = port;
      repeated = 1'b0;
      foreach (pending[i]) if (pending[i].key == key && pending[i].kind != ACK_ERROR) repeated = 1'b1;
      if (segments.exists(segkey)) begin
        if (segments[segkey].sent[child] && !segments[segkey].acked[child] && !repeated) begin
          segments[segkey].acked[child] = 1'b1;
          if (segments[segkey].flushed || !segments[segkey].observed[child]) entry.kind = ACK_MAY;
          else entry.kind = ACK_MATCH;
        end else begin
          entry.kind = ACK_ERROR;
        end
      end else begin
        word_state = shadow[bank_of(ctx, seq)][word_of(ctx, seq)];
        if (!repeated && word_state.valid && word_state.data[CW_SEQ_HI:CW_SEQ_LO] == seq
            && word_state.data[CW_OUTSTANDING_LO + child])
          entry.kind = ACK_MAY;
        else
          entry.kind = ACK_ERROR;
      end
      if (entry.kind == ACK_ERROR) add_error(stamp);
      if ($test$plusargs("debug_board") && entry.kind != ACK_MATCH)
        note($sformatf("ack ctx %0d seq %0d child %0d is %s", ctx, seq, child, entry.kind.name()));
      pending.push_back(entry);
    endfunction

    // count-bank writes
    function void count_write(longint stamp, int address, logic [63:0] data);
      int ctx;
      logic [15:0] seq;
      int bank;
      int key;
      shadow_t previous;
      logic [7:0] cleared;
      int found;
      longint last_edge;
      int last_port;
      now = stamp;
      ctx = word_context(address);
      seq = data[CW_SEQ_HI:CW_SEQ_LO];
      bank = bank_of(ctx, seq);
      key = segment_key(ctx, seq);
      previous = shadow[bank][address];
      shadow[bank][address].valid = 1'b1;
      shadow[bank][address].data = data;
      if (in_reset && stamp <= reset_edge + RESET_GRACE) return;
      if (in_reset) begin
        fail($sformatf("count write to word %0d at stamp %0d, %0d edges into reset", address, stamp, stamp - reset_edge));
        return;
      end
      if ($isunknown(data)) begin
        fail($sformatf("count write with unknown bits %h", data));
        return;
      end
      if (word_of(ctx, seq) != address) begin
        fail($sformatf("count write of seq %0d at word %0d, ctx %0d", seq, address, ctx));
        return;
      end
      if (data[35:32] != 4'd0) fail($sformatf("count write ctx %0d seq %0d has bits 35:32 = %h", ctx, seq, data[35:32]));

      // issue write
      if (segments.exists(key) && !segments[key].issue_written) begin
        logic [7:0] expected_bits;
        if (!segments[key].must_abort && data[CW_OUTSTANDING_HI:CW_OUTSTANDING_LO] == 8'd0
            && segments[key].sent != 8'd0 && segments[key].observed == 8'd0) begin
          infer_timeout(ctx, $sformatf("issue write of seq %0d with no children", seq));
        end
        expected_bits = segments[key].must_abort ? 8'd0 : segments[key].sent;
        if (data[CW_OUTSTANDING_HI:CW_OUTSTANDING_LO] !== expected_bits
            || int'(data[CW_REMAINING_HI:CW_REMAINING_LO]) != popcount8(expected_bits)
            || data[CW_TAG_HI:CW_TAG_LO] !== segments[key].tag)
          fail($sformatf("issue write ctx %0d seq %0d is %h, expected remaining %0d outstanding %b tag %h", ctx, seq, data,
                         popcount8(expected_bits), expected_bits, segments[key].tag));
        segments[key].issue_written = 1'b1;
        segments[key].issue_edge = stamp;
        issued(key);
        if (expected_bits == 8'd0) begin
          segments[key].completed = !segments[key].must_abort;
          segments[key].completed_edge = stamp;
        end
        return;
      end

      // ack write
      if (!previous.valid || previous.data[CW_SEQ_HI:CW_SEQ_LO] != seq) begin
        fail($sformatf("count write ctx %0d seq %0d (%h) is neither an issue write nor an ack of the word's segment",
                       ctx, seq, data));
        return;
      end
      cleared = previous.data[CW_OUTSTANDING_HI:CW_OUTSTANDING_LO] & ~data[CW_OUTSTANDING_HI:CW_OUTSTANDING_LO];
      if ((data[CW_OUTSTANDING_HI:CW_OUTSTANDING_LO] & ~previous.data[CW_OUTSTANDING_HI:CW_OUTSTANDING_LO]) != 0
          || cleared == 0
          || int'(data[CW_REMAINING_HI:CW_REMAINING_LO]) != int'(previous.data[CW_REMAINING_HI:CW_REMAINING_LO]) - popcount8(cleared)
          || data[CW_TAG_HI:CW_TAG_LO] !== previous.data[CW_TAG_HI:CW_TAG_LO]) begin
        fail($sformatf("ack write ctx %0d seq %0d is %h after %h", ctx, seq, data, previous.data));
        return;
      end
      last_edge = -1;
      last_port = -1;
      for (int child = 0; child < CHILDREN; child++) begin
        if (!cleared[child]) continue;
        found = -1;
        foreach (pending[i]) begin
          if (found < 0 && pending[i].key == ack_key(ctx, seq, child) && pending[i].kind == ACK_MATCH) found = i;
        end
        if (found < 0)
          foreach (pending[i])
            if (found < 0 && pending[i].key == ack_key(ctx, seq, child) && pending[i].kind == ACK_MAY) found = i;
        if (found < 0) begin
          fail($sformatf("count write clears child %0d of ctx %0d seq %0d with no ack for it", child, ctx, seq));
          continue;
        end
        acks_counted++;
        if (pending[found].kind == ACK_MATCH) count_latency(stamp, pending[found], bank);
        if (pending[found].stamp > last_edge) begin
          last_edge = pending[found].stamp;
          last_port = pending[found].port;
        end
        pending.delete(found);

        // A matched bit is still an error unless it lowers the count of a
        // live segment. A flushed segment is live only until the flush acts,
        // which the testbench cannot see, so a bit written from the FLUSH
        // packet's edge on may or may not count.
        if (!segments.exists(key)) begin
          add_error(stamp);
          if ($test$plusargs("debug_board")) note($sformatf("late ack ctx %0d seq %0d child %0d", ctx, seq, child));
        end else begin
          segments[key].counted_edge[child] = stamp;
          if (segments[key].flushed && stamp >= segments[key].flush_edge) errors_ambiguous++;
        end
      end
      // Nested tests, because a simulator may index the array before it
      // checks that the key exists, which adds an empty segment.
      if (data[CW_OUTSTANDING_HI:CW_OUTSTANDING_LO] == 8'd0 && segments.exists(key)) begin
        if (segments[key].issue_written && !segments[key].completed) begin
          segments[key].completed = 1'b1;
          segments[key].completed_edge = stamp;
          segments[key].last_ack_edge = last_edge;
          segments[key].last_ack_port = last_port;
        end
      end
    endfunction

    function void count_latency(longint stamp, ack_pending_t entry, int bank);
      int cycles;
      cycles = int'(stamp - entry.stamp);
      if (!measure_latency) return;
      if (cycles > ack_to_count_max) ack_to_count_max = cycles;
      if (cycles > pair_count_max[entry.port][bank]) pair_count_max[entry.port][bank] = cycles;
      if (cycles > ack_to_count_bound)
        fail($sformatf("ack ctx %0d seq %0d child %0d accepted at stamp %0d written at stamp %0d (bank %0d): %0d cycles, bound %0d",
                       entry.ctx, entry.seq, entry.child, entry.stamp, stamp, bank, cycles, ack_to_count_bound));
    endfunction

    // upstream
    function void upstream(longint stamp, logic [63:0] word);
      now = stamp;
      if (word[63:62] == UP_CUMULATIVE) cumulative(stamp, word);
      else if (word[63:62] == UP_RESPONSE) response(stamp, word);
      else fail($sformatf("upstream word %h has type %b", word, word[63:62]));
    endfunction

    function void cumulative(longint stamp, logic [63:0] word);
      int ctx;
      logic [15:0] newest;
      int length;
      bit aborted;
      logic [15:0] first;
      int key;
      bit eligible;
      ctx = int'(word[58:53]);
      newest = word[52:37];
      length = int'(word[60:59]) + 1;
      aborted = word[61];
      first = newest - 16'(length - 1);
      if (word[36:32] != 5'd0) fail($sformatf("cumulative ack %h has bits 36:32 set", word));
      if (first != retired[ctx]) begin
        fail($sformatf("cumulative ack ctx %0d seq %0d-%0d, next to retire is %0d", ctx, first, newest, retired[ctx]));
        return;
      end
      for (int i = 0; i < length; i++) begin
        key = segment_key(ctx, first + 16'(i));
        if (!segments.exists(key)) begin
          fail($sformatf("cumulative ack ctx %0d retires seq %0d, which was never admitted", ctx, first + 16'(i)));
          return;
        end
      end

      // an unexpected abort is the visible part of a window timeout
      if (aborted) begin
        for (int i = 0; i < length; i++) begin
          key = segment_key(ctx, first + 16'(i));
          if (!segments[key].must_abort && !segments[key].flushed) begin
            infer_timeout(ctx, $sformatf("aborted retire of seq %0d", first + 16'(i)));
            break;
          end
        end
      end

      for (int i = 0; i < length; i++) begin
        segment_t seg;
        key = segment_key(ctx, first + 16'(i));
        seg = segments[key];
        // Done is set at the edge that writes the count word, and pick, hold
        // and the upstream register take an edge each, so a segment retires
        // 4 edges after its issue write and its completing write at the
        // earliest. Earlier, retire may have read a tag that was not written.
        if (!seg.issue_written)
          fail($sformatf("ctx %0d seq %0d retires before its issue write has landed", ctx, seg.seq));
        else if (stamp < seg.issue_edge + 4 || (seg.completed && !seg.flushed && stamp < seg.completed_edge + 4))
          fail($sformatf("ctx %0d seq %0d retires at stamp %0d, issue write at %0d, completed at %0d", ctx, seg.seq,
                         stamp, seg.issue_edge, seg.completed ? seg.completed_edge : -1));
        if (aborted) eligible = seg.must_abort || (seg.flushed && !(seg.completed && seg.completed_edge < seg.flush_edge));
        else eligible = seg.completed && !seg.must_abort;
        if (!eligible)
          fail($sformatf("ctx %0d seq %0d retires with aborted %0d: completed %0d at %0d, flushed %0d at %0d, must abort %0d, acks %b of %b",
                         ctx, seg.seq, aborted, seg.completed, seg.completed_edge, seg.flushed, seg.flush_edge,
                         seg.must_abort, seg.acked, seg.sent));
        // The bound holds for a segment whose older segments had all
        // retired when its last ack was accepted. A run is captured in the
        // holding register two edges before its upstream transfer at the
        // earliest, so that edge is taken as the older run's retire.
        if (i == 0 && !aborted && seg.last_ack_edge >= 0 && last_retire_edge[ctx] - 2 <= seg.last_ack_edge)
          up_latency(stamp, seg);
        retired_segments++;
        if (aborted) aborted_segments++;
      end
      key = segment_key(ctx, newest);
      if (word[31:0] !== segments[key].tag)
        fail($sformatf("cumulative ack ctx %0d seq %0d tag %h, expected %h", ctx, newest, word[31:0], segments[key].tag));
      for (int i = 0; i < length; i++) segments.delete(segment_key(ctx, first + 16'(i)));
      retired[ctx] = newest + 16'd1;
      last_retire_edge[ctx] = stamp;
      last_run_length[ctx] = length;
      runs_seen[ctx]++;
    endfunction

    function void up_latency(longint stamp, segment_t seg);
      int cycles;
      if (!measure_latency) return;
      cycles = int'(stamp - seg.last_ack_edge);
      up_measured++;
      last_up_cycles = cycles;
      if (cycles > last_ack_to_up_max) last_ack_to_up_max = cycles;
      if (seg.last_ack_port >= 0 && cycles > pair_up_max[seg.last_ack_port][bank_of(seg.ctx, seg.seq)])
        pair_up_max[seg.last_ack_port][bank_of(seg.ctx, seg.seq)] = cycles;
      if (cycles > last_ack_to_up_bound)
        fail($sformatf("ctx %0d seq %0d (bank %0d) last ack at stamp %0d, upstream ack at stamp %0d: %0d cycles, bound %0d",
                       seg.ctx, seg.seq, bank_of(seg.ctx, seg.seq), seg.last_ack_edge, stamp, cycles, last_ack_to_up_bound));
    endfunction

    function void response(longint stamp, logic [63:0] word);
      response_t expected;
      logic [31:0] data;
      if (responses.size() == 0) begin
        fail($sformatf("unexpected configuration response %h", word));
        return;
      end
      expected = responses.pop_front();
      data = word[31:0];
      if (word[61:58] !== expected.opcode || int'(word[57:52]) != expected.ctx || int'(word[51:48]) != expected.item
          || word[47:32] !== 16'd0) begin
        fail($sformatf("response %h, expected opcode %h ctx %0d item %0d", word, expected.opcode, expected.ctx,
                       expected.item));
        return;
      end
      if (expected.opcode == OP_STATUS_READ && expected.item <= 3) begin
        status_check(stamp, expected, data);
        return;
      end
      if (expected.check_data && data !== expected.data)
        fail($sformatf("response opcode %h ctx %0d item %0d data %h, expected %h", expected.opcode, expected.ctx,
                       expected.item, data, expected.data));
    endfunction

    function void status_check(longint stamp, response_t expected, logic [31:0] data);
      logic [15:0] oldest_high;
      logic [15:0] oldest;
      int errors_high;
      oldest_high = first_not_done(expected.ctx);
      case (expected.item)
        0: begin
          oldest = expected.next - 16'(data[20:16]);
          if (data[15:0] !== expected.next || data[30:21] !== '0 || data[16+:5] > 5'd16
              || 16'(oldest - expected.oldest_low) > 16'(oldest_high - expected.oldest_low)
              || (!expected.enabled_either && data[31] !== expected.enabled))
            fail($sformatf("status ctx %0d item 0 is %h, expected enabled %0d next %0d oldest %0d to %0d", expected.ctx,
                           data, expected.enabled, expected.next, expected.oldest_low, oldest_high));
        end
        1: begin
          if (data[31:16] !== '0 || 16'(data[15:0] - expected.oldest_low) > 16'(oldest_high - expected.oldest_low))
            fail($sformatf("status ctx %0d oldest is %0d, expected %0d to %0d", expected.ctx, data[15:0],
                           expected.oldest_low, oldest_high));
        end
        2: begin
          errors_high = errors_certain + errors_ambiguous;
          foreach (pending[i]) if (pending[i].kind == ACK_MAY) errors_high++;
          // the counter saturates
          if (errors_high > 65535) errors_high = 65535;
          if (expected.errors_low > 65535) expected.errors_low = 65535;
          if ($test$plusargs("debug_board"))
            $display("edge %0d: ack error counter %0d, expected %0d to %0d", stamp, data[15:0], expected.errors_low, errors_high);
          if (data[31:16] !== '0 || int'(data[15:0]) < expected.errors_low || int'(data[15:0]) > errors_high)
            fail($sformatf("ack error counter is %0d, expected %0d to %0d", data[15:0], expected.errors_low,
                           errors_high));
        end
        3: begin
          if (data[31:16] !== '0 || int'(data[15:0]) < expected.timeouts_low
              || int'(data[15:0]) > timeouts_seen + int'(timeouts_allowed))
            fail($sformatf("timeout counter is %0d, expected %0d to %0d", data[15:0], expected.timeouts_low,
                           timeouts_seen + int'(timeouts_allowed)));
        end
        default: ;
      endcase
    endfunction

    // per-stamp upkeep: acks that never reached a count word
    function void tick(longint stamp);
      now = stamp;
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].stamp + ACK_LIMIT < stamp) begin
          if (pending[i].kind == ACK_MATCH)
            fail($sformatf("ack ctx %0d seq %0d child %0d accepted at stamp %0d was never counted", pending[i].ctx,
                           pending[i].seq, pending[i].child, pending[i].stamp));
          else if (pending[i].kind == ACK_MAY)
            add_error(stamp);
          pending.delete(i);
        end
      end
    endfunction

    function bit quiet();
      if (segments.size() != 0 || responses.size() != 0 || pending.size() != 0) return 1'b0;
      for (int l = 0; l < LANES; l++) if (lane_queue[l].size() != 0) return 1'b0;
      return 1'b1;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%0d segments in flight, %0d responses due, %0d acks pending, lanes %0d %0d %0d %0d",
                       segments.size(), responses.size(), pending.size(), lane_queue[0].size(), lane_queue[1].size(),
                       lane_queue[2].size(), lane_queue[3].size());
      foreach (segments[key]) begin
        text = {text, $sformatf("\n  ctx %0d seq %0d sent %b observed %b acked %b issue %0d completed %0d flushed %0d abort %0d",
                                segments[key].ctx, segments[key].seq, segments[key].sent, segments[key].observed,
                                segments[key].acked, segments[key].issue_written, segments[key].completed,
                                segments[key].flushed, segments[key].must_abort)};
        break;
      end
      return text;
    endfunction

  endclass

endpackage
