# ITP, the indirect-branch target predictor: the specification's limits.
kind = "block"
kit = "asap7"
cells = 94000                       # ceiling: twice the planned 47,000

[limits]
ir_drop_pct = 1.25                  # per rail: the block's share of the 2% from the bumps; the parent's grid has 0.75%

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 4.0

[timing]
max_delay_ns = 1.176                # crossings between clk and reg_clk, one core period

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Clocks, scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Lookup from fetch, north
[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.59]

# Result to fetch's far redirect mux, north
[[timing.port]]
name = "predict_*"
modes = ["func"]
output_ns = [0.0, 0.59]

# History push and repair from the branch unit, south
[[timing.port]]
name = "history_*"
modes = ["func"]
input_ns = [0.0, 0.47]

# Update from retire, south
[[timing.port]]
name = "update_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.59]

# Register port on reg_clk, west
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port in scan shift, west edge figure
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency from the testbench's sustained workload
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

# Outline at RTL freeze: die 285.12 x 178.20 um (1.6:1), from the frozen
# netlist's area at 48% starting utilization. The ECO levels keep it.
[[goal]]
figure = "die_area_um2"
min = 50800.0
max = 50810.0
