# Aldebaran-DIVEQ limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# about 34,000 cells planned; ceiling at twice that
cells = 68000

[limits]
# 22 mV at 1.25 times the virus power is 17.6 mV at the virus power, 1.46% of 1.2 V
ir_drop_pct = 1.46

# Metal1 to TopMetal1; TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# IR analysis at the power-virus activity, typical corner
[power]
corner = "typ_1p20V_25C"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# functional and memory BIST clocks
[[timing.clock]]
name = "clk_dsp"
modes = ["func", "mbist"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge, samples
[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 15

# east edge, symbols, valid and lock
[[timing.port]]
name = "sym_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15

# north edge, register port, half of clk_reg each way
[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# north edge, TAP, half of tck each way
[[timing.port]]
name = "tap_*"
modes = ["func", "mbist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 15

# throughput of the sustained workload
[[goal]]
figure = "bench_cycles_per_symbol"
max = 12

# west-to-east latency, at most one symbol period plus 12 cycles
[[goal]]
figure = "latency_margin_cycles"
value = "bench_cycles_per_symbol + 12 - bench_latency_cycles"
min = 0

# outline fixed at RTL freeze: 52% utilization of the frozen design's placed cells and SRAMs at 2.2:1,
# die 3156.00 x 1436.40 um
[[goal]]
figure = "die_area_um2"
max = 4533279
