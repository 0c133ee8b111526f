# Messina-PAC W32: the specification's limits for the level messina_pac_w32,
# the derivative whose four accumulator banks each hold I and Q in one
# two-port 256x32 macro

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 cells, as a ceiling
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 8.012
uncertainty_ns = [0.25, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.5, 0.5]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_adc"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.25, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.5, 0.5]

# Port budgets, functional mode
[[timing.port]]
name = "rxa_*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "rxb_in*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "rxb_out*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.6]
output_ns = [0.0, 8.6]

# Sustained throughput of the workload run
[[goal]]
figure = "bench_sample_rate_msps"
min = 499.2

# Acquisition power: the workload run's power at the typical corner, no more
# than release 1.5's 53.05 mW and the spread of about 1.3 mW that a new layout
# of the same design has shown (54.32 and 53.04 mW in releases 1.3 and 1.4)
[power]
mode = "func"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 54.5

# Outline fixed at the derivative's RTL freeze: die 1874.88 x 1171.80 um, from
# 52% starting utilization of its own netlist at 1.6:1
[[goal]]
figure = "die_area_um2"
min = 2196900
max = 2197100
