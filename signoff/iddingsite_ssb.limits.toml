# Iddingsite-SSB, flat block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock 117.5 MHz and APB clock 40 MHz, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample stream, core clock
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.3]

# result stream and interrupt, core clock
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.3]

# APB, asynchronous 40 MHz clock
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# a candidate takes at most about 2,050 core cycles
[[goal]]
figure = "bench_candidate_cycles"
max = 2050

# outline at RTL freeze: 2471.04 x 1651.86 um, 3:2 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4081813
