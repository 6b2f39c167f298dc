kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the estimate of about 50,000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# CONVERTER LANES, DDR CENTRE-ALIGNED
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.300, 0.5888]
against = "pin"
both_edges = true
driver = "BUFx4_ASAP7_75t_R"

# MODEM
[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 10

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

# REGISTER RING
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]
load_ff = 10

# SCAN SHIFT
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

# FUNCTIONAL PORTS IN SCAN SHIFT, 20% OF THE PERIOD
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "frame_strobe"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "beam_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# EVERY OTHER PORT, CLOCKS INCLUDED
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY, FROM THE BENCH
[[goal]]
figure = "bench_beam_rate_pct"
min = 100

[[goal]]
figure = "bench_update_interval_cycles"
max = 4096

[[goal]]
figure = "bench_latency_cycles"
max = 21

# OUTLINE, FROM RTL FREEZE
# The frozen netlist's cells and macros at 54% starting utilization, about twice as wide as deep, with
# room for the row and site grid.
[[goal]]
figure = "die_area_um2"
max = 27300
