# seq_tile: the sequencer tile, hardened once and placed eight times

kind  = "block"
kit   = "asap7"
cells = 58000

# Core clock 850 MHz at SS; scan shift 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Static drop per rail: 3% at 1.25 times the power-virus power is 2.4% at
# the workload's power, shared as 0.5% for the tile and 1.9% for the top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# One timed event per channel every two cycles in straight-line code
[[goal]]
figure = "bench_cycles_per_event"
max    = 2.0

# Outline at RTL freeze: 95.688 x 77.220 um, 60% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max    = 7400
