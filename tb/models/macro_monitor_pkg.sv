// Write log shared by the macro models and the testbench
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
