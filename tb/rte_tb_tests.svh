  // Runs of the armavir_rte testbench, included into its environment class

    // sequence number that the next SEGMENT of a context will get
    function logic [15:0] next_seq(int ctx);
      logic [15:0] seq;
      seq = board.next[ctx];
      foreach (ingress_queue[i])
        if (ingress_queue[i][IN_OP_HI:IN_OP_LO] == OP_SEGMENT && int'(ingress_queue[i][IN_CTX_HI:IN_CTX_LO]) == ctx)
          seq = seq + 16'd1;
      return seq;
    endfunction

    function bit segment_sent(int ctx, logic [15:0] seq);
      int key;
      key = segment_key(ctx, seq);
      if (!board.segments.exists(key)) return 1'b0;
      return board.segments[key].observed == board.segments[key].sent;
    endfunction

    task wait_sent(int ctx, logic [15:0] seq, int limit = 2000);
      longint start;
      start = edge_count;
      while (!segment_sent(ctx, seq)) begin
        @(posedge bus.clk);
        if (edge_count - start > limit) begin
          fail($sformatf("ctx %0d seq %0d was not sent in %0d cycles; %s", ctx, seq, limit, board.describe()));
          finish_run();
        end
      end
    endtask

    task wait_retired(int ctx, logic [15:0] seq, int limit = 2000);
      longint start;
      start = edge_count;
      while (16'(board.retired[ctx] - seq - 16'd1) >= 16'd32768) begin
        @(posedge bus.clk);
        if (edge_count - start > limit) begin
          fail($sformatf("ctx %0d seq %0d did not retire in %0d cycles; %s", ctx, seq, limit, board.describe()));
          finish_run();
        end
      end
    endtask

    // counters at the end of a run, once the block is idle
    task final_checks();
      drain();
      for (int item = 2; item <= 5; item++) send(read_packet(OP_STATUS_READ, 0, item));
      drain();
      $display("test %s: %0d segments retired (%0d aborted), %0d acks accepted, %0d counted, %0d ack errors expected (%0d more possible), %0d configuration errors, %0d window timeouts",
               test_name, board.retired_segments, board.aborted_segments, board.acks_accepted, board.acks_counted,
               board.errors_certain, board.errors_ambiguous, board.config_errors, board.timeouts_seen);
    endtask

    function void expect_value(string what, longint got, longint expected);
      if (got != expected) fail($sformatf("%s is %0d, expected %0d", what, got, expected));
    endfunction

    // configuration and readback
    task test_config();
      logic [31:0] entries[CHILDREN];
      logic [15:0] seq;
      int errors_before;

      // reset values
      status_reads(0);
      status_reads(63);
      for (int item = 0; item <= 8; item++) send(read_packet(OP_CTX_READ, 5, item));
      drain();

      // every row written and read back, with the staging register reused
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int k = 0; k < CHILDREN; k++) entries[k] = $urandom;
        configure(c, entries, 28'($urandom), 1'b0);
      end
      for (int c = 0; c < CONTEXTS; c++)
        for (int item = 0; item <= 8; item++) send(read_packet(OP_CTX_READ, c, item));
      drain();
      send(stage_packet(9, 2, 32'h8123_4567, 32'h0fed_cba9));
      send(ctx_write_packet(9, 28'h5a5a5a5));
      for (int item = 0; item <= 8; item++) send(read_packet(OP_CTX_READ, 9, item));
      drain();

      // malformed packets
      send(read_packet(OP_CTX_READ, 9, 9));
      send(read_packet(OP_CTX_READ, 9, 15));
      send(read_packet(OP_STATUS_READ, 9, 6));
      send(read_packet(OP_STATUS_READ, 9, 15));
      for (int op = 9; op <= 15; op++) send(packet(4'(op), op));
      send(enable_packet(9, 1'b0, '0));
      send(packet(OP_FLUSH, 9));
      send(read_packet(OP_STATUS_READ, 9, 0));
      send(read_packet(OP_STATUS_READ, 9, 4));
      send(packet(OP_DISABLE, 9));
      send(read_packet(OP_STATUS_READ, 9, 0));
      drain();
      expect_value("configuration errors so far", board.config_errors, 12);

      // timeout setting
      send(timeout_packet(16'd1234));
      send(read_packet(OP_STATUS_READ, 0, 5));
      send(timeout_packet(16'd0));
      send(read_packet(OP_STATUS_READ, 0, 5));
      send(timeout_packet(16'hffff));
      send(read_packet(OP_STATUS_READ, 0, 5));
      send(timeout_packet(TIMEOUT_RESET));
      drain();

      // enable with a first sequence number, and a wrap of next
      configure_tree(12, 3, 16, 1, 1'b0);
      send(enable_packet(12, 1'b1, 16'hfffc));
      send(read_packet(OP_STATUS_READ, 12, 0));
      send(read_packet(OP_STATUS_READ, 12, 1));
      segments(12, 8);
      send(read_packet(OP_STATUS_READ, 12, 0));
      drain();
      send(read_packet(OP_STATUS_READ, 12, 0));
      send(read_packet(OP_STATUS_READ, 12, 1));
      drain();
      expect_value("ctx 12 next", board.next[12], 16'h0004);

      // enable with load refused while a segment waits for a silent child
      configure_tree(13, 2, 16, 3);
      set_children(13, CHILD_SILENT);
      segments(13, 3);
      wait_ingress();
      seq = board.next[13] - 16'd1;
      wait_sent(13, seq);
      errors_before = board.config_errors;
      send(enable_packet(13, 1'b1, 16'h4000));
      send(read_packet(OP_STATUS_READ, 13, 0));
      send(read_packet(OP_STATUS_READ, 13, 1));
      send(read_packet(OP_STATUS_READ, 13, 4));
      send(packet(OP_DISABLE, 13));
      send(packet(OP_FLUSH, 13));
      drain();
      expect_value("configuration errors after a refused load", board.config_errors, errors_before + 1);
      set_children(13, CHILD_ACK);
      send(enable_packet(13, 1'b1, 16'h4000));
      send(read_packet(OP_STATUS_READ, 13, 0));
      send(read_packet(OP_STATUS_READ, 13, 1));
      segments(13, 5);
      drain();
      expect_value("ctx 13 next", board.next[13], 16'h4005);

      // reads between segments see every earlier packet
      configure_tree(14, 4, 16, 2);
      for (int i = 0; i < 6; i++) begin
        segments(14, 1, i);
        send(read_packet(OP_STATUS_READ, 14, 0));
        send(read_packet(OP_CTX_READ, 14, i));
      end
      send(packet(OP_DISABLE, 14));
      send(read_packet(OP_STATUS_READ, 14, 0));
      segments(14, 2, 6);
      send(read_packet(OP_STATUS_READ, 14, 0));
      send(enable_packet(14, 1'b0, '0));
      send(read_packet(OP_STATUS_READ, 14, 0));
      drain();

      // every context loaded with its own first number, checked on the lanes
      for (int c = 0; c < CONTEXTS; c++) configure_tree(c, 1, 16, c % 8, 1'b0);
      for (int c = 0; c < CONTEXTS; c++) begin
        send(enable_packet(c, 1'b1, 16'(c * 1030 + 300)));
        send(read_packet(OP_STATUS_READ, c, 1));
      end
      for (int c = 0; c < CONTEXTS; c++) segments(c, 1, 900);
      drain();

      // ENABLE without load keeps next and oldest, whatever its low bits hold
      for (int c = 0; c < CONTEXTS; c++) begin
        send(enable_packet(c, 1'b0, 16'(c * 517 + 9000)));
        send(read_packet(OP_STATUS_READ, c, 0));
        send(read_packet(OP_STATUS_READ, c, 1));
      end
      for (int c = 0; c < CONTEXTS; c++) send(read_packet(OP_STATUS_READ, c, 0));
      for (int c = 0; c < CONTEXTS; c++) segments(c, 1, 901);
      drain();

      // a row rewrite restarts the child sequence of every context
      for (int c = 0; c < CONTEXTS; c++) begin
        configure_tree(c, 1, 16, c % 8, 1'b0);
        segments(c, 1, 902);
      end
      drain();
      for (int c = 0; c < CONTEXTS; c++)
        expect_value($sformatf("ctx %0d next after its load", c), board.next[c], c * 1030 + 303);
      final_checks();
    endtask

    // segments with 0, 1, 4, 5 and 8 children, windows and table rewrites
    task test_fanout();
      configure_tree(20, 0, 16, 0);
      configure_tree(21, 1, 16, 5);
      configure_tree(22, 4, 16, 3);
      configure_tree(23, 5, 16, 2);
      configure_tree(24, 8, 16, 1);
      configure_tree(25, 0, 16, 0);
      configure_tree(26, 3, 1, 6);
      configure_tree(27, 2, 2, 7);
      drain();

      // every fan-out, interleaved
      for (int i = 0; i < 24; i++)
        for (int c = 20; c <= 25; c++) segments(c, 1, i);
      drain();

      // narrow child windows with slow children stall the stream in order
      ack_delay_min = 15;
      ack_delay_max = 40;
      for (int i = 0; i < 12; i++) begin
        segments(26, 1, i);
        segments(27, 1, i);
        segments(22, 1, 100 + i);
      end
      drain();

      // windows of 1 and 2 on every child slot, alone and beside wider ones
      for (int window = 1; window <= 2; window++) begin
        for (int k = 0; k < CHILDREN; k++) begin
          logic [31:0] entries[CHILDREN];
          for (int j = 0; j < CHILDREN; j++) entries[j] = '0;
          entries[k] = child_entry(window, 27'(k * 97 + window));
          configure(40 + k, entries, 28'(40 + k));
          entries[(k + 3) % CHILDREN] = child_entry(16, 27'(k * 97 + 3));
          entries[(k + 6) % CHILDREN] = child_entry(12, 27'(k * 97 + 6));
          configure(48 + k, entries, 28'(48 + k));
        end
        for (int i = 0; i < 6; i++)
          for (int c = 40; c < 56; c++) segments(c, 1, 500 + i);
        drain();
      end

      // rows rewritten between segments of one context
      ack_delay_min = 2;
      ack_delay_max = 12;
      segments(22, 5, 200);
      configure_tree(22, 6, 16, 5);
      segments(22, 5, 205);
      configure_tree(22, 2, 3, 4);
      segments(22, 5, 210);
      configure_tree(22, 8, 16, 0, 1'b0);
      segments(22, 3, 215);
      configure_tree(22, 4, 16, 3);
      drain();

      // childless segments among busy banks, and completions out of order
      ack_delay_min = 1;
      ack_delay_max = 40;
      for (int i = 0; i < 40; i++) begin
        segments(20, 1, 300 + i);
        segments(23, 1, 300 + i);
        if (i % 2 == 0) segments(25, 2, 400 + i);
        segments(22, 1, 300 + i);
      end
      drain();

      // sequence numbers wrap
      configure_tree(28, 5, 16, 4, 1'b0);
      send(enable_packet(28, 1'b1, 16'hfff6));
      ack_delay_min = 2;
      ack_delay_max = 20;
      segments(28, 24);
      drain();
      expect_value("ctx 28 next", board.next[28], 16'h000e);
      final_checks();
    endtask

    // lane and upstream backpressure
    task test_backpressure();
      longint before_stall;
      longint after_stall;

      configure_tree(30, 4, 16, 1);
      configure_tree(31, 8, 16, 3);
      configure_tree(32, 1, 16, 2);
      configure_tree(33, 2, 6, 5);
      configure_tree(34, 0, 16, 0);
      drain();

      // random readiness on every lane and on up_ready
      lane_ready_percent = '{50, 70, 40, 90};
      up_ready_percent = 50;
      ingress_idle_percent = 30;
      for (int i = 0; i < 60; i++)
        for (int c = 30; c <= 34; c++) segments(c, 1, i);
      for (int c = 30; c <= 34; c++) send(read_packet(OP_STATUS_READ, c, 0));
      drain();

      // one lane held for a long time
      lane_ready_percent = '{100, 100, 100, 100};
      up_ready_percent = 100;
      ingress_idle_percent = 0;
      lane_hold_until[2] = edge_count + 300;
      for (int i = 0; i < 40; i++)
        for (int c = 30; c <= 33; c++) segments(c, 1, 100 + i);
      drain();

      // up_ready low while a full window waits: the timeout must not count
      send(timeout_packet(16'd64));
      drain();
      up_hold_until = edge_count + 500;
      segments(32, 40, 200);
      send(read_packet(OP_STATUS_READ, 32, 0));
      segments(34, 8, 200);
      cycles(450);
      if (bus.in_ready) fail("bus.in_ready high while a full window waits on up_ready");
      drain();
      send(read_packet(OP_STATUS_READ, 0, 3));
      send(timeout_packet(TIMEOUT_RESET));

      // up_ready toggling every cycle against configuration responses
      up_ready_percent = 50;
      for (int i = 0; i < 30; i++) begin
        segments(30, 1, 300 + i);
        send(read_packet(OP_STATUS_READ, 30, 0));
        send(read_packet(OP_CTX_READ, 30, i % 9));
      end
      drain();
      up_ready_percent = 100;

      // Child windows of 1 on 32 contexts of four children, whose acks fall in four banks a cycle: one
      // segment per cycle, and again after up_ready has been held low for 200 cycles, which leaves a done
      // segment waiting in every context.
      ack_port_by_lane = 1'b1;
      ack_delay_min = 4;
      ack_port_delay_step = 1;
      for (int c = 16; c < 48; c++) configure_tree(c, 4, 1, c);
      drain();
      stall_recovery(16, 47, 200, before_stall, after_stall);
      $display("backpressure: child window 1, %0d segments per 1000 cycles before up_ready is held low, %0d after",
               before_stall, after_stall);
      if (before_stall < 1000 || after_stall < 1000)
        fail($sformatf("child window 1: %0d segments per 1000 cycles before up_ready was held low and %0d after, expected 1000",
                       before_stall, after_stall));
      ack_port_by_lane = 1'b0;
      final_checks();
    endtask

    // ack merging, duplicates, strays, forwarding and bank collisions
    task test_acks();
      logic [15:0] seq;
      logic [15:0] seq_b;
      logic [15:0] seq_c;
      logic [15:0] seq_d;
      int errors_start;
      longint due;

      configure_tree(40, 4, 16, 0);
      configure_tree(41, 8, 16, 0);
      configure_tree(42, 2, 16, 5);
      configure_tree(43, 4, 16, 2);
      for (int c = 40; c <= 43; c++) set_children(c, CHILD_SILENT);
      drain();

      // four acks of one segment in one cycle are merged
      seq = next_seq(40);
      segments(40, 1);
      wait_sent(40, seq);
      due = edge_count + 3;
      for (int p = 0; p < 4; p++) send_ack(p, 40, seq, p, due);
      wait_retired(40, seq);

      // the same child on two ports in one cycle
      errors_start = board.errors_certain;
      seq = next_seq(40);
      segments(40, 1);
      wait_sent(40, seq);
      due = edge_count + 3;
      send_ack(0, 40, seq, 0, due);
      send_ack(1, 40, seq, 0, due);
      send_ack(2, 40, seq, 1, due + 4);
      send_ack(3, 40, seq, 2, due + 4);
      send_ack(0, 40, seq, 3, due + 8);
      wait_retired(40, seq);
      expect_value("errors from a same-cycle duplicate", board.errors_certain - errors_start, 1);

      // back-to-back duplicates on one port and on two ports
      errors_start = board.errors_certain;
      seq = next_seq(40);
      segments(40, 1);
      wait_sent(40, seq);
      due = edge_count + 3;
      send_ack(0, 40, seq, 2, due);
      send_ack(0, 40, seq, 2, due + 1);
      send_ack(1, 40, seq, 3, due);
      send_ack(2, 40, seq, 3, due + 1);
      send_ack(3, 40, seq, 0, due + 2);
      send_ack(3, 40, seq, 1, due + 3);
      wait_retired(40, seq);
      expect_value("errors from back-to-back duplicates", board.errors_certain - errors_start, 2);

      // acks to one count word in consecutive cycles are forwarded
      seq = next_seq(41);
      segments(41, 1);
      wait_sent(41, seq);
      due = edge_count + 3;
      for (int k = 0; k < 8; k++) send_ack(0, 41, seq, k, due + k);
      wait_retired(41, seq);
      seq = next_seq(41);
      segments(41, 1);
      wait_sent(41, seq);
      due = edge_count + 3;
      for (int k = 0; k < 8; k++) send_ack(k % 4, 41, seq, k, due + k / 4);
      wait_retired(41, seq);
      seq = next_seq(41);
      segments(41, 1);
      wait_sent(41, seq);
      due = edge_count + 3;
      for (int k = 0; k < 8; k++) send_ack((k + 1) % 4, 41, seq, k, due + (k % 2) * 2 + k / 4);
      wait_retired(41, seq);

      // strays: a child not sent, a sequence number not in flight, a context never enabled, and late acks
      errors_start = board.errors_certain;
      seq = next_seq(42);
      segments(42, 1);
      wait_sent(42, seq);
      due = edge_count + 2;
      send_ack(0, 42, seq, 0, due);
      send_ack(1, 40, seq + 16'd1000, 1, due);
      send_ack(2, 60, 16'd5, 3, due);
      send_ack(3, 40, next_seq(40), 0, due);
      send_ack(0, 40, next_seq(40) - 16'd1, 0, due + 4);
      send_ack(1, 42, seq, 5, due + 6);
      send_ack(2, 42, seq, 2, due + 6);
      wait_retired(42, seq);
      send_ack(3, 42, seq, 5, edge_count + 2);
      send_ack(0, 42, seq, 2, edge_count + 2);
      drain();
      expect_value("errors from stray and late acks", board.errors_certain - errors_start, 7);

      // four acks to one bank in one cycle, from four segments
      seq = next_seq(40);
      segments(40, 1);
      seq_d = next_seq(42);
      while (bank_of(42, seq_d) != bank_of(40, seq)) begin
        segments(42, 1);
        seq_d = seq_d + 16'd1;
      end
      segments(42, 1);
      seq_b = next_seq(41);
      while (bank_of(41, seq_b) != bank_of(40, seq)) begin
        segments(41, 1);
        seq_b = seq_b + 16'd1;
      end
      segments(41, 1);
      seq_c = next_seq(43);
      while (bank_of(43, seq_c) != bank_of(40, seq)) begin
        segments(43, 1);
        seq_c = seq_c + 16'd1;
      end
      segments(43, 1);
      wait_ingress();
      wait_sent(43, seq_c);
      wait_sent(41, seq_b);
      wait_sent(42, seq_d);
      wait_sent(40, seq);
      cycles(4);
      due = edge_count + 2;
      send_ack(0, 40, seq, 0, due);
      send_ack(1, 42, seq_d, 5, due);
      send_ack(2, 41, seq_b, 0, due);
      send_ack(3, 43, seq_c, 0, due);
      send_ack(0, 40, seq, 1, due + 1);
      send_ack(1, 42, seq_d, 2, due + 1);
      send_ack(2, 41, seq_b, 1, due + 1);
      send_ack(3, 43, seq_c, 1, due + 1);
      cycles(30);

      // everything left in flight is acked by the children, with new issue
      // writes and retire tag reads on the same banks
      for (int c = 40; c <= 43; c++) set_children(c, CHILD_ACK);
      foreach (board.segments[key]) begin
        for (int k = 0; k < CHILDREN; k++) begin
          if (board.segments[key].sent[k] && !board.segments[key].acked[k])
            send_ack($urandom_range(3), board.segments[key].ctx, board.segments[key].seq, k, edge_count + $urandom_range(8));
        end
      end
      ack_delay_min = 1;
      ack_delay_max = 3;
      for (int i = 0; i < 40; i++) begin
        segments(40, 1, 500 + i);
        segments(43, 1, 500 + i);
      end
      drain();

      // random duplicates and strays under load
      duplicate_percent = 20;
      stray_percent = 10;
      ack_delay_min = 1;
      ack_delay_max = 6;
      for (int i = 0; i < 60; i++)
        for (int c = 40; c <= 43; c++) segments(c, 1, 600 + i);
      drain();
      duplicate_percent = 0;
      stray_percent = 0;

      // a child acking twice in the same cycle, and twice back to back, by policy
      child_mode[40][1] = CHILD_DOUBLE;
      child_mode[43][2] = CHILD_REPEAT;
      for (int i = 0; i < 20; i++) begin
        segments(40, 1, 700 + i);
        segments(43, 1, 700 + i);
      end
      drain();

      // Error counter past 1024, four strays a cycle to a context that never
      // held a segment. Nothing is flushed in this run, so the expected count
      // is exact once the block is idle.
      for (int i = 0; i < 1100; i++) send_ack(i % 4, 60, 16'(i), i % 8, edge_count + 2);
      drain();
      expect_value("ack errors that may or may not count", board.errors_ambiguous, 0);
      send(read_packet(OP_STATUS_READ, 0, 2));
      drain();

      // and on to saturation
      for (int i = 0; i < 65535 + 40 - board.errors_certain; i++)
        send_ack(i % 4, 61, 16'(i), i % 8, edge_count + 2);
      drain(30000);
      send(read_packet(OP_STATUS_READ, 0, 2));
      drain();
      expect_value("ack errors sent", board.errors_certain, 65535 + 40);
      final_checks();
    endtask

    // every admitted segment sent or written
    task wait_issued(int limit = 5000);
      longint start;
      start = edge_count;
      while (ingress_queue.size() != 0 || bus.in_valid || board.unissued.size() != 0) begin
        @(posedge bus.clk);
        if (edge_count - start > limit) begin
          fail($sformatf("segments not issued in %0d cycles; %s", limit, board.describe()));
          finish_run();
        end
      end
    endtask

    // disable, flush, re-enable and late acks
    task test_flush();
      logic [15:0] first;
      logic [15:0] seq;
      longint due;
      int errors_start;
      int aborted_start;
      int counted;

      // Acks to count words that no segment has written since reset, with
      // the sequence number that a word of all ones holds. Every one is an
      // error, whatever the SRAM powered up with.
      for (int c = 0; c < CONTEXTS; c++) send_ack(c % 4, c, 16'hffff, c % 8, edge_count + 2 + c / 4);
      drain();
      send(read_packet(OP_STATUS_READ, 0, 2));
      expect_value("errors from acks to words never written", board.errors_certain, CONTEXTS);

      // Fresh count words written back to back in one bank: the first
      // segment of contexts c, c + 8, c + 16 and so on all land in bank c.
      for (int c = 0; c < CONTEXTS; c++) configure_tree(c, 1, 16, c % 8);
      for (int b = 0; b < BANKS; b++)
        for (int c = b; c < CONTEXTS; c += BANKS) segments(c, 1, 1000);
      drain();

      configure_tree(50, 2, 16, 0);
      configure_tree(51, 4, 16, 3);
      child_mode[50][1] = CHILD_SILENT;
      drain();

      // a stuck context: disable, then flush
      first = next_seq(50);
      segments(50, 6);
      wait_ingress();
      wait_sent(50, first + 16'd5);
      send(packet(OP_DISABLE, 50));
      segments(50, inflight - 6, 6);
      segments(51, 4);
      cycles(60);
      expect_value("ctx 50 segments retired errors_start the flush", board.retired[50], first);
      send(read_packet(OP_STATUS_READ, 50, 0));
      send(packet(OP_FLUSH, 50));
      send(read_packet(OP_STATUS_READ, 50, 0));
      send(read_packet(OP_STATUS_READ, 50, 1));
      drain();

      // late acks of the flushed segments
      for (int i = 0; i < 6; i++) send_ack(i % 4, 50, first + 16'(i), 1, edge_count + 2 + i);
      drain();

      // every late ack that matches a flushed word is an error, whether or
      // not it completes the word
      configure_tree(52, 4, 16, 0);
      set_children(52, CHILD_SILENT);
      drain();
      seq = next_seq(52);
      segments(52, 1);
      wait_sent(52, seq);
      send(packet(OP_DISABLE, 52));
      send(packet(OP_FLUSH, 52));
      drain();
      errors_start = board.errors_certain;
      for (int k = 0; k < 4; k++) send_ack(k, 52, seq, k, edge_count + 2 + 10 * k);
      drain();
      send(read_packet(OP_STATUS_READ, 0, 2));
      drain();
      expect_value("errors from four late acks of a flushed segment", board.errors_certain - errors_start, 4);

      // re-enable; the late acks again while new segments reuse the slots
      child_mode[50][1] = CHILD_ACK;
      send(enable_packet(50, 1'b0, '0));
      ack_delay_min = 20;
      ack_delay_max = 30;
      segments(50, 20, 10);
      cycles(20);
      for (int i = 0; i < 6; i++) send_ack(i % 4, 50, first + 16'(i), 1, edge_count + 2 + i);
      drain();

      // disable with acks still to come: those segments retire normally
      first = next_seq(50);
      segments(50, 4, 40);
      send(packet(OP_DISABLE, 50));
      segments(50, 2, 44);
      drain();
      send(enable_packet(50, 1'b0, '0));
      send(packet(OP_FLUSH, 50));
      send(packet(OP_DISABLE, 50));
      send(packet(OP_FLUSH, 50));
      send(packet(OP_FLUSH, 50));
      send(enable_packet(50, 1'b0, '0));
      drain();

      // the last ack in flight as the flush arrives, at several offsets
      ack_delay_min = 30;
      ack_delay_max = 40;
      for (int offset = -5; offset <= 5; offset++) begin
        child_mode[50][1] = CHILD_SILENT;
        ack_delay_min = 1;
        ack_delay_max = 3;
        seq = next_seq(50);
        segments(50, 2, 100 + 2 * (offset + 5));
        wait_ingress();
        wait_sent(50, seq + 16'd1);
        cycles(10);
        send(packet(OP_DISABLE, 50));
        wait_ingress();
        cycles(12);
        due = edge_count + 2 + offset;
        send(packet(OP_FLUSH, 50));
        send_ack(offset & 3, 50, seq + 16'd1, 1, due);
        send_ack((offset + 1) & 3, 50, seq, 1, due + 1);
        send(enable_packet(50, 1'b0, '0));
        child_mode[50][1] = CHILD_ACK;
        ack_delay_min = 30;
        ack_delay_max = 40;
        segments(50, 18, 200);
        drain();
      end

      // a row rewritten on a disabled context with segments in flight
      ack_delay_min = 10;
      ack_delay_max = 30;
      first = next_seq(51);
      segments(51, 6, 300);
      send(packet(OP_DISABLE, 51));
      configure_tree(51, 6, 16, 1, 1'b0);
      send(packet(OP_FLUSH, 51));
      segments(51, 2, 306);
      send(enable_packet(51, 1'b0, '0));
      segments(51, 6, 308);
      drain();

      // every context with a full window of segments whose child is silent
      send(timeout_packet(16'd0));
      for (int c = 0; c < CONTEXTS; c++) begin
        configure_tree(c, 1, 16, c % 8);
        set_children(c, CHILD_SILENT);
      end
      for (int c = 0; c < CONTEXTS; c++) segments(c, inflight, 1100);
      wait_issued();
      aborted_start = board.aborted_segments;

      // each context flushed in turn and filled again, the others untouched
      for (int c = 0; c < CONTEXTS; c++) begin
        send(packet(OP_DISABLE, c));
        send(packet(OP_FLUSH, c));
        send(read_packet(OP_STATUS_READ, c, 0));
        send(enable_packet(c, 1'b0, '0));
        segments(c, inflight, 1200);
        if (c == 0)
          for (int other = 0; other < CONTEXTS; other++) send(read_packet(OP_STATUS_READ, other, 0));
      end
      wait_issued();
      for (int c = 0; c < CONTEXTS; c++) send(read_packet(OP_STATUS_READ, c, 0));
      wait_ingress();
      cycles(40);
      expect_value("segments aborted by the flushes", board.aborted_segments - aborted_start, CONTEXTS * inflight);

      // a burst of acks into one bank, one word of each context, is taken
      // at one a cycle; the oldest segments are left so that nothing retires
      for (int b = 0; b < BANKS; b++) begin
        int count;
        longint start;
        logic [15:0] oldest;
        count = 0;
        start = edge_count + 2;
        counted = board.acks_counted;
        for (int c = 0; c < CONTEXTS; c++) begin
          oldest = board.retired[c];
          for (int i = 1; i < inflight; i++)
            if (bank_of(c, oldest + 16'(i)) == b) begin
              send_ack(count % 4, c, oldest + 16'(i), c % 8, start);
              count++;
            end
        end
        while (board.acks_counted < counted + count) begin
          @(posedge bus.clk);
          if (edge_count > start + 4 * count + 100) begin
            fail($sformatf("burst of %0d acks into bank %0d not counted in %0d cycles", count, b, edge_count - start));
            finish_run();
          end
        end
        if (edge_count - start > count + 8)
          fail($sformatf("burst of %0d acks into bank %0d took %0d cycles to count", count, b, edge_count - start));
        $display("burst of %0d acks into bank %0d counted in %0d cycles", count, b, edge_count - start);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        set_children(c, CHILD_ACK);
        send_ack(c % 4, c, board.retired[c], c % 8, edge_count + 2);
      end
      drain();
      send(timeout_packet(TIMEOUT_RESET));
      final_checks();
    endtask

    // window timeout
    task test_timeout();
      logic [15:0] stall_seq;
      longint admitted;
      int key;

      board.timeouts_allowed = 1'b1;
      send(timeout_packet(16'd200));
      configure_tree(3, 2, 4, 0);
      configure_tree(10, 4, 16, 1);
      configure_tree(11, 4, 16, 2);
      child_mode[3][1] = CHILD_SILENT;
      drain();

      // a failed child on a narrow window; disable and flush queue behind it
      stall_seq = next_seq(3) + 16'd4;
      for (int i = 0; i < 10; i++) begin
        segments(3, 1, i);
        segments(10, 1, i);
        segments(11, 1, i);
      end
      send(packet(OP_DISABLE, 3));
      send(packet(OP_FLUSH, 3));
      send(read_packet(OP_STATUS_READ, 3, 0));
      for (int i = 0; i < 20; i++) begin
        segments(10, 1, 10 + i);
        segments(11, 1, 10 + i);
      end
      while (!board.segments.exists(segment_key(3, stall_seq))) @(posedge bus.clk);
      admitted = board.segments[segment_key(3, stall_seq)].admit_edge;
      while (board.timeouts_seen == 0) begin
        @(posedge bus.clk);
        if (edge_count - admitted > 200 + 100) begin
          fail($sformatf("no window timeout %0d cycles after ctx 3 seq %0d was admitted", edge_count - admitted, stall_seq));
          finish_run();
        end
      end
      $display("window timeout seen %0d cycles after the stalled segment was admitted", edge_count - admitted);
      drain();
      board.timeouts_allowed = 1'b0;
      send(read_packet(OP_STATUS_READ, 3, 0));
      send(read_packet(OP_STATUS_READ, 0, 3));
      drain();

      // the context works again once enabled
      child_mode[3][1] = CHILD_ACK;
      send(enable_packet(3, 1'b0, '0));
      for (int i = 0; i < 10; i++) segments(3, 1, 100 + i);
      drain();

      // TIMEOUT 0 waits for ever, until the child answers
      send(timeout_packet(16'd0));
      configure_tree(4, 1, 2, 3);
      child_mode[4][3] = CHILD_SILENT;
      child_mode[4][0] = CHILD_SILENT;
      for (int k = 0; k < CHILDREN; k++) child_mode[4][k] = CHILD_SILENT;
      stall_seq = next_seq(4);
      segments(4, 4, 200);
      cycles(800);
      expect_value("ctx 4 segments retired with the timeout off", board.retired[4], stall_seq);
      for (int i = 0; i < 4; i++) begin
        key = segment_key(4, stall_seq + 16'(i));
        for (int k = 0; k < CHILDREN; k++)
          if (board.segments.exists(key) && board.segments[key].sent[k] && board.segments[key].observed[k])
            send_ack(i % 4, 4, stall_seq + 16'(i), k, edge_count + 1);
      end
      wait_sent(4, stall_seq + 16'd3);
      cycles(4);
      for (int i = 2; i < 4; i++) begin
        key = segment_key(4, stall_seq + 16'(i));
        for (int k = 0; k < CHILDREN; k++)
          if (board.segments.exists(key) && board.segments[key].sent[k] && !board.segments[key].acked[k])
            send_ack(i % 4, 4, stall_seq + 16'(i), k, edge_count + 1);
      end
      drain();

      // a context-window stall times out too
      board.timeouts_allowed = 1'b1;
      send(timeout_packet(16'd100));
      configure_tree(5, 1, 16, 2);
      for (int k = 0; k < CHILDREN; k++) child_mode[5][k] = CHILD_SILENT;
      segments(5, 20, 300);
      segments(10, 10, 300);
      while (board.timeouts_seen < 2) begin
        @(posedge bus.clk);
        if (edge_count > watchdog_cycles - 1000) begin
          fail("no window timeout on a full context window");
          finish_run();
        end
      end
      drain();
      board.timeouts_allowed = 1'b0;
      send(read_packet(OP_STATUS_READ, 5, 0));
      send(read_packet(OP_STATUS_READ, 0, 3));
      drain();

      // On every context, a timeout one cycle into a child-window stall, right
      // after the segment before it was issued. The flush must wait for that
      // issue write, so both segments retire aborted. Only the context that
      // timed out is disabled.
      send(timeout_packet(16'd0));
      for (int c = 0; c < CONTEXTS; c++) begin
        configure_tree(c, 1, 1, c % 8);
        set_children(c, CHILD_SILENT);
      end
      send(timeout_packet(16'd1));
      drain();
      for (int c = 0; c < CONTEXTS; c++) begin
        int seen;
        int aborted;
        logic [15:0] first;
        seen = board.timeouts_seen;
        aborted = board.aborted_segments;
        first = next_seq(c);
        board.timeouts_allowed = 1'b1;
        segments(c, 2, 800);
        while (board.timeouts_seen == seen) begin
          @(posedge bus.clk);
          if (edge_count > watchdog_cycles - 1000) begin
            fail($sformatf("no window timeout on ctx %0d with a window of 1 and TIMEOUT 1", c));
            finish_run();
          end
        end
        drain();
        board.timeouts_allowed = 1'b0;
        expect_value($sformatf("ctx %0d segments retired after its timeout", c), board.retired[c], first + 16'd2);
        expect_value($sformatf("ctx %0d segments aborted by its timeout", c), board.aborted_segments - aborted, 2);
        send(read_packet(OP_STATUS_READ, c, 0));
        send(read_packet(OP_STATUS_READ, 0, 3));
        if (c == 0 || c == CONTEXTS - 1)
          for (int other = 0; other < CONTEXTS; other++) send(read_packet(OP_STATUS_READ, other, 0));
        send(enable_packet(c, 1'b0, '0));
        drain();
      end
      send(timeout_packet(TIMEOUT_RESET));
      drain();
      final_checks();
    endtask

    // resets in mid-traffic, at the minimum length, and the first cycle after
    task random_traffic(int count);
      int ctx;
      for (int i = 0; i < count; i++) begin
        ctx = 1 + $urandom_range(5);
        case ($urandom_range(19))
          0: send(read_packet(OP_STATUS_READ, ctx, $urandom_range(7)));
          1: send(read_packet(OP_CTX_READ, ctx, $urandom_range(9)));
          2: send(packet(4'($urandom_range(15, 9)), ctx));
          3: configure_tree(ctx, $urandom_range(8), $urandom_range(16, 2), $urandom_range(7));
          default: segments(ctx, 1, i);
        endcase
      end
    endtask

    task check_reset_state(longint fall_edge);
      for (int c = 1; c <= 6; c++) begin
        send(read_packet(OP_STATUS_READ, c, 0));
        send(read_packet(OP_STATUS_READ, c, 1));
      end
      for (int item = 2; item <= 5; item++) send(read_packet(OP_STATUS_READ, 0, item));
    endtask

    function void first_cycle_access(int round);
      // presented while rst_n is low; taken at the sixth edge after release
      send(read_packet(OP_STATUS_READ, 0, 5));
      send(read_packet(OP_STATUS_READ, 1 + round % 6, 0));
      for (int p = 0; p < 4; p++) send_ack(p, 1 + p, 16'(p * 7 + round), p, 0);
    endfunction

    task test_reset();
      logic [63:0] old_acks[$];
      logic [15:0] seq;
      int edges;

      for (int round = 0; round < 6; round++) begin
        for (int c = 1; c <= 6; c++) configure_tree(c, $urandom_range(8), $urandom_range(16, 2), $urandom_range(7));
        ack_delay_min = 1;
        ack_delay_max = 20;
        duplicate_percent = 5;
        lane_ready_percent = '{90, 80, 100, 70};
        up_ready_percent = 80;
        drain();
        random_traffic(80 + $urandom_range(120));
        cycles(40 + $urandom_range(100));

        // the reset, in mid-traffic, at the minimum length or a little more
        edges = round < 3 ? 8 : 8 + $urandom_range(4);
        access_in_reset = 1'b1;
        access_round = round;
        apply_reset(edges, 0.05 + 0.4 * real'($urandom_range(100)) / 100.0,
                    0.05 + 0.4 * real'($urandom_range(100)) / 100.0);
        lane_ready_percent = '{100, 100, 100, 100};
        up_ready_percent = 100;
        duplicate_percent = 0;
        access_in_reset = 1'b0;
        cycles(12);
        expect_value("edges from reset release to the first packet taken", first_in_edge - release_edge, 6);
        expect_value("edges from reset release to the first acks taken", first_ack_edge - release_edge, 6);
        expect_value("acks taken at the first edge after reset", first_ack_count, 4);
        drain();
        check_reset_state(release_edge);
        drain();
      end

      // acks from errors_start a reset against new segments after ENABLE with load
      for (int c = 1; c <= 6; c++) configure_tree(c, 2, 16, 0);
      set_children(5, CHILD_SILENT);
      for (int i = 0; i < 4; i++) segments(5, 1, i);
      wait_ingress();
      wait_sent(5, 16'd3);
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 2; k++)
          if (board.segments.exists(segment_key(5, 16'(s))) && board.segments[segment_key(5, 16'(s))].sent[k])
            old_acks.push_back(ack_word(5, 16'(s), k));
      cycles(5);
      apply_reset(8);
      drain();
      for (int c = 1; c <= 6; c++) configure_tree(c, 2, 16, 0, 1'b0);
      send(enable_packet(5, 1'b1, 16'd32768));
      set_children(5, CHILD_ACK);
      ack_delay_min = 20;
      ack_delay_max = 30;
      segments(5, 3, 100);
      wait_ingress();
      foreach (old_acks[i]) push_ack(i % 4, old_acks[i], edge_count + 1 + i / 4);
      segments(5, 8, 103);
      wait_ingress();
      wait_sent(5, 16'd32768 + 16'd5);
      foreach (old_acks[i]) push_ack((i + 1) % 4, old_acks[i], edge_count + 1 + i / 4);
      drain();
      seq = board.next[5];
      expect_value("ctx 5 next after the load", seq, 16'd32768 + 16'd11);

      // a reset while acks are being counted, and one long reset
      ack_delay_min = 1;
      ack_delay_max = 4;
      set_children(1, CHILD_ACK);
      send(enable_packet(1, 1'b0, '0));
      segments(1, 30, 200);
      cycles(25);
      apply_reset(8, 0.1, 0.45);
      drain();
      check_reset_state(release_edge);
      drain();
      access_in_reset = 1'b1;
      access_round = 7;
      apply_reset(40, 0.45, 0.05);
      access_in_reset = 1'b0;
      cycles(12);
      expect_value("edges from a long reset to the first packet taken", first_in_edge - release_edge, 6);
      drain();

      // Scan test in mid-traffic: shift with a capture cycle now and then, the tester's reset entered while
      // still shifting, then normal work. The design's assertions hold throughout. The shift starts while
      // finished segments of every context wait to retire with tags to be read, and traffic runs.
      for (int c = 1; c <= 6; c++) configure_tree(c, 1 + c % 4, 16, c);
      drain();
      up_hold_until = edge_count + 120;
      for (int i = 0; i < 6; i++)
        for (int c = 1; c <= 6; c++) segments(c, 1, 300 + i);
      cycles(100);
      lane_ready_percent = '{60, 80, 100, 70};
      up_ready_percent = 70;
      random_traffic(150);
      cycles(3);
      board.reset_asserted(edge_count);
      ingress_queue.delete();
      for (int p = 0; p < 4; p++) ack_queue[p].delete();
      in_taken = 1'b0;
      ack_taken = '0;
      scan_phase = 1'b1;
      next_test_mode = 1'b1;
      for (int i = 0; i < 300; i++) begin
        next_scan_en = (i % 50) != 49;
        cycles(1);
      end
      next_scan_en = 1'b1;
      fork
        apply_reset(12);
        begin
          cycles(4);
          next_scan_en = 1'b0;
          next_test_mode = 1'b0;
        end
      join
      scan_phase = 1'b0;
      lane_ready_percent = '{100, 100, 100, 100};
      up_ready_percent = 100;
      drain();
      check_reset_state(release_edge);
      drain();
      for (int c = 1; c <= 6; c++) configure_tree(c, 3, 16, c);
      random_traffic(100);
      drain();
      final_checks();
    endtask

    // both latency bounds at every bank, without contention
    task test_latency();
      logic [15:0] seq;
      logic [15:0] seq_b;
      longint due;
      int count;
      int measured;
      int runs;

      board.measure_latency = 1'b1;
      for (int c = 0; c < 8; c++) configure_tree(c, 1, 16, c);
      for (int c = 8; c < 16; c++) configure_tree(c, 4, 16, c);
      for (int c = 0; c < 16; c++) set_children(c, CHILD_SILENT);
      drain();

      // One ack at a time from every port to every bank. Contexts 0 to 7
      // start at seq 0, so in round p context c acks into bank (p + c) mod 8.
      for (int port = 0; port < ACK_PORTS; port++) begin
        for (int c = 0; c < 8; c++) begin
          seq = next_seq(c);
          segments(c, 1, port);
          wait_sent(c, seq);
          cycles(12);
          for (int k = 0; k < CHILDREN; k++)
            if (board.segments[segment_key(c, seq)].sent[k]) send_ack(port, c, seq, k, edge_count + 1);
          wait_retired(c, seq);
          cycles(12);
        end
      end

      // four children acked apart, every ack and the last one measured
      for (int c = 8; c < 16; c++) begin
        seq = next_seq(c);
        segments(c, 1);
        wait_sent(c, seq);
        cycles(12);
        due = edge_count + 1;
        count = 0;
        for (int k = 0; k < CHILDREN; k++)
          if (board.segments[segment_key(c, seq)].sent[k]) begin
            send_ack((c + count) % 4, c, seq, k, due + 8 * count);
            count++;
          end
        wait_retired(c, seq);
        cycles(12);
      end
      $display("latency without contention: ack to count %0d cycles, last ack to upstream %0d cycles",
               board.ack_to_count_max, board.last_ack_to_up_max);

      // issue writes into the bank of the ack
      for (int c = 16; c < 24; c++) configure_tree(c, 0, 16, 0, 1'b0);
      configure_tree(24, 1, 16, 0);
      set_children(24, CHILD_SILENT);
      drain();
      for (int offset = 0; offset < 8; offset++) begin
        seq = next_seq(24);
        segments(24, 1, offset);
        wait_sent(24, seq);
        for (int c = 16; c < 24; c++)
          send(enable_packet(c, 1'b1, 16'((bank_of(24, seq) - c) & 7) + 16'd64 + 16'(offset * 8)));
        wait_ingress();
        cycles(10);
        for (int c = 16; c < 24; c++) segments(c, 1, offset);
        send_ack(offset % 4, 24, seq, 0, edge_count + 2 + offset);
        drain();
      end
      $display("latency with issue writes in the same bank: ack to count %0d cycles", board.ack_to_count_max);

      // Out-of-order completion: seq + 1 completes first and its bank then
      // completes a segment of ctx 33, so the run from seq would end on a tag
      // that is not in hand. It is cut to seq alone, which keeps the bound.
      configure_tree(32, 1, 16, 0);
      configure_tree(33, 1, 16, 0);
      set_children(32, CHILD_SILENT);
      set_children(33, CHILD_SILENT);
      drain();
      for (int round = 0; round < 2; round++) begin
        seq = next_seq(32);
        seq_b = next_seq(33);
        set_children(33, CHILD_ACK);
        while (bank_of(33, seq_b) != bank_of(32, seq + 16'd1)) begin
          segments(33, 1);
          seq_b = seq_b + 16'd1;
        end
        drain();
        set_children(33, CHILD_SILENT);
        segments(32, 2);
        segments(33, 1);
        wait_ingress();
        wait_sent(32, seq + 16'd1);
        wait_sent(33, seq_b);
        cycles(12);
        send_ack(1, 32, seq + 16'd1, 0, edge_count + 1);
        cycles(12);
        send_ack(2, 33, seq_b, 0, edge_count + 1);
        cycles(12);
        measured = board.up_measured;
        runs = board.runs_seen[32];
        send_ack(3, 32, seq, 0, edge_count + 1);
        wait_retired(32, seq);
        expect_value($sformatf("run length of the cumulative ack retiring ctx 32 seq %0d", seq), board.last_run_length[32], 1);
        drain();
        expect_value($sformatf("ctx 32 seq %0d measured against the bound", seq), board.up_measured - measured, 1);
        expect_value($sformatf("cumulative acks retiring ctx 32 seq %0d and %0d", seq, seq + 16'd1),
                     board.runs_seen[32] - runs, 2);
        $display("out-of-order completion: ctx 32 seq %0d retired %0d cycles after its last ack", seq, board.last_up_cycles);
      end

      report_pairs();
      $display("FIGURE ack_to_count_max_cycles %0d", board.ack_to_count_max);
      $display("FIGURE last_ack_to_up_max_cycles %0d", board.last_ack_to_up_max);
      board.measure_latency = 1'b0;
      final_checks();
    endtask

    // Both figures of every ack port and count bank pair. Bank 0 is the west
    // end of the count-bank row and bank 7 the east end, so ack0 to bank 7 and
    // ack3 to bank 0 are the longest pairs in the layout.
    function void report_pairs();
      int count_cycles;
      int up_cycles;
      int worst_count[4];
      int worst_up[4];
      worst_count = '{-1, 0, 0, 0};
      worst_up = '{-1, 0, 0, 0};
      for (int port = 0; port < ACK_PORTS; port++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          count_cycles = board.pair_count_max[port][bank];
          up_cycles = board.pair_up_max[port][bank];
          $display("latency ack%0d to bank %0d: ack to count %s, last ack to upstream %s", port, bank,
                   count_cycles < 0 ? "not measured" : $sformatf("%0d cycles", count_cycles),
                   up_cycles < 0 ? "not measured" : $sformatf("%0d cycles", up_cycles));
          if (count_cycles < 0 || up_cycles < 0)
            fail($sformatf("latency from ack%0d to bank %0d not measured", port, bank));
          if (count_cycles > board.ack_to_count_bound || up_cycles > board.last_ack_to_up_bound)
            fail($sformatf("latency from ack%0d to bank %0d over the bounds of %0d and %0d cycles", port, bank,
                           board.ack_to_count_bound, board.last_ack_to_up_bound));
          if (count_cycles > worst_count[0]) worst_count = '{count_cycles, port, bank, 0};
          if (count_cycles == worst_count[0]) worst_count[3]++;
          if (up_cycles > worst_up[0]) worst_up = '{up_cycles, port, bank, 0};
          if (up_cycles == worst_up[0]) worst_up[3]++;
        end
      end
      $display("latency worst pairs: ack to count %0d cycles at ack%0d to bank %0d (%0d pairs at %0d), last ack to upstream %0d cycles at ack%0d to bank %0d (%0d pairs at %0d)",
               worst_count[0], worst_count[1], worst_count[2], worst_count[3], worst_count[0], worst_up[0], worst_up[1],
               worst_up[2], worst_up[3], worst_up[0]);
    endfunction

    // sustained workload: throughput figures and activity for power
    task measure_window(int ctx_low, int ctx_high, int count, int lanes_per_segment,
                                  output longint segments_per_kcycle, output longint acks_per_kcycle);
      longint base_lane;
      longint start_lane;
      longint start_acks;
      longint start_edge;
      longint window;
      window = 2000;
      base_lane = lane_transfers[0];
      for (int i = 0; i < count; i++)
        for (int c = ctx_low; c <= ctx_high; c++) segments(c, 1, i);
      while (lane_transfers[0] <= base_lane + 200 * lanes_per_segment) @(posedge bus.clk);
      @(posedge bus.clk);
      start_lane = lane_transfers[0];
      start_acks = ack_transfers;
      start_edge = edge_count;
      cycles(int'(window));
      if (ingress_queue.size() == 0) fail("workload stream ran dry inside the measurement window");
      segments_per_kcycle = (lane_transfers[0] - start_lane) * 1000 / (lanes_per_segment * (edge_count - start_edge));
      acks_per_kcycle = (ack_transfers - start_acks) * 1000 / (edge_count - start_edge);
      drain();
    endtask

    task test_workload();
      longint four_child;
      longint eight_child;
      longint acks_four;
      longint acks_eight;

      for (int c = 0; c < 8; c++) configure_tree(c, 4, 16, c);
      for (int c = 8; c < 16; c++) configure_tree(c, 8, 16, c);
      drain();
      ack_port_by_lane = 1'b1;
      ack_delay_min = 4;
      ack_port_delay_step = 1;

      // contexts interleaved at equal sequence numbers; port n acks lane n
      // n cycles later, so the four acks of a cycle fall in four banks
      measure_window(0, 7, 400, 1, four_child, acks_four);
      measure_window(8, 15, 200, 2, eight_child, acks_eight);
      $display("workload: %0d segments per 1000 cycles at 4 children, %0d at 8, acks %0d and %0d per 1000 cycles",
               four_child, eight_child, acks_four, acks_eight);
      $display("FIGURE seg_per_kcycle_4child %0d", four_child);
      $display("FIGURE seg_per_kcycle_8child %0d", eight_child);
      $display("FIGURE ack_per_kcycle %0d", acks_four < acks_eight ? acks_four : acks_eight);
      ack_port_by_lane = 1'b0;
      final_checks();
    endtask

    // Four-child segments round robin over ctx_low to ctx_high, measured over 2000 cycles before up_ready is
    // held low for `stall` cycles and over 2000 cycles from 1000 cycles after it rises again.
    task stall_recovery(int ctx_low, int ctx_high, int stall, output longint rate_before, output longint rate_after);
      longint start_lane;
      longint start_edge;
      for (int i = 0; i < 200; i++)
        for (int c = ctx_low; c <= ctx_high; c++) segments(c, 1, 1000 + i);
      cycles(300);
      start_lane = lane_transfers[0];
      start_edge = edge_count;
      cycles(2000);
      rate_before = (lane_transfers[0] - start_lane) * 1000 / (edge_count - start_edge);
      up_hold_until = edge_count + stall;
      cycles(stall + 1000);
      start_lane = lane_transfers[0];
      start_edge = edge_count;
      cycles(2000);
      rate_after = (lane_transfers[0] - start_lane) * 1000 / (edge_count - start_edge);
      if (ingress_queue.size() == 0) fail("workload stream ran dry inside the measurement window");
      drain();
    endtask

    // random mix under random backpressure
    task test_random();
      int ctx;
      int choice;
      int disabled[CONTEXTS];
      for (int c = 0; c < 16; c++) begin
        configure_tree(c, $urandom_range(8), $urandom_range(16, 2), $urandom_range(7));
        disabled[c] = 0;
      end
      drain();
      ack_delay_min = 1;
      ack_delay_max = 30;
      duplicate_percent = 3;
      stray_percent = 2;
      void'($value$plusargs("duplicates=%d", duplicate_percent));
      void'($value$plusargs("strays=%d", stray_percent));
      ingress_idle_percent = 10;
      for (int phase = 0; phase < 6; phase++) begin
        lane_ready_percent = '{60 + $urandom_range(40), 60 + $urandom_range(40), 60 + $urandom_range(40), 60 + $urandom_range(40)};
        up_ready_percent = 50 + $urandom_range(50);
        for (int i = 0; i < 250; i++) begin
          ctx = $urandom_range(15);
          choice = $urandom_range(99);
          if (choice < 80) segments(ctx, 1 + $urandom_range(2), i);
          else if (choice < 84) send(read_packet(OP_STATUS_READ, ctx, $urandom_range(6)));
          else if (choice < 87) send(read_packet(OP_CTX_READ, ctx, $urandom_range(9)));
          else if (choice < 89) configure_tree(ctx, $urandom_range(8), $urandom_range(16, 1), $urandom_range(7), disabled[ctx] == 0);
          else if (choice < 92 && disabled[ctx] == 0) begin
            send(packet(OP_DISABLE, ctx));
            disabled[ctx] = 1;
          end else if (choice < 95 && disabled[ctx] == 1) begin
            send(packet(OP_FLUSH, ctx));
            disabled[ctx] = 2;
          end else if (choice < 98 && disabled[ctx] != 0) begin
            send(enable_packet(ctx, 1'b0, '0));
            disabled[ctx] = 0;
          end else if (choice < 99) send(packet(OP_FLUSH, ctx));
          else send(packet(4'($urandom_range(15, 9)), ctx));
        end
        if (phase == 3) lane_hold_until[$urandom_range(3)] = edge_count + 200;
        if (phase == 4) up_hold_until = edge_count + 200;
        wait_ingress();
      end
      drain();
      duplicate_percent = 0;
      stray_percent = 0;
      final_checks();
    endtask

    // directed case from the reference model
    task test_model();
      logic [159:0] stimulus [4096];
      logic [131:0] lane_words [4096];
      logic [79:0] upstream_words [4096];
      logic [3:0] kind;
      int count;

      for (int i = 0; i < 4096; i++) begin
        stimulus[i] = '0;
        lane_words[i] = '0;
        upstream_words[i] = '0;
      end
      $readmemh("tests/cases/model_directed_stimulus.hex", stimulus);
      $readmemh($sformatf("tests/cases/model_directed_lanes_%0d.hex", inflight), lane_words);
      $readmemh($sformatf("tests/cases/model_directed_upstream_%0d.hex", inflight), upstream_words);
      if (stimulus[0][159:156] == 4'h0 || lane_words[0][131:128] == 4'h0 || upstream_words[0][79:76] == 4'h0) begin
        fail("model case files are missing or empty");
        return;
      end
      count = 0;
      for (int i = 0; i < 4096 && lane_words[i][131:128] != 4'hf; i++) begin
        if (lane_words[i][131:130] != 2'b10) fail($sformatf("model lane entry %0d has kind %h", i, lane_words[i][131:128]));
        model_lane_words[int'(lane_words[i][129:128])].push_back(lane_words[i][127:0]);
        count++;
      end
      for (int i = 0; i < 4096 && upstream_words[i][79:76] != 4'hf; i++) begin
        if (upstream_words[i][79:76] == 4'h1) model_responses.push_back(upstream_words[i][63:0]);
        else model_retires[int'(upstream_words[i][58:53])].push_back(upstream_words[i][63:0]);
      end
      for (int c = 0; c < CONTEXTS; c++) set_children(c, CHILD_SILENT);
      model_check = 1'b1;
      for (int i = 0; i < 4096; i++) begin
        kind = stimulus[i][159:156];
        if (kind == 4'hf) break;
        case (kind)
          4'h1: send(stimulus[i][127:0]);
          4'h2: push_ack(int'(stimulus[i][153:152]), stimulus[i][63:0], 0);
          4'h3: begin
            wait_ingress();
            while (!acks_idle()) @(posedge bus.clk);
            cycles(int'(stimulus[i][151:128]));
          end
          default: fail($sformatf("model stimulus entry %0d has kind %h", i, kind));
        endcase
      end
      drain();
      $display("model case: %0d lane descriptors and the upstream words compared", count);
    endtask

    function void model_lane(int index, logic [127:0] word);
      logic [127:0] expected;
      if (model_lane_words[index].size() == 0) begin
        fail($sformatf("model: lane %0d descriptor %h not in the model's output", index, word));
        return;
      end
      expected = model_lane_words[index].pop_front();
      if (word !== expected) fail($sformatf("model: lane %0d descriptor %h, model %h", index, word, expected));
    endfunction

    function void model_upstream(logic [63:0] word);
      logic [63:0] expected;
      int ctx;
      int length;
      logic [15:0] newest;
      if (word[63:62] == UP_RESPONSE) begin
        if (model_responses.size() == 0) begin
          fail($sformatf("model: response %h not in the model's output", word));
          return;
        end
        expected = model_responses.pop_front();
        if (word !== expected) fail($sformatf("model: response %h, model %h", word, expected));
        return;
      end
      ctx = int'(word[58:53]);
      length = int'(word[60:59]) + 1;
      newest = word[52:37];
      for (int i = length - 1; i >= 0; i--) begin
        if (model_retires[ctx].size() == 0) begin
          fail($sformatf("model: ctx %0d seq %0d retired, not in the model's output", ctx, newest - 16'(i)));
          return;
        end
        expected = model_retires[ctx].pop_front();
        if (expected[52:37] !== newest - 16'(i) || expected[61] !== word[61])
          fail($sformatf("model: ctx %0d seq %0d retired with aborted %0d, model seq %0d aborted %0d", ctx,
                         newest - 16'(i), word[61], expected[52:37], expected[61]));
        if (i == 0 && expected[31:0] !== word[31:0])
          fail($sformatf("model: ctx %0d seq %0d tag %h, model %h", ctx, newest, word[31:0], expected[31:0]));
      end
    endfunction

    function void model_final();
      for (int l = 0; l < 4; l++)
        if (model_lane_words[l].size() != 0) fail($sformatf("model: %0d descriptors of lane %0d never came", model_lane_words[l].size(), l));
      if (model_responses.size() != 0) fail($sformatf("model: %0d responses never came", model_responses.size()));
      for (int c = 0; c < CONTEXTS; c++)
        if (model_retires[c].size() != 0) fail($sformatf("model: %0d retires of ctx %0d never came", model_retires[c].size(), c));
    endfunction
