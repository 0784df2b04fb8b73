// In-order retire (R0 to R3). Bank results set the armed, done and aborted bitmaps of every context
// (R0). Each cycle R1 picks, in round robin, one context whose oldest slot is done and takes the run of
// up to four done slots with one aborted flag. The newest segment's tag comes from the latest completion
// of its bank when that completion is the newest segment, and otherwise from a tag read of the bank (R2),
// while R1 goes on picking other contexts. When only the oldest segment's tag is in hand, the run is cut
// to that segment and needs no tag read. A run is captured in the holding register (R3), and in that same
// cycle oldest moves past the run and its slots are freed.
module retire import rte_pkg::*; #(
  parameter int INFLIGHT = 8,
  localparam int SLOT_W = $clog2(INFLIGHT),
  localparam int WORD_W = CTX_W + SLOT_W - 3,
  localparam int WORDS = 2 ** WORD_W
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [BANKS-1:0]              result_land,
  input  logic [BANKS-1:0]              result_land_done,
  input  logic [BANKS-1:0]              result_land_abort,
  input  logic [BANKS-1:0]              result_hit,
  input  logic [BANKS-1:0][2:0]         result_hit_count,
  input  logic [BANKS-1:0]              result_complete,
  input  logic [BANKS-1:0][CTX_W-1:0]   result_ctx,
  input  logic [BANKS-1:0][SEQ_W-1:0]   result_seq,
  input  logic [BANKS-1:0][TAG_W-1:0]   result_tag,
  input  logic                          flush_valid,
  input  logic [CTX_W-1:0]              flush_ctx,
  input  logic                          load_valid,
  input  logic [CTX_W-1:0]              load_ctx,
  input  logic [SEQ_W-1:0]              load_seq,
  output logic [BANKS-1:0]              tag_request,
  output logic [WORD_W-1:0]             tag_word,
  input  logic [BANKS-1:0]              tag_valid,
  input  logic [BANKS-1:0][TAG_W-1:0]   tag_data,
  output logic                          hold_valid,
  output logic [63:0]                   hold_data,
  input  logic                          hold_taken,
  output logic [CONTEXTS*SEQ_W-1:0]     ctx_oldest,
  output logic [CONTEXTS-1:0]           ctx_oldest_done,
  output logic [BANKS-1:0][2:0]         stale_count
);

  localparam int CTX_COUNT = CONTEXTS;
  localparam int RUNS = 3;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] DATA = 2'd2;
  localparam logic [1:0] READY = 2'd3;

  function automatic logic [WORD_W-1:0] word_of(input logic [CTX_W-1:0] ctx, input logic [SLOT_W-1:0] slot);
    logic [CTX_W+SLOT_W-1:0] full;
    full = {ctx, slot};
    return WORD_W'(full >> 3);
  endfunction

  function automatic logic [3:0] window(input logic [INFLIGHT-1:0] bits, input logic [SLOT_W-1:0] start);
    logic [INFLIGHT+2:0] wrapped;
    wrapped = {bits[2:0], bits};
    return 4'(wrapped >> start);
  endfunction

  // per-context state
  logic [INFLIGHT-1:0] done [CTX_COUNT];
  logic [INFLIGHT-1:0] armed [CTX_COUNT];
  logic [SEQ_W-1:0]    oldest [CTX_COUNT];
  logic [CTX_COUNT-1:0] ready;
  logic [1:0]          run_m1 [CTX_COUNT];
  logic [CTX_COUNT-1:0] run_aborted;

  // R1 pick register and capture
  logic                r1_valid;
  logic [CTX_W-1:0]    r1_ctx;
  logic [SEQ_W-1:0]    r1_oldest;
  logic [1:0]          r1_run_m1;
  logic                r1_aborted;
  logic [CTX_COUNT-1:0] in_flight;
  logic [CTX_COUNT-1:0] chosen;
  logic                pick;
  logic                flight_clk;
  logic                capture;
  logic [CTX_W-1:0]    capture_ctx;
  logic [INFLIGHT-1:0] run_mask;
  logic [SEQ_W-1:0]    newest;
  logic [SEQ_W-1:0]    oldest_after;

  // results that change a context
  logic [BANKS-1:0] result_sets;

  assign result_sets = result_land | result_complete;

  for (genvar c = 0; c < CTX_COUNT; c++) begin : g_ctx
    logic [INFLIGHT-1:0]   set_armed;
    logic [INFLIGHT-1:0]   set_done;
    logic [INFLIGHT-1:0]   set_aborted;
    logic [INFLIGHT-1:0]   clear;
    logic [BANKS-1:0]      from_bank;
    logic                  flush_here;
    logic                  capture_here;
    logic                  load_here;
    logic                  touch;
    logic                  ctx_clk;
    logic [INFLIGHT-1:0]   done_q;
    logic [INFLIGHT-1:0]   aborted_q;
    logic [INFLIGHT-1:0]   armed_q;
    logic [SEQ_W-1:0]      oldest_q;
    logic [3:0]            done_window;
    logic [3:0]            aborted_window;
    logic                  run2;
    logic                  run3;
    logic                  run4;

    for (genvar b = 0; b < BANKS; b++) begin : g_from
      assign from_bank[b] = result_sets[b] & (result_ctx[b] == CTX_W'(c));
    end

    for (genvar k = 0; k < INFLIGHT; k++) begin : g_slot
      localparam int B = (c + k) % BANKS;
      logic here;

      // the bank of a slot is fixed, so only the slot's high bits are compared
      assign here = (result_ctx[B] == CTX_W'(c))
                    & ((result_seq[B][SLOT_W-1:0] >> 3) == (SLOT_W'(k) >> 3));
      assign set_armed[k] = here & result_land[B];
      assign set_done[k] = (here & (result_land_done[B] | (result_complete[B] & armed[c][k])))
                           | (flush_here & armed[c][k]);
      assign set_aborted[k] = (here & result_land_abort[B]) | (flush_here & armed[c][k] & ~done[c][k]);
    end

    assign flush_here = flush_valid & (flush_ctx == CTX_W'(c));
    assign capture_here = capture & (capture_ctx == CTX_W'(c));
    assign load_here = load_valid & (load_ctx == CTX_W'(c));
    assign clear = capture_here ? run_mask : '0;
    assign touch = (|from_bank) | flush_here | capture_here | load_here;

    clock_gate u_gate (
      .clk(clk),
      .enable(touch | rst),
      .test_enable(scan_en),
      .gated_clk(ctx_clk)
    );

    always_ff @(posedge ctx_clk) begin
      if (rst) begin
        done_q <= '0;
        aborted_q <= '0;
        armed_q <= '0;
        oldest_q <= '0;
      end else begin
        done_q <= (done_q | set_done) & ~clear;
        aborted_q <= (aborted_q | set_aborted) & ~clear;
        armed_q <= (armed_q | set_armed) & ~clear;
        if (capture_here) begin
          oldest_q <= oldest_after;
        end else if (load_here) begin
          oldest_q <= load_seq;
        end
      end
    end

    assign done[c] = done_q;
    assign armed[c] = armed_q;
    assign oldest[c] = oldest_q;

    // window of four slots from oldest
    assign done_window = window(done_q, oldest_q[SLOT_W-1:0]);
    assign aborted_window = window(aborted_q, oldest_q[SLOT_W-1:0]);

    assign run2 = done_window[1] & (aborted_window[1] == aborted_window[0]);
    assign run3 = run2 & done_window[2] & (aborted_window[2] == aborted_window[0]);
    assign run4 = run3 & done_window[3] & (aborted_window[3] == aborted_window[0]);
    assign run_m1[c] = run4 ? 2'd3 : (run3 ? 2'd2 : (run2 ? 2'd1 : 2'd0));
    assign run_aborted[c] = aborted_window[0];

    // a context with a run in R1 or R2 waits until its capture has moved oldest
    always_ff @(posedge flight_clk) begin
      if (rst) begin
        in_flight[c] <= 1'b0;
      end else begin
        in_flight[c] <= (in_flight[c] & ~capture_here) | (pick & chosen[c]);
      end
    end

    assign ready[c] = done_window[0] & ~in_flight[c];
    assign ctx_oldest_done[c] = done_window[0];
    assign ctx_oldest[SEQ_W*c +: SEQ_W] = oldest[c];
  end

  // stale bank results: matched acks of a slot that is not armed or already done
  for (genvar b = 0; b < BANKS; b++) begin : g_stale
    logic [WORDS-1:0] live;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      localparam int C = w >> (SLOT_W - 3);
      localparam int K = (((w % (1 << (SLOT_W - 3))) << 3) | ((b - C + 8 * BANKS) % BANKS));
      assign live[w] = armed[C][K] & ~done[C][K];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stale_count[b] <= '0;
      end else begin
        stale_count[b] <= (result_hit[b] & ~live[word_of(result_ctx[b], result_seq[b][SLOT_W-1:0])])
                          ? result_hit_count[b] : 3'd0;
      end
    end
  end

  // latest completion of each bank
  logic [BANKS-1:0]              latest_valid;
  logic [BANKS-1:0][CTX_W-1:0]   latest_ctx;
  logic [BANKS-1:0][SEQ_W-1:0]   latest_seq;
  logic [BANKS-1:0][TAG_W-1:0]   latest_tag;
  logic [BANKS-1:0]              latest_load;

  assign latest_load = result_complete | result_land_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_latest
    logic             latest_clk;
    logic             valid_q;
    logic [CTX_W-1:0] ctx_q;
    logic [SEQ_W-1:0] seq_q;
    logic [TAG_W-1:0] tag_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(latest_load[b] | rst),
      .test_enable(scan_en),
      .gated_clk(latest_clk)
    );

    always_ff @(posedge latest_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        ctx_q <= '0;
        seq_q <= '0;
        tag_q <= '0;
      end else begin
        valid_q <= 1'b1;
        ctx_q <= result_ctx[b];
        seq_q <= result_seq[b];
        tag_q <= result_tag[b];
      end
    end

    assign latest_valid[b] = valid_q;
    assign latest_ctx[b] = ctx_q;
    assign latest_seq[b] = seq_q;
    assign latest_tag[b] = tag_q;
  end

  // R1 round robin pick
  logic [CTX_COUNT-1:0] above_last;
  logic [CTX_COUNT-1:0] candidates;
  logic [CTX_COUNT-1:0] reached;
  logic [CTX_W-1:0]     last;
  logic [CTX_W-1:0]     pick_ctx;
  logic [SEQ_W-1:0]     pick_oldest;
  logic [1:0]           pick_run_m1;
  logic                 pick_aborted;

  always_comb begin
    for (int c = 0; c < CTX_COUNT; c++) begin
      above_last[c] = (CTX_W'(c) > last);
    end
    candidates = (|(ready & above_last)) ? (ready & above_last) : ready;

    // lowest candidate through a prefix OR
    reached = candidates;
    for (int step = 1; step < CTX_COUNT; step = step * 2) begin
      reached = reached | (reached << step);
    end
    chosen = candidates & ~(reached << 1);

    pick_ctx = '0;
    pick_oldest = '0;
    pick_run_m1 = '0;
    pick_aborted = 1'b0;
    for (int c = 0; c < CTX_COUNT; c++) begin
      pick_ctx = pick_ctx | (chosen[c] ? CTX_W'(c) : '0);
      pick_oldest = pick_oldest | (chosen[c] ? oldest[c] : '0);
      pick_run_m1 = pick_run_m1 | (chosen[c] ? run_m1[c] : '0);
      pick_aborted = pick_aborted | (chosen[c] & run_aborted[c]);
    end
  end

  // R1 tag in hand
  logic [SEQ_W-1:0] run_end;
  logic [2:0]       newest_bank;
  logic             newest_in_hand;
  logic [BANKS-1:0] oldest_match;
  logic             oldest_in_hand;
  logic [TAG_W-1:0] oldest_tag;
  logic             cut_now;
  logic             in_hand;
  logic [TAG_W-1:0] r1_tag;
  logic [1:0]       r1_run_m1_kept;
  logic [SEQ_W-1:0] r1_newest;
  logic [TAG_W-1:0] tag_read;

  assign run_end = r1_oldest + SEQ_W'(r1_run_m1);
  assign newest_bank = run_end[2:0] + r1_ctx[2:0];
  assign newest_in_hand = latest_valid[newest_bank] & (latest_ctx[newest_bank] == r1_ctx)
                          & (latest_seq[newest_bank] == run_end);

  // The oldest segment can only be the latest completion of its own bank, so every bank is compared
  // and no bank select is needed. This runs beside the newest compare, not after it.
  always_comb begin
    oldest_tag = '0;
    for (int b = 0; b < BANKS; b++) begin
      oldest_match[b] = latest_valid[b] & (latest_ctx[b] == r1_ctx) & (latest_seq[b] == r1_oldest);
      oldest_tag = oldest_tag | (oldest_match[b] ? latest_tag[b] : '0);
    end
  end
  assign oldest_in_hand = |oldest_match;

  // run cut to its oldest segment
  assign cut_now = ~newest_in_hand & oldest_in_hand;
  assign in_hand = newest_in_hand | oldest_in_hand;
  assign r1_tag = newest_in_hand ? latest_tag[newest_bank] : oldest_tag;
  assign r1_run_m1_kept = cut_now ? 2'd0 : r1_run_m1;
  assign r1_newest = cut_now ? r1_oldest : run_end;

  always_comb begin
    tag_request = '0;
    tag_request[newest_bank] = r1_valid & ~in_hand;
  end
  assign tag_word = word_of(r1_ctx, run_end[SLOT_W-1:0]);

  // one bank answers in each cycle, because R1 sends at most one request a cycle
  always_comb begin
    tag_read = '0;
    for (int b = 0; b < BANKS; b++) begin
      tag_read = tag_read | (tag_valid[b] ? tag_data[b] : '0);
    end
  end

  // R2 run entries
  // A run leaves R1 after one cycle. When it is not captured there, it waits in an entry: two cycles for
  // its tag read (REQUEST, DATA), then READY until captured. R1 picks at most one run a cycle and
  // captures follow every cycle with the holding register free, so at most three runs are past the pick
  // and three entries never run out.
  logic [RUNS-1:0]               wait_valid;
  logic [RUNS-1:0][1:0]          wait_phase;
  logic [RUNS-1:0][CTX_W-1:0]    wait_ctx;
  logic [RUNS-1:0][SLOT_W-1:0]   wait_oldest;
  logic [RUNS-1:0][SEQ_W-1:0]    wait_newest;
  logic [RUNS-1:0][1:0]          wait_run_m1;
  logic [RUNS-1:0]               wait_aborted;
  logic [RUNS-1:0][TAG_W-1:0]    wait_tag;
  logic [RUNS-1:0][RUNS-1:0]     older;
  logic [RUNS-1:0]               wait_wants;
  logic [RUNS-1:0]               wait_chosen;
  logic [RUNS-1:0]               wait_free;
  logic [RUNS-1:0]               wait_load;
  logic                          r1_wants;
  logic                          r1_chosen;
  logic                          r1_leaves;
  logic                          hold_free;

  always_comb begin
    for (int e = 0; e < RUNS; e++) begin
      wait_wants[e] = wait_valid[e] & ((wait_phase[e] == DATA) | (wait_phase[e] == READY));
    end
  end

  // the oldest waiting run goes first and R1 last, so no run waits for ever
  always_comb begin
    for (int e = 0; e < RUNS; e++) begin
      wait_chosen[e] = wait_wants[e];
      for (int f = 0; f < RUNS; f++) begin
        if (f != e) begin
          wait_chosen[e] = wait_chosen[e] & ~(wait_wants[f] & older[f][e]);
        end
      end
    end
  end
  assign r1_wants = r1_valid & in_hand;
  assign r1_chosen = r1_wants & ~(|wait_wants);
  assign hold_free = ~hold_valid | hold_taken;
  assign capture = hold_free & (r1_wants | (|wait_wants));
  assign r1_leaves = r1_valid & ~(capture & r1_chosen);
  assign pick = (|ready) & hold_free;

  // lowest free entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < RUNS; e++) begin
      wait_free[e] = ~wait_valid[e] & ~taken;
      taken = taken | ~wait_valid[e];
    end
  end
  assign wait_load = r1_leaves ? wait_free : '0;

  // captured run
  logic [SLOT_W-1:0] capture_oldest;
  logic [1:0]       capture_run_m1;
  logic             capture_aborted;
  logic [TAG_W-1:0] capture_tag;

  always_comb begin
    capture_ctx = r1_chosen ? r1_ctx : '0;
    capture_oldest = r1_chosen ? r1_oldest[SLOT_W-1:0] : '0;
    newest = r1_chosen ? r1_newest : '0;
    capture_run_m1 = r1_chosen ? r1_run_m1_kept : '0;
    capture_aborted = r1_chosen & r1_aborted;
    capture_tag = r1_chosen ? r1_tag : '0;
    for (int e = 0; e < RUNS; e++) begin
      capture_ctx = capture_ctx | (wait_chosen[e] ? wait_ctx[e] : '0);
      capture_oldest = capture_oldest | (wait_chosen[e] ? wait_oldest[e] : '0);
      newest = newest | (wait_chosen[e] ? wait_newest[e] : '0);
      capture_run_m1 = capture_run_m1 | (wait_chosen[e] ? wait_run_m1[e] : '0);
      capture_aborted = capture_aborted | (wait_chosen[e] & wait_aborted[e]);
      capture_tag = capture_tag | (wait_chosen[e] ? ((wait_phase[e] == DATA) ? tag_read : wait_tag[e]) : '0);
    end
  end
  assign oldest_after = newest + SEQ_W'(1);

  // slots of the run, from oldest
  always_comb begin
    logic [2*INFLIGHT-1:0] span;
    span = {{(2*INFLIGHT-4){1'b0}}, (capture_run_m1 == 2'd3), (capture_run_m1 >= 2'd2), (capture_run_m1 != 2'd0),
            1'b1};
    span = span << capture_oldest;
    run_mask = span[INFLIGHT-1:0] | span[2*INFLIGHT-1:INFLIGHT];
  end

  // R1 pick register, valid for one cycle
  logic pick_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= pick;
    end
  end

  clock_gate u_flight_gate (
    .clk(clk),
    .enable(pick | capture | rst),
    .test_enable(scan_en),
    .gated_clk(flight_clk)
  );

  clock_gate u_pick_gate (
    .clk(clk),
    .enable(pick | rst),
    .test_enable(scan_en),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (rst) begin
      last <= CTX_W'(CTX_COUNT - 1);
      r1_ctx <= '0;
      r1_oldest <= '0;
      r1_run_m1 <= '0;
      r1_aborted <= 1'b0;
    end else begin
      last <= pick_ctx;
      r1_ctx <= pick_ctx;
      r1_oldest <= pick_oldest;
      r1_run_m1 <= pick_run_m1;
      r1_aborted <= pick_aborted;
    end
  end

  // entry state and age
  for (genvar e = 0; e < RUNS; e++) begin : g_wait
    logic wait_clk;
    logic tag_clk;
    logic keep_tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        wait_valid[e] <= 1'b0;
        wait_phase[e] <= REQUEST;
      end else if (wait_load[e]) begin
        wait_valid[e] <= 1'b1;
        wait_phase[e] <= in_hand ? READY : REQUEST;
      end else if (capture & wait_chosen[e]) begin
        wait_valid[e] <= 1'b0;
      end else if (wait_valid[e]) begin
        case (wait_phase[e])
          REQUEST: wait_phase[e] <= DATA;
          default: wait_phase[e] <= READY;
        endcase
      end
    end

    clock_gate u_wait_gate (
      .clk(clk),
      .enable(wait_load[e] | rst),
      .test_enable(scan_en),
      .gated_clk(wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      if (rst) begin
        wait_ctx[e] <= '0;
        wait_oldest[e] <= '0;
        wait_newest[e] <= '0;
        wait_run_m1[e] <= '0;
        wait_aborted[e] <= 1'b0;
          end else begin
        wait_ctx[e] <= r1_ctx;
        wait_oldest[e] <= r1_oldest[SLOT_W-1:0];
        wait_newest[e] <= r1_newest;
        wait_run_m1[e] <= r1_run_m1_kept;
        wait_aborted[e] <= r1_aborted;
      end
    end

    // the tag waits in the entry while the holding register is taken
    assign keep_tag = wait_load[e] | (wait_valid[e] & (wait_phase[e] == DATA) & ~(capture & wait_chosen[e]));

    clock_gate u_tag_gate (
      .clk(clk),
      .enable(keep_tag | rst),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        wait_tag[e] <= '0;
      end else begin
        wait_tag[e] <= wait_load[e] ? r1_tag : tag_read;
      end
    end
  end

  // an entry loaded now is younger than every entry already waiting
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else begin
      for (int e = 0; e < RUNS; e++) begin
        for (int f = 0; f < RUNS; f++) begin
          if (wait_load[e]) begin
            older[e][f] <= 1'b0;
          end else if (wait_load[f]) begin
            older[e][f] <= 1'b1;
          end
        end
      end
    end
  end

  // R3 holding register
  logic hold_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= capture | (hold_valid & ~hold_taken);
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(capture | rst),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_data <= '0;
    end else begin
      hold_data <= {UP_CUMULATIVE, capture_aborted, capture_run_m1, capture_ctx, newest, 5'b0, capture_tag};
    end
  end

  // assertions stay quiet in reset and in scan test, where shifted state means nothing
  for (genvar e = 0; e < RUNS; e++) begin : g_check
    logic [2:0] entry_bank;

    assign entry_bank = wait_newest[e][2:0] + wait_ctx[e][2:0];

    tag_read_returns: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_mode !== 1'b0)
      !(wait_valid[e] && wait_phase[e] == DATA && !tag_valid[entry_bank]));
  end
  run_entry_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_mode !== 1'b0)
    !(r1_leaves && !(|wait_free)));
  hold_taken_only_when_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_mode !== 1'b0)
    !(hold_taken && !hold_valid));

endmodule
