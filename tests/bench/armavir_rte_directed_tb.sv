// Directed runs of armavir_rte on the top contexts and slots, on the locked bench's models and scoreboard
package rte_directed_pkg;

  import rte_pkg::*;
  import rte_tb_pkg::*;
  import rte_env_pkg::*;

  // The locked environment drives the ports, models the children and checks every lane descriptor,
  // count write, cumulative ack and status word. These runs add their own sequences and stop through
  // finish_run below, which also ends the simulation with a failure status.
  class rte_directed_env extends rte_env;

    localparam int WAIT_LIMIT = 600;

    function new(virtual rte_tb_if bus_handle, string name, int run_seed, real period);
      super.new(bus_handle, name, run_seed, period);
      watchdog_cycles = 30000;
    endfunction

    task finish_run();
      if (board.failures == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL: %0d checks failed in test %s", board.failures, test_name);
        $fatal(1, "test %s failed", test_name);
      end
    endtask

    task watchdog();
      while (edge_count <= watchdog_cycles) @(posedge bus.clk);
      fail($sformatf("watchdog: %0d cycles; %s", watchdog_cycles, board.describe()));
      finish_run();
    endtask

    // run dispatch
    task run();
      fork
        count_edges();
        monitor();
        watchdog();
      join_none
      power_on();
      case (test_name)
        "shared_banks": test_shared_banks();
        "late_acks": test_late_acks();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      closing_checks();
      finish_run();
    endtask

    // waits
    function bit issue_landed(int ctx, logic [15:0] seq);
      int key;
      key = segment_key(ctx, seq);
      if (!board.segments.exists(key)) return 1'b0;
      return board.segments[key].issue_written && board.segments[key].observed == board.segments[key].sent;
    endfunction

    task wait_landed(int ctx, logic [15:0] seq);
      longint start;
      start = edge_count;
      while (!issue_landed(ctx, seq)) begin
        @(posedge bus.clk);
        if (edge_count - start > WAIT_LIMIT) begin
          fail($sformatf("ctx %0d seq %0d not sent and written in %0d cycles; %s", ctx, seq, WAIT_LIMIT,
                         board.describe()));
          finish_run();
        end
      end
    endtask

    task wait_retired(int ctx, logic [15:0] seq);
      longint start;
      start = edge_count;
      while (16'(board.retired[ctx] - seq - 16'd1) >= 16'd32768) begin
        @(posedge bus.clk);
        if (edge_count - start > WAIT_LIMIT) begin
          fail($sformatf("ctx %0d seq %0d did not retire in %0d cycles; %s", ctx, seq, WAIT_LIMIT, board.describe()));
          finish_run();
        end
      end
    endtask

    task wait_counted();
      longint start;
      start = edge_count;
      while (!acks_idle() || board.pending.size() != 0) begin
        @(posedge bus.clk);
        if (edge_count - start > WAIT_LIMIT) begin
          fail($sformatf("acks not counted in %0d cycles; %s", WAIT_LIMIT, board.describe()));
          finish_run();
        end
      end
    endtask

    // Idle, then past the scoreboard's ack limit, so that every error is settled.
    task drain(int limit = 5000);
      longint start;
      start = edge_count;
      while (!(ingress_queue.size() == 0 && !bus.in_valid && acks_idle() && board.quiet())) begin
        @(posedge bus.clk);
        if (edge_count - start > limit) begin
          fail($sformatf("block did not drain in %0d cycles; %s", limit, board.describe()));
          finish_run();
        end
      end
      cycles(ACK_LIMIT + 8);
    endtask

    // counters once idle
    task closing_checks();
      drain();
      for (int item = 2; item <= 5; item++) send(read_packet(OP_STATUS_READ, 0, item));
      drain();
      $display("test %s: %0d segments retired (%0d aborted), %0d acks accepted, %0d counted, %0d ack errors",
               test_name, board.retired_segments, board.aborted_segments, board.acks_accepted, board.acks_counted,
               board.errors_certain);
    endtask

    function int child_slots(logic [31:0] entries[CHILDREN], output int slots[$]);
      slots.delete();
      for (int k = 0; k < CHILDREN; k++) if (entries[k][CE_VALID]) slots.push_back(k);
      return slots.size();
    endfunction

    // Contexts eight apart share every count bank, each in a word of its own, and the top 16 contexts hold
    // the highest word of every bank. Both acks of a sequence number wait until both issue writes have
    // landed, so each word is read after the other context's write to its bank.
    task test_shared_banks();
      logic [31:0] entries[CHILDREN];
      int slots[$];
      int child[CONTEXTS];
      int first_ctx;
      int second_ctx;
      logic [15:0] first;
      logic [15:0] seq_a;
      logic [15:0] seq_b;

      // one child per context
      for (int ctx = CONTEXTS - 2 * BANKS; ctx < CONTEXTS; ctx++) begin
        make_tree(ctx, 1, inflight, (ctx * 3) % CHILDREN, entries);
        configure(ctx, entries, 28'(28'h0b00000 + ctx * 613), 1'b0);
        void'(child_slots(entries, slots));
        child[ctx] = slots[0];
        set_children(ctx, CHILD_SILENT);
      end
      drain();

      // pairs, each issue order
      for (int pass = 0; pass < 2; pass++) begin
        for (int ctx = CONTEXTS - BANKS; ctx < CONTEXTS; ctx++) begin
          first_ctx = pass == 0 ? ctx : ctx - BANKS;
          second_ctx = pass == 0 ? ctx - BANKS : ctx;
          first = 16'(16'h3000 + pass * 16'h2000 + (ctx % BANKS) * 16'h100);
          send(enable_packet(first_ctx, 1'b1, first));
          send(enable_packet(second_ctx, 1'b1, first));
          for (int i = 0; i < inflight; i++) begin
            seq_a = first + 16'(i);
            seq_b = first + 16'(i);
            segments(first_ctx, 1, 100 * pass + i);
            segments(second_ctx, 1, 100 * pass + i);
            if (bank_of(first_ctx, seq_a) != bank_of(second_ctx, seq_b)
                || word_of(first_ctx, seq_a) == word_of(second_ctx, seq_b))
              fail($sformatf("bench: ctx %0d seq %0d and ctx %0d seq %0d do not share a bank", first_ctx, seq_a,
                             second_ctx, seq_b));
            wait_landed(first_ctx, seq_a);
            wait_landed(second_ctx, seq_b);
            send_ack(i % 4, first_ctx, seq_a, child[first_ctx], edge_count + 2);
            send_ack((i + 1) % 4, second_ctx, seq_b, child[second_ctx], edge_count + 2 + i % 2);
            wait_retired(first_ctx, seq_a);
            wait_retired(second_ctx, seq_b);
          end
          send(read_packet(OP_STATUS_READ, first_ctx, 0));
          send(read_packet(OP_STATUS_READ, second_ctx, 1));
        end
        drain();
      end
    endtask

    // Late acks complete flushed count words after retire has cleared the slots' armed bits, so they count
    // one error a child bit and set no done bit. The next window starts at the top slot and wraps, and none
    // of its segments may retire before its own acks.
    task test_late_acks();
      int contexts[] = '{40, 47, 48, 49, 56, 63};
      logic [31:0] entries[CHILDREN];
      int slots[$];
      int ctx;
      logic [15:0] first;
      logic [15:0] reload;
      logic [15:0] seq;
      int errors_start;
      int late;

      foreach (contexts[j]) begin
        // full window, children silent
        ctx = contexts[j];
        make_tree(ctx, 2, inflight, j + 2, entries);
        configure(ctx, entries, 28'(28'h0c00000 + ctx * 419), 1'b0);
        void'(child_slots(entries, slots));
        set_children(ctx, CHILD_SILENT);
        first = 16'(16'h8000 + ctx * 32);
        send(enable_packet(ctx, 1'b1, first));
        segments(ctx, inflight, 0);
        wait_landed(ctx, first + 16'(inflight - 1));

        // partial acks before the flush
        for (int i = 0; i < inflight; i++) begin
          seq = first + 16'(i);
          if (i < 2) foreach (slots[n]) send_ack((i + n) % 4, ctx, seq, slots[n], edge_count + 2 + n);
          else if (i % 2 == 0) send_ack(i % 4, ctx, seq, slots[0], edge_count + 2);
        end
        wait_retired(ctx, first + 16'd1);
        wait_counted();
        cycles(12);
        expect_value($sformatf("ctx %0d oldest before the flush", ctx), board.retired[ctx], first + 16'd2);

        // disable and flush
        send(packet(OP_DISABLE, ctx));
        send(packet(OP_FLUSH, ctx));
        send(read_packet(OP_STATUS_READ, ctx, 0));
        send(read_packet(OP_STATUS_READ, ctx, 1));
        wait_retired(ctx, first + 16'(inflight - 1));
        drain();

        // late acks to flushed words
        errors_start = board.errors_certain;
        late = 0;
        for (int i = 2; i < inflight; i++) begin
          seq = first + 16'(i);
          foreach (slots[n]) begin
            if (n == 0 && i % 2 == 0) continue;
            send_ack(late % 4, ctx, seq, slots[n], edge_count + 2 + late / 4);
            late++;
          end
        end
        drain();
        expect_value($sformatf("ctx %0d errors from late acks", ctx), board.errors_certain - errors_start, late);
        expect_value($sformatf("ctx %0d segments left after the late acks", ctx),
                     16'(board.next[ctx] - board.retired[ctx]), 0);
        send(read_packet(OP_STATUS_READ, ctx, 2));
        send(read_packet(OP_STATUS_READ, ctx, 0));
        drain();

        // wrapped window, acked in order
        reload = first + 16'(3 * inflight - 1);
        send(enable_packet(ctx, 1'b1, reload));
        segments(ctx, inflight, 200);
        wait_landed(ctx, reload + 16'(inflight - 1));
        for (int i = 0; i < inflight; i++) begin
          seq = reload + 16'(i);
          foreach (slots[n]) send_ack((i + n) % 4, ctx, seq, slots[n], edge_count + 2 + 2 * n);
          wait_retired(ctx, seq);
          cycles(6);
          expect_value($sformatf("ctx %0d oldest after seq %0d", ctx, seq), board.retired[ctx], seq + 16'd1);
        end
        send(read_packet(OP_STATUS_READ, ctx, 0));
        send(read_packet(OP_STATUS_READ, ctx, 1));
        drain();
      end
    endtask

  endclass

endpackage

module armavir_rte_directed_tb;

  import rte_directed_pkg::*;

  rte_tb_if bus ();
  rte_directed_env env;

  // design inputs, written here only
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic up_ready = 1'b0;
  logic [3:0] lane_ready = '0;
  logic [3:0] ack_valid = '0;
  logic [63:0] ack_data [4] = '{default: '0};
  logic [15:0] scan_out;

  armavir_rte dut (
    .clk(bus.clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(bus.in_ready),
    .in_data(in_data),
    .up_valid(bus.up_valid),
    .up_ready(up_ready),
    .up_data(bus.up_data),
    .lane0_valid(bus.lane_valid[0]),
    .lane0_ready(lane_ready[0]),
    .lane0_data(bus.lane_data[0]),
    .lane1_valid(bus.lane_valid[1]),
    .lane1_ready(lane_ready[1]),
    .lane1_data(bus.lane_data[1]),
    .lane2_valid(bus.lane_valid[2]),
    .lane2_ready(lane_ready[2]),
    .lane2_data(bus.lane_data[2]),
    .lane3_valid(bus.lane_valid[3]),
    .lane3_ready(lane_ready[3]),
    .lane3_data(bus.lane_data[3]),
    .ack0_valid(ack_valid[0]),
    .ack0_ready(bus.ack_ready[0]),
    .ack0_data(ack_data[0]),
    .ack1_valid(ack_valid[1]),
    .ack1_ready(bus.ack_ready[1]),
    .ack1_data(ack_data[1]),
    .ack2_valid(ack_valid[2]),
    .ack2_ready(bus.ack_ready[2]),
    .ack2_data(ack_data[2]),
    .ack3_valid(ack_valid[3]),
    .ack3_ready(bus.ack_ready[3]),
    .ack3_data(ack_data[3]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // clock from +period_ns
  real period_ns = 1.0;

  initial begin
    bus.clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(2.0 * period_ns);
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  assign bus.rst_n = rst_n;
  assign bus.in_valid = in_valid;
  assign bus.in_data = in_data;
  assign bus.up_ready = up_ready;
  assign bus.lane_ready = lane_ready;
  assign bus.ack_valid = ack_valid;
  assign bus.ack_data = ack_data;

  // inputs a quarter period after each rising edge
  always @(posedge bus.clk) begin
    #(period_ns / 4.0);
    if (env != null) begin
      env.drive_inputs();
      in_valid = env.next_in_valid;
      in_data = env.next_in_data;
      up_ready = env.next_up_ready;
      lane_ready = env.next_lane_ready;
      ack_valid = env.next_ack_valid;
      ack_data = env.next_ack_data;
    end
  end

  // Power-on reset of 8 edges. rst_n starts high for a moment, so that the synchronizer's asynchronous
  // clear sees a falling edge.
  initial begin
    #(period_ns / 10.0);
    rst_n = 1'b0;
    wait (env != null);
    #(period_ns);
    env.power_up_check();
    repeat (8) @(posedge bus.clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    env.reset_rose();
    env.powered = 1'b1;
  end

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "shared_banks";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    env = new(bus, test_name, seed, period_ns);
    env.run();
  end

endmodule
