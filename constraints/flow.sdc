# Messina-PAC layout constraints: functional clocks with the scan controls left free

source constraints/core_period.sdc
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_adc -period 8.012 [get_ports clk_adc]
create_clock -name clk_reg -period 15.625 [get_ports clk_reg]

source constraints/common.sdc
source constraints/crossings.sdc

# Scan controls
# The controls are timed here, not held, so that placement buffers their trees
# and the reset bypass is timed as in shift. Sign-off holds them in each mode.
# They settle long before the first shift edge, so they arrive at the clock
# edge and their trees get the whole period.
set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports {scan_en scan_mode}]
