# armavir_rte_1100mhz sign-off limits: the 1.1 GHz speed grade of armavir_rte, on the same RTL, outline and pin
# order; every other limit as the 1.0 GHz block's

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

# full-load macro power at 1.0 GHz is 2 mW single port and 3 mW 1R1W; scaled with the clock to 1.1 GHz
# at INFLIGHT 8 every bank is a 64x64 regfile
[power]
macro_mw.fakeram7_64x256 = 2.2
macro_mw.fakeram7_64x28 = 2.2
macro_mw.fakeregfile_64x64 = 3.3

# clk at 1.1 GHz in func, scan shift at 100 MHz; uncertainties as at 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets keep the share of the period that the 1.0 GHz block has (west 40%, east 55%, south 50%),
# since the neighbours close at the same clock
# west edge, collective engine
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# east edge, transmit scheduler across the die
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# south edge, receive pipelines
[[timing.port]]
name = ["ack*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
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

# the 1.0 GHz block's outline: die 176.796 x 136.890 um
[[goal]]
figure = "die_area_um2"
max = 24202
