// Write log and port activity shared by the macro models and the testbench
package macro_monitor_pkg;

  typedef enum int {
    RAM_64X256 = 0,
    RAM_64X28 = 1,
    REGFILE_64X64 = 2,
    REGFILE_128X64 = 3
  } macro_kind_e;

  typedef struct {
    macro_kind_e kind;
    longint unsigned stamp;
    int unsigned address;
    logic [255:0] data;
    logic [255:0] mask;
  } write_record_t;

  // The testbench drains the log every cycle; with nobody draining, it stops
  // growing at this size so that long runs keep their memory.
  localparam int LOG_LIMIT = 4096;

  write_record_t write_log[$];
  longint unsigned write_count[4];
  int instances[4];
  bit overflow;

  function automatic void register_instance(macro_kind_e kind);
    instances[kind] = instances[kind] + 1;
  endfunction

  function automatic void record_write(macro_kind_e kind, longint unsigned stamp, int unsigned address,
                                       logic [255:0] data, logic [255:0] mask);
    write_record_t entry;
    write_count[kind] = write_count[kind] + 1;
    if (write_log.size() >= LOG_LIMIT) begin
      overflow = 1'b1;
      return;
    end
    entry.kind = kind;
    entry.stamp = stamp;
    entry.address = address;
    entry.data = data;
    entry.mask = mask;
    write_log.push_back(entry);
  endfunction

  // Clock and enable pins of every macro port. The specification allows a
  // port's clock pin to rise, and its enable pin to be high, only in the
  // cycles of its accesses. The models keep the pins' state here and the
  // testbench judges it once a cycle, between rising edges.
  localparam int PORT_LIMIT = 64;

  int port_count = 0;
  bit port_overflow = 1'b0;
  string port_name[PORT_LIMIT];
  logic port_enable[PORT_LIMIT];
  longint unsigned port_edges[PORT_LIMIT] = '{default: 0};
  logic port_enable_seen[PORT_LIMIT];
  longint unsigned port_edges_seen[PORT_LIMIT] = '{default: 0};

  function automatic int register_port(string name);
    if (port_count >= PORT_LIMIT) begin
      port_overflow = 1'b1;
      return -1;
    end
    port_name[port_count] = name;
    port_enable[port_count] = 1'bx;
    port_enable_seen[port_count] = 1'bx;
    port_count = port_count + 1;
    return port_count - 1;
  endfunction

  function automatic void note_enable(int port, logic value);
    if (port >= 0) port_enable[port] = value;
  endfunction

  function automatic void note_clock(int port);
    if (port >= 0) port_edges[port] = port_edges[port] + 1;
  endfunction

  // The enable seen at the last call must match the clock edges since then:
  // one edge when it was high, none when it was low. Returns an empty string
  // when the port kept the rule, or while `judge` is clear.
  function automatic string check_port(int port, bit judge);
    longint unsigned edges;
    logic enable;
    string fault;
    edges = port_edges[port] - port_edges_seen[port];
    enable = port_enable_seen[port];
    port_edges_seen[port] = port_edges[port];
    port_enable_seen[port] = port_enable[port];
    fault = "";
    if (!judge) return fault;
    if ($isunknown(enable) || edges != longint'(enable))
      fault = $sformatf("%s is %b and the port's clock pin rose %0d times in the cycle", port_name[port], enable, edges);
    return fault;
  endfunction

  // A read that meets a write of its word returns X in a four-state simulator
  // and a random word in a two-state one, so that reliance on the value shows
  // in both.
  function automatic logic [255:0] undefined_word();
    logic probe;
    logic [255:0] word;
    probe = 1'bx;
    if ($isunknown(probe)) return 'x;
    for (int i = 0; i < 8; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

endpackage
