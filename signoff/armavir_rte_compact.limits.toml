# armavir_rte_compact sign-off limits: the 1.0 GHz block, same RTL (INFLIGHT 8), macros, pins and port timing,
# in a smaller outline that recovers die area; every other limit as the 1.0 GHz block's

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full-load macro power, 2 mW single port and 3 mW 1R1W; at INFLIGHT 8 every bank is a 64x64 regfile
[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeregfile_64x64 = 3.0

# clk at 1.0 GHz in func, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, collective engine
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# east edge, transmit scheduler across the die
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# south edge, receive pipelines
[[timing.port]]
name = ["ack*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput, from the workload run
[[goal]]
figure = "bench_seg_per_kcycle_4child"
min = 1000

[[goal]]
figure = "bench_seg_per_kcycle_8child"
min = 500

[[goal]]
figure = "bench_ack_per_kcycle"
min = 4000

# latency without contention, from the latency run
[[goal]]
figure = "bench_ack_to_count_max_cycles"
max = 6

[[goal]]
figure = "bench_last_ack_to_up_max_cycles"
max = 10

# outline ceiling at 62% starting utilization, 1.3:1, by the floorplan rule: 7,423 um2 of standard cells at the
# RTL freeze and 5,389 um2 of macros give a core of 20,665 um2 and a die of about 21,936 um2, 9% under the
# 1.0 GHz block's 24,202 um2; the 64% outline (about 21,285 um2) also lies within it
[[goal]]
figure = "die_area_um2"
max = 21950
