// Drivers, monitors, child models and runs of the armavir_rte testbench
package rte_env_pkg;

  import rte_pkg::*;
  import rte_tb_pkg::*;

  typedef struct {
    logic [63:0] word;
    longint due;
  } ack_item_t;

  typedef enum int {CHILD_ACK, CHILD_SILENT, CHILD_DOUBLE, CHILD_REPEAT} child_mode_e;

  class rte_env;

    virtual rte_tb_if bus;
    rte_scoreboard board;
    string test_name;
    int seed;
    real period_ns;
    longint watchdog_cycles;
    longint edge_count;
    bit trace;

    // stimulus queues
    logic [127:0] ingress_queue[$];
    ack_item_t ack_queue[4][$];
    int ingress_idle_percent;
    int lane_ready_percent[4];
    longint lane_hold_until[4];
    int up_ready_percent;
    longint up_hold_until;
    bit in_taken;
    bit [3:0] ack_taken;

    // The module drives the design's inputs from these. Verilator does not
    // re-evaluate logic behind a signal written through a virtual interface,
    // so the class never writes a pin itself.
    logic next_in_valid;
    logic [127:0] next_in_data;
    logic next_up_ready;
    logic [3:0] next_lane_ready;
    logic [3:0] next_ack_valid;
    logic [63:0] next_ack_data[4];
    logic next_scan_en;
    logic next_test_mode;
    bit reset_request;
    int reset_edges;
    real reset_fall_phase;
    real reset_rise_phase;
    bit powered;
    bit access_in_reset;
    int access_round;
    bit scan_phase;

    // child models
    child_mode_e child_mode[CONTEXTS][CHILDREN];
    int ack_delay_min;
    int ack_delay_max;
    bit ack_port_by_lane;
    int ack_port_delay_step;
    int duplicate_percent;
    int stray_percent;

    // transfer counters
    longint lane_transfers[4];
    longint ack_transfers;
    longint up_transfers;
    longint in_transfers;
    longint release_edge;
    longint first_in_edge;
    longint first_ack_edge;
    int first_ack_count;

    // outputs waiting to be taken
    bit held_lane_valid[4];
    logic [127:0] held_lane_data[4];
    bit held_up_valid;
    logic [63:0] held_up_data;

    // model run expectations
    bit model_check;
    logic [127:0] model_lane_words[4][$];
    logic [63:0] model_responses[$];
    logic [63:0] model_retires[CONTEXTS][$];

    function new(virtual rte_tb_if bus_handle, string name, int run_seed, real period);
      bus = bus_handle;
      test_name = name;
      seed = run_seed;
      period_ns = period;
      watchdog_cycles = 60000;
      edge_count = 0;
      trace = $test$plusargs("trace");
      board = new(name);
      ingress_idle_percent = 0;
      up_ready_percent = 100;
      up_hold_until = 0;
      for (int l = 0; l < 4; l++) begin
        lane_ready_percent[l] = 100;
        lane_hold_until[l] = 0;
        lane_transfers[l] = 0;
        held_lane_valid[l] = 1'b0;
      end
      in_taken = 1'b0;
      ack_taken = '0;
      next_in_valid = 1'b0;
      next_in_data = '0;
      next_up_ready = 1'b0;
      next_lane_ready = '0;
      next_ack_valid = '0;
      for (int p = 0; p < 4; p++) next_ack_data[p] = '0;
      next_scan_en = 1'b0;
      next_test_mode = 1'b0;
      scan_phase = 1'b0;
      reset_request = 1'b0;
      powered = 1'b0;
      access_in_reset = 1'b0;
      access_round = 0;
      ack_delay_min = 2;
      ack_delay_max = 12;
      ack_port_by_lane = 1'b0;
      ack_port_delay_step = 0;
      duplicate_percent = 0;
      stray_percent = 0;
      ack_transfers = 0;
      up_transfers = 0;
      in_transfers = 0;
      release_edge = -100;
      held_up_valid = 1'b0;
      model_check = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) set_children(c, CHILD_ACK);
    endfunction

    function void fail(string message);
      board.fail(message);
    endfunction

    function bit outputs_low();
      return bus.in_ready === 1'b0 && bus.up_valid === 1'b0 && bus.lane_valid === 4'b0 && bus.ack_ready === 4'b0;
    endfunction

    task count_edges();
      forever begin
        @(posedge bus.clk);
        edge_count++;
      end
    endtask

    // next input values, computed a quarter period after each rising edge
    function void drive_inputs();
      if (in_taken) void'(ingress_queue.pop_front());
      in_taken = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (ack_taken[p]) void'(ack_queue[p].pop_front());
      end
      ack_taken = '0;

      if (ingress_queue.size() > 0 && (bus.in_valid || $urandom_range(99) >= ingress_idle_percent)) begin
        next_in_valid = 1'b1;
        next_in_data = ingress_queue[0];
      end else begin
        next_in_valid = 1'b0;
        next_in_data = '0;
      end
      for (int p = 0; p < 4; p++) begin
        if (ack_queue[p].size() > 0 && ack_queue[p][0].due <= edge_count + 1) begin
          next_ack_valid[p] = 1'b1;
          next_ack_data[p] = ack_queue[p][0].word;
        end else begin
          next_ack_valid[p] = 1'b0;
        end
      end
      for (int l = 0; l < 4; l++)
        next_lane_ready[l] = edge_count + 1 >= lane_hold_until[l] && $urandom_range(99) < lane_ready_percent[l];
      next_up_ready = edge_count + 1 >= up_hold_until && $urandom_range(99) < up_ready_percent;
    endfunction

    // monitors, at the falling edge: count writes of the last rising edge,
    // then the transfers of the next one
    task monitor();
      forever begin
        @(negedge bus.clk);
        monitor_edge(edge_count);
      end
    endtask

    function void monitor_edge(longint edge_now);
      macro_monitor_pkg::write_record_t record;
      longint edge_next;
      edge_next = edge_now + 1;
      while (macro_monitor_pkg::write_log.size() > 0) begin
        record = macro_monitor_pkg::write_log.pop_front();
        if (scan_phase) continue;
        if (trace) $display("edge %0d: write kind %0d address %0d data %h", edge_now, record.kind, record.address, record.data);
        // At 16 in flight the count banks are the only 128-word register
        // files. At 8 they share the 64-word macro with the child banks, whose
        // words are zero above bit 15; every count word carries a tag with
        // bit 30 set.
        if (record.kind == macro_monitor_pkg::REGFILE_128X64
            || (inflight == 8 && record.kind == macro_monitor_pkg::REGFILE_64X64 && record.data[63:16] != '0)) begin
          if (record.mask[63:0] !== '1) fail($sformatf("count write with mask %h", record.mask[63:0]));
          board.count_write(edge_now, int'(record.address), record.data[63:0]);
        end
      end
      if (macro_monitor_pkg::overflow) fail("macro write log overflowed");
      check_macro_ports(edge_now);

      // A scan shift leaves every register undefined, so nothing at the ports
      // is judged until the reset that follows it.
      if (scan_phase && bus.rst_n === 1'b1) begin
        for (int l = 0; l < 4; l++) held_lane_valid[l] = 1'b0;
        held_up_valid = 1'b0;
        board.tick(edge_next);
        return;
      end

      // reset mask
      if (bus.rst_n !== 1'b1) begin
        if (!outputs_low())
          fail($sformatf("outputs not low in reset: in_ready %b up_valid %b lane_valid %b ack_ready %b", bus.in_ready,
                         bus.up_valid, bus.lane_valid, bus.ack_ready));
        for (int l = 0; l < 4; l++) held_lane_valid[l] = 1'b0;
        held_up_valid = 1'b0;
        board.tick(edge_next);
        return;
      end
      if (edge_next <= release_edge + 5) begin
        if (!outputs_low())
          fail($sformatf("outputs not low %0d edges after reset release: in_ready %b up_valid %b lane_valid %b ack_ready %b",
                         edge_next - release_edge, bus.in_ready, bus.up_valid, bus.lane_valid, bus.ack_ready));
        board.tick(edge_next);
        return;
      end
      if (edge_next == release_edge + 6 && (bus.in_ready !== 1'b1 || bus.ack_ready !== 4'hf))
        fail($sformatf("in_ready %b ack_ready %b at the sixth edge after reset release, expected high", bus.in_ready,
                       bus.ack_ready));

      // valid outputs hold until taken
      for (int l = 0; l < 4; l++) begin
        if (held_lane_valid[l] && (bus.lane_valid[l] !== 1'b1 || bus.lane_data[l] !== held_lane_data[l]))
          fail($sformatf("lane %0d dropped or changed a descriptor before it was taken", l));
      end
      if (held_up_valid && (bus.up_valid !== 1'b1 || bus.up_data !== held_up_data))
        fail("up_valid dropped or up_data changed before the word was taken");
      if ($isunknown({bus.in_ready, bus.up_valid, bus.lane_valid, bus.ack_ready})) fail("a valid or ready output is unknown");

      // transfers at the next edge
      if (trace)
        $display("edge %0d: in %b/%b %h up %b/%b %h lanes %b/%b acks %b/%b", edge_next, bus.in_valid, bus.in_ready,
                 bus.in_data, bus.up_valid, bus.up_ready, bus.up_data, bus.lane_valid, bus.lane_ready, bus.ack_valid,
                 bus.ack_ready);
      if (bus.in_valid && bus.in_ready) begin
        in_taken = 1'b1;
        in_transfers++;
        if (first_in_edge < 0) first_in_edge = edge_next;
        board.ingress(edge_next, bus.in_data);
      end
      for (int p = 0; p < 4; p++) begin
        if (bus.ack_valid[p] && bus.ack_ready[p]) begin
          ack_taken[p] = 1'b1;
          ack_transfers++;
          if (first_ack_edge < 0) first_ack_edge = edge_next;
          if (first_ack_edge == edge_next) first_ack_count++;
          board.ack(edge_next, bus.ack_data[p], p);
        end
      end
      for (int l = 0; l < 4; l++) begin
        held_lane_valid[l] = bus.lane_valid[l] && !bus.lane_ready[l];
        held_lane_data[l] = bus.lane_data[l];
        if (bus.lane_valid[l] && bus.lane_ready[l]) begin
          lane_transfers[l]++;
          board.lane(edge_next, l, bus.lane_data[l]);
          if (model_check) model_lane(l, bus.lane_data[l]);
          child_receive(edge_next, l, bus.lane_data[l]);
        end
      end
      held_up_valid = bus.up_valid && !bus.up_ready;
      held_up_data = bus.up_data;
      if (bus.up_valid && bus.up_ready) begin
        up_transfers++;
        board.upstream(edge_next, bus.up_data);
        if (model_check) model_upstream(bus.up_data);
      end
      board.tick(edge_next);
    endfunction

    // Every macro port is clocked and enabled only in the cycles of its
    // accesses, from the edge at which the reset tree has reached every flop.
    function void check_macro_ports(longint edge_now);
      string fault;
      if (macro_monitor_pkg::port_overflow) fail("the macro models hold more ports than the monitor");
      for (int port = 0; port < macro_monitor_pkg::port_count; port++) begin
        fault = macro_monitor_pkg::check_port(port, edge_now > RESET_GRACE && !scan_phase);
        if (fault != "") fail($sformatf("macro port at edge %0d: %s", edge_now, fault));
      end
    endfunction

    // child model: every received descriptor is acked by policy
    function void push_ack(int port, logic [63:0] word, longint due);
      ack_item_t item;
      item.word = word;
      item.due = due;
      ack_queue[port].push_back(item);
    endfunction

    function void child_receive(longint edge_now, int lane_index, logic [127:0] word);
      int ctx;
      logic [15:0] seq;
      int slot;
      int port;
      int other;
      longint due;
      logic [63:0] ack;
      ctx = int'(word[72:67]);
      seq = word[66:51];
      slot = int'(word[50:48]);
      ack = ack_word(ctx, seq, slot);
      if (ack_port_by_lane) begin
        port = lane_index;
        due = edge_now + ack_delay_min + lane_index * ack_port_delay_step;
      end else begin
        port = $urandom_range(3);
        due = edge_now + $urandom_range(ack_delay_max, ack_delay_min);
      end
      case (child_mode[ctx][slot])
        CHILD_SILENT: return;
        CHILD_DOUBLE: begin
          other = (port + 1 + $urandom_range(2)) % 4;
          push_ack(port, ack, due);
          push_ack(other, ack, due);
        end
        CHILD_REPEAT: begin
          push_ack(port, ack, due);
          push_ack($urandom_range(3), ack, due + 1);
        end
        default: begin
          push_ack(port, ack, due);
          if ($urandom_range(99) < duplicate_percent) push_ack($urandom_range(3), ack, due + $urandom_range(3));
        end
      endcase
      if ($urandom_range(99) < stray_percent) begin
        case ($urandom_range(2))
          0: push_ack($urandom_range(3), ack_word(ctx, seq + 16'd3000 + 16'($urandom_range(20000)), slot), due);
          1: push_ack($urandom_range(3), ack_word(ctx, seq, (slot + 1 + $urandom_range(6)) % 8), due);
          default: push_ack($urandom_range(3), ack_word(int'($urandom_range(63)), 16'($urandom), $urandom_range(7)), due);
        endcase
      end
    endfunction

    // helpers for the runs
    task cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    function void send(logic [127:0] word);
      ingress_queue.push_back(word);
    endfunction

    function void send_ack(int port, int ctx, logic [15:0] seq, int child, longint due = 0);
      push_ack(port, ack_word(ctx, seq, child), due);
    endfunction

    function bit acks_idle();
      for (int p = 0; p < 4; p++) if (ack_queue[p].size() != 0) return 1'b0;
      return 1'b1;
    endfunction

    task wait_ingress(int limit = 20000);
      longint start;
      start = edge_count;
      while (ingress_queue.size() != 0 || bus.in_valid) begin
        @(posedge bus.clk);
        if (edge_count - start > limit) begin
          fail($sformatf("ingress did not drain: %0d packets left; %s", ingress_queue.size(), board.describe()));
          finish_run();
        end
      end
    endtask

    // Wait until every packet, ack, descriptor, response and segment is done
    // and then past the ack limit, so that the error count is settled.
    task drain(int limit = 20000);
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

    function void configure(int ctx, logic [31:0] entries[CHILDREN], logic [27:0] parent, bit enable = 1'b1);
      for (int k = 0; k < 4; k++) send(stage_packet(ctx, k, entries[2 * k + 1], entries[2 * k]));
      send(ctx_write_packet(ctx, parent));
      if (enable) send(enable_packet(ctx, 1'b0, '0));
    endfunction

    // a tree of `count` children spread over the slots by `pattern`
    function void make_tree(int ctx, int count, int window, int pattern, output logic [31:0] entries[CHILDREN]);
      int placed;
      int slot;
      for (int k = 0; k < CHILDREN; k++) entries[k] = '0;
      placed = 0;
      for (int i = 0; i < CHILDREN && placed < count; i++) begin
        slot = (i * (pattern | 1) + pattern) % CHILDREN;
        if (entries[slot][CE_VALID]) continue;
        entries[slot] = child_entry(window, 27'(ctx * 4096 + slot * 257 + pattern * 31 + 5));
        placed++;
      end
      for (int k = 0; k < CHILDREN && placed < count; k++) begin
        if (!entries[k][CE_VALID]) begin
          entries[k] = child_entry(window, 27'(ctx * 4096 + k * 257 + 11));
          placed++;
        end
      end
    endfunction

    function void configure_tree(int ctx, int count, int window, int pattern, bit enable = 1'b1);
      logic [31:0] entries[CHILDREN];
      make_tree(ctx, count, window, pattern, entries);
      configure(ctx, entries, 28'(32'h0a00000 + ctx * 977 + pattern), enable);
    endfunction

    function void status_reads(int ctx);
      for (int item = 0; item <= 5; item++) send(read_packet(OP_STATUS_READ, ctx, item));
    endfunction

    function void set_children(int ctx, child_mode_e mode);
      for (int k = 0; k < CHILDREN; k++) child_mode[ctx][k] = mode;
    endfunction

    function logic [31:0] tag_of(int ctx, int index);
      return 32'(32'h7a000000 | (ctx << 16) | (index & 16'hffff)) ^ 32'(seed << 24);
    endfunction

    function void segments(int ctx, int count, int first_index = 0);
      for (int i = 0; i < count; i++)
        send(segment_packet(ctx, tag_of(ctx, first_index + i), 32'($urandom)));
    endfunction

    // A reset of `edges` rising edges, applied by the module. rst_n falls and
    // rises in the first half of a cycle, so the falling-edge monitor sees
    // each change.
    task apply_reset(int edges, real fall_phase = 0.3, real rise_phase = 0.3);
      reset_edges = edges;
      reset_fall_phase = fall_phase;
      reset_rise_phase = rise_phase;
      reset_request = 1'b1;
      while (reset_request) @(posedge bus.clk);
    endtask

    function void reset_fell();
      board.reset_asserted(edge_count);
      ingress_queue.delete();
      for (int p = 0; p < 4; p++) ack_queue[p].delete();
      in_taken = 1'b0;
      ack_taken = '0;
      next_in_valid = 1'b0;
      next_ack_valid = '0;
      if (access_in_reset) first_cycle_access(access_round);
    endfunction

    function void reset_fell_check();
      if (!outputs_low()) fail("outputs not low right after rst_n fell");
    endfunction

    function void reset_rose();
      release_edge = edge_count;
      first_in_edge = -1;
      first_ack_edge = -1;
      first_ack_count = 0;
      board.reset_released(edge_count);
      reset_request = 1'b0;
    endfunction

    function void power_up_check();
      if (!outputs_low())
        fail($sformatf("power-up: in_ready %b up_valid %b lane_valid %b ack_ready %b before the clock runs",
                       bus.in_ready, bus.up_valid, bus.lane_valid, bus.ack_ready));
    endfunction

    // the size follows the count-bank macros that the design holds
    function void find_size();
      if (macro_monitor_pkg::instances[macro_monitor_pkg::REGFILE_128X64] == BANKS
          && macro_monitor_pkg::instances[macro_monitor_pkg::REGFILE_64X64] == CHILDREN)
        inflight = 16;
      else if (macro_monitor_pkg::instances[macro_monitor_pkg::REGFILE_128X64] == 0
               && macro_monitor_pkg::instances[macro_monitor_pkg::REGFILE_64X64] == CHILDREN + BANKS)
        inflight = 8;
      else
        fail($sformatf("design holds %0d 128-word and %0d 64-word register files, expected 8 and 8, or 0 and 16",
                       macro_monitor_pkg::instances[macro_monitor_pkg::REGFILE_128X64],
                       macro_monitor_pkg::instances[macro_monitor_pkg::REGFILE_64X64]));
      if (macro_monitor_pkg::instances[macro_monitor_pkg::RAM_64X256] != 1
          || macro_monitor_pkg::instances[macro_monitor_pkg::RAM_64X28] != 1)
        fail("design does not hold exactly one context table and one parent table macro");
      if (macro_monitor_pkg::port_count != 2 + 2 * (CHILDREN + BANKS))
        fail($sformatf("the macro models show %0d ports, expected %0d", macro_monitor_pkg::port_count,
                       2 + 2 * (CHILDREN + BANKS)));
      $display("test %s: %0d segments in flight per context", test_name, inflight);
    endfunction

    // power-on reset at the minimum length, released by the module
    task power_on();
      board.reset_asserted(0);
      while (!powered) @(posedge bus.clk);
      find_size();
      cycles(8);
    endtask

    task watchdog();
      while (edge_count <= watchdog_cycles) @(posedge bus.clk);
      fail($sformatf("watchdog: %0d cycles; %s", watchdog_cycles, board.describe()));
      finish_run();
    endtask

    task finish_run();
      if (model_check) model_final();
      if (board.failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d checks failed in test %s", board.failures, test_name);
      $finish;
    endtask

    task run();
      fork
        count_edges();
        monitor();
        watchdog();
      join_none
      power_on();
      case (test_name)
        "config": test_config();
        "fanout": test_fanout();
        "backpressure": test_backpressure();
        "acks": test_acks();
        "flush": test_flush();
        "timeout": test_timeout();
        "reset": test_reset();
        "latency": test_latency();
        "workload": test_workload();
        "random": test_random();
        "model": test_model();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    `include "rte_tb_tests.svh"

  endclass

endpackage
