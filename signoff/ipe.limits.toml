# Halfmoon-IPE partition: targets of the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                   # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 2.0               # static drop, each rail

[timing]
max_delay_ns = 9.433            # bound on a crossing or an asynchronous input: one core period

# Clocks: core 106 MHz, fabric 50 MHz; scan shift 25 MHz on both
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# Port budgets, functional mode: west samples, east record, north AHB
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every other port and mode (scan and test pins, all pins in scan shift): 40% of the period each way
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "TopMetal1"         # TopMetal2 carries the chip grid
top_supply_layer = "TopMetal1"

# Throughput from the workload run; fixed latency over every run that sends a record
[[goal]]
figure = "bench_event_interval_cycles"
max = 4096

[[goal]]
figure = "bench_min_record_latency_min_cycles"
min = 4096

[[goal]]
figure = "bench_max_record_latency_max_cycles"
max = 4096

# Outline fixed at RTL freeze: 53% utilization of the synthesized cells and the
# 13 macros, core 3,130.56 x 1,568.70 um, die 3,150.72 x 1,591.38 um (5,013,993 um2)
[[goal]]
figure = "die_area_um2"
min = 5013000
max = 5015000
