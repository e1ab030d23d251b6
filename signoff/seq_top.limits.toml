# seq_top: eight sequencer tiles, eight instruction SRAMs and the shared top

kind  = "block"
kit   = "asap7"
cells = 32000

# Core clock 850 MHz at SS; host clock 125 MHz; scan shift 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["host_clk"]
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Top I/O budgets
[[timing.port]]
name     = ["meas_*"]
modes    = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name     = ["sync_*"]
modes    = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name      = ["cw_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["host_*"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Static drop per rail: 3% at 1.25 times the power-virus power is 2.4% at
# the workload's power, shared as 0.5% for the tile and 1.9% for the top
[limits]
ir_drop_pct = 1.9

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# One timed event per channel every two cycles in straight-line code
[[goal]]
figure = "bench_cycles_per_event"
max    = 2.0

# From a result at the pins to the first event of the taken branch in its queue
[[goal]]
figure = "bench_feedback_cycles"
max    = 14

# Outline at RTL freeze: two rows of four tiles, 12 um channels at most, SRAM spine
[[goal]]
figure = "die_area_um2"
max    = 84000
