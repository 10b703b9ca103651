# Charente-CE joint MMSE midamble channel estimator, speed grade at 112 times the chip rate: the specification's
# limits, equal to those of charente_ce but for the core clock period and the slot goal in cycles.
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 standard cells as placed, as the requirements give the block; the size check allows 1.5 times this
cells = 32000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock: 112 times the 1.28 Mcps chip rate, 143.36 MHz, rounded down to the picosecond
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.975
uncertainty_ns = [0.05, 0.25]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 20 MHz on every clock input
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# received spectrum from the adjacent FFT engine (west)
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# profile return from the tap denoiser across the modem (east)
[[timing.port]]
name = ["prof_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

# estimates to the joint detector and the tap denoiser (east)
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# APB, timed against pclk (north)
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# clock inputs
[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# test ports and any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

# 128 bins at eight cells within the slot schedule's 180 us (25,806 cycles of clk at 6.975 ns)
[[goal]]
figure = "bench_slot_cycles"
max = 25806

# bin latency: at most 256 cycles, identical for every cell count
[[goal]]
figure = "bench_max_bin_latency"
max = 256

[[goal]]
figure = "bin_latency_spread"
value = "bench_max_bin_latency - bench_min_bin_latency"
max = 0

# a returned profile word is readable by the solver within 6 cycles
[[goal]]
figure = "bench_max_profile_latency"
max = 6

# outline at RTL freeze: 53% starting utilization of the synthesized standard cells and the macros, 3:2
# (core 2,192.64 by 1,462.86 um, die 2,208.00 by 1,477.98 um)
[[goal]]
figure = "die_area_um2"
max = 3264000

# workload power at the typical corner at most 54.0 mW, as for release 2.0 at 133.12 MHz
[[goal]]
figure = "power_mw"
max = 54.0
