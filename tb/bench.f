// RTL, macro and cell models, and the testbench of armavir_rte
--timescale 1ns/1ps
+incdir+tb
rtl/rte_pkg.sv
rtl/ack_crossbar.sv
rtl/ack_port.sv
rtl/armavir_rte.sv
rtl/child_window_tracker.sv
rtl/clock_gate.sv
rtl/completion_unit.sv
rtl/count_bank.sv
rtl/error_counter.sv
rtl/ingress_decoder.sv
rtl/lane_buffer.sv
rtl/lane_expander.sv
rtl/regfile_child_bank.sv
rtl/regfile_count_bank.sv
rtl/reset_sync.sv
rtl/reset_tree.sv
rtl/retire.sv
rtl/sram_context_table.sv
rtl/sram_parent_table.sv
rtl/tree_lookup.sv
rtl/upstream_arbiter.sv
tb/models/icg_cell.sv
tb/models/async_flop_cell.sv
tb/models/macro_monitor_pkg.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_64x28.sv
tb/models/fakeregfile_64x64.sv
tb/models/fakeregfile_128x64.sv
tb/rte_tb_if.sv
tb/rte_tb_pkg.sv
tb/rte_env_pkg.sv
tb/armavir_rte_tb.sv
