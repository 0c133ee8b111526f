# Messina-PAC F166: the specification's limits for the level messina_pac_f166,
# the speed grade of the eight-macro block with clk_core at 166.4 MHz, the
# chip's 499.2 MHz clock divided by three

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
period_ns = 6.0096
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

# Outline, pins and pin order of the eight-macro block, so that the chip can
# take either grade: die 1929.12 x 1205.82 um
[[goal]]
figure = "die_area_um2"
min = 2326000
max = 2326200

# Acquisition power within the block's budget of 62.7 mW at the typical
# corner, the same as at 140 MHz, on the workload run at the speed grade's
# clock
[power]
mode = "func"

[[goal]]
figure = "power_mw"
max = 62.7
